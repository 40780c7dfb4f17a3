// -----------------------------------------------------------------------------
// cmc_hist.sv  Histogram update, scan and clear
// -----------------------------------------------------------------------------

module cmc_hist #(
  parameter int POSITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [15:0] upd_value,
  input  logic        scan_start,
  input  logic        clear_start,
  output logic        busy,
  output logic        scan_valid,
  output logic [15:0] scan_count_even,
  output logic [15:0] scan_count_odd,
  output logic        scan_last,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic [15:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic [8:0]  bist_b_addr,
  input  logic [15:0] bist_b_din,
  output logic [15:0] a_rdata,
  output logic [15:0] b_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    CLEAR
  } phase_t;

  phase_t      phase;
  logic [7:0]  step;
  logic        pending;
  logic        sweep;
  logic        clearing;
  logic        start_scan;

  logic [8:0]  bucket;
  logic        hit_c;
  logic        hit_w;
  logic        upd_read;

  logic        c_valid;
  logic [8:0]  c_bucket;
  logic        c_hit1;
  logic        c_hit2;

  logic        w_valid;
  logic [8:0]  w_bucket;
  logic        w_hit1;
  logic        w_hit2;
  logic [15:0] w_base;
  logic [15:0] w_count;

  logic [15:0] fwd1;
  logic [15:0] fwd2;

  logic        scan_read;
  logic        scan_read_last;
  logic        scan_data;
  logic        scan_data_last;

  logic        a_men;
  logic        a_wen;
  logic [8:0]  a_addr;
  logic        b_men;
  logic        b_wen;
  logic [8:0]  b_addr;
  logic [15:0] b_din;

  // Update read
  // A read whose bucket port B writes in the same cycle is not issued. The
  // count being written is forwarded two cycles later instead.
  assign bucket   = {~upd_value[15], upd_value[14:7]};
  assign hit_c    = c_valid & (c_bucket == bucket);
  assign hit_w    = w_valid & (w_bucket == bucket);
  assign upd_read = upd_valid & ~hit_w;

  // Capture stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= upd_valid;
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      c_bucket <= bucket;
      c_hit1   <= hit_c;
      c_hit2   <= hit_w;
    end
  end

  // Write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      w_valid <= 1'b0;
    else
      w_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      w_bucket <= c_bucket;
      w_hit1   <= c_hit1;
      w_hit2   <= c_hit2;
    end
  end

  always_comb begin
    if (w_hit1)
      w_base = fwd1;
    else if (w_hit2)
      w_base = fwd2;
    else
      w_base = a_rdata;
  end

  assign w_count = w_base + 16'd1;

  // Counts written one and two cycles ago
  always_ff @(posedge clk) begin
    if (c_valid | w_valid) begin
      fwd1 <= w_count;
      fwd2 <= fwd1;
    end
  end

  // Scan and clear sequence
  assign start_scan = (pending | scan_start) & ~upd_valid & ~c_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= IDLE;
      step    <= 8'd0;
      pending <= 1'b0;
    end else if (clear_start) begin
      phase   <= CLEAR;
      step    <= 8'd0;
      pending <= 1'b0;
    end else if (phase == IDLE) begin
      if (start_scan) begin
        phase   <= SCAN;
        pending <= 1'b0;
      end else if (scan_start) begin
        pending <= 1'b1;
      end
    end else begin
      step <= step + 8'd1;
      if (step == 8'd255) begin
        if (phase == SCAN)
          phase <= CLEAR;
        else
          phase <= IDLE;
      end
    end
  end

  assign sweep    = (phase != IDLE);
  assign clearing = (phase == CLEAR);

  assign busy = pending | sweep | c_valid | w_valid;

  // Scan output
  assign scan_read      = (phase == SCAN);
  assign scan_read_last = scan_read & (step == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_data      <= 1'b0;
      scan_data_last <= 1'b0;
      scan_valid     <= 1'b0;
      scan_last      <= 1'b0;
    end else begin
      scan_data      <= scan_read;
      scan_data_last <= scan_read_last;
      scan_valid     <= scan_data;
      scan_last      <= scan_data_last;
    end
  end

  assign scan_count_even = a_rdata;
  assign scan_count_odd  = b_rdata;

  // Port A: update read, scan of even buckets, clear
  assign a_men  = upd_read | sweep;
  assign a_wen  = clearing;
  assign a_addr = sweep ? {step, 1'b0} : bucket;

  // Port B: count write, scan of odd buckets, clear
  assign b_men  = w_valid | sweep;
  assign b_wen  = w_valid | clearing;
  assign b_addr = sweep ? {step, 1'b1} : w_bucket;
  assign b_din  = clearing ? 16'd0 : w_count;

  // Macro
  cmc_sram_2p u_sram (
    .clk         (clk),
    .a_men       (a_men),
    .a_wen       (a_wen),
    .a_addr      (a_addr),
    .a_din       (16'd0),
    .a_rdata     (a_rdata),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_addr      (b_addr),
    .b_din       (b_din),
    .b_rdata     (b_rdata),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din)
  );

endmodule
