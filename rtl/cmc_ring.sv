// -----------------------------------------------------------------------------
// cmc_ring.sv  Register ring node
// -----------------------------------------------------------------------------
module cmc_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [6:0]  rd_addr,
  input  logic [15:0] rd_data,
  output logic        wr_valid,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data
);

  logic [1:0]  position;
  logic        armed;
  logic        claimed;
  logic        write;
  logic [6:0]  addr;
  logic [7:0]  data_high;
  logic [15:0] read_value;
  logic [7:0]  forward;
  logic        take;

  // The node stays silent after reset until the ring is idle for a cycle,
  // so it never acts on the tail of a frame cut by the reset.
  assign take = armed & ring_in_valid;

  // ---------------------------------------------------------------------------
  // Byte position
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      armed    <= 1'b0;
      position <= 2'd0;
    end else begin
      if (!ring_in_valid)
        armed <= 1'b1;

      if (take)
        position <= position + 2'd1;
      else
        position <= 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame header
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      claimed <= 1'b0;
    else if (!take)
      claimed <= 1'b0;
    else if (position == 2'd0)
      claimed <= ring_in_data == 8'd0;
  end

  always_ff @(posedge ring_clk) begin
    if (take & (position == 2'd1)) begin
      write <= ring_in_data[7];
      addr  <= ring_in_data[6:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take & (position == 2'd2))
      data_high <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  assign rd_addr = ring_in_data[6:0];

  always_ff @(posedge ring_clk) begin
    if (take & (position == 2'd1) & claimed & ~ring_in_data[7])
      read_value <= rd_data;
  end

  // Writes commit on the last byte, so a cut frame never writes
  assign wr_valid = take & (position == 2'd3) & claimed & write;
  assign wr_addr  = addr;
  assign wr_data  = {data_high, ring_in_data};

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  always_comb begin
    forward = ring_in_data;
    case (position)
      2'd0: forward = (ring_in_data == 8'd0) ? 8'd255 : ring_in_data - 8'd1;
      2'd2: if (claimed & ~write) forward = read_value[15:8];
      2'd3: if (claimed & ~write) forward = read_value[7:0];
      default: ;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= take;
      if (take)
        ring_out_data <= forward;
    end
  end

endmodule
