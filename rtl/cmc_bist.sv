// -----------------------------------------------------------------------------
// cmc_bist.sv  March C- sequencer over the macro groups
// -----------------------------------------------------------------------------
module cmc_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        go,
  input  logic [13:0] fail_map,

  output logic        op_valid,
  output logic        op_write,
  output logic        op_port_b,
  output logic [8:0]  op_addr,
  output logic        op_data,
  output logic [2:0]  op_group,
  output logic        op_clear,

  output logic        done,
  output logic        fail
);

  // Groups 0 to 3 hold three wide macros each, group 4 both histograms
  localparam logic [2:0] GROUP_LAST   = 3'd4;
  localparam logic [2:0] ELEMENT_WIDE = 3'd5;
  localparam logic [2:0] ELEMENT_HIST = 3'd6;

  logic       active;
  logic [2:0] group;
  logic [2:0] element;
  logic [8:0] addr;
  logic       second;
  logic [2:0] drain;

  logic       pair;
  logic       down;
  logic       step_write;
  logic       step_data;
  logic       element_done;
  logic       group_done;
  logic [2:0] element_last;

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0),
  // 5 up(r0), 6 up(r0) on port B of the histogram macros
  assign pair         = (element >= 3'd1) & (element <= 3'd4);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign step_write   = (element == 3'd0) | (pair & second);
  assign step_data    = step_write ? ((element == 3'd1) | (element == 3'd3))
                                   : ((element == 3'd2) | (element == 3'd4));
  assign element_last = (group == GROUP_LAST) ? ELEMENT_HIST : ELEMENT_WIDE;
  assign element_done = (addr == 9'd511) & (~pair | second);
  assign group_done   = element_done & (element == element_last);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      group   <= 3'd0;
      element <= 3'd0;
      addr    <= 9'd0;
      second  <= 1'b0;
      drain   <= 3'd0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (!run) begin
      active <= 1'b0;
      drain  <= 3'd0;
    end else if (go) begin
      active  <= 1'b1;
      group   <= 3'd0;
      element <= 3'd0;
      addr    <= 9'd0;
      second  <= 1'b0;
      drain   <= 3'd0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (active) begin
      if (pair & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        addr   <= addr + 9'd1;
        if (group_done) begin
          element <= 3'd0;
          group   <= group + 3'd1;
          if (group == GROUP_LAST) begin
            active <= 1'b0;
            drain  <= 3'd6;
          end
        end else if (element_done) begin
          element <= element + 3'd1;
        end
      end
    end else if (drain != 3'd0) begin
      // Wait for the last read to be compared in its collar
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        done <= 1'b1;
        fail <= |fail_map;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation to the collars
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      op_clear  <= 1'b0;
      op_write  <= 1'b0;
      op_port_b <= 1'b0;
      op_addr   <= 9'd0;
      op_data   <= 1'b0;
      op_group  <= 3'd0;
    end else begin
      op_valid <= run & active & ~go;
      op_clear <= run & go;
      if (run & active) begin
        op_write  <= step_write;
        op_port_b <= element == ELEMENT_HIST;
        op_addr   <= down ? ~addr : addr;
        op_data   <= step_data;
        op_group  <= group;
      end
    end
  end

endmodule
