// -----------------------------------------------------------------------------
// cmc_median.sv  Median bucket from the histogram scan
// -----------------------------------------------------------------------------

module cmc_median (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] fiber_count,
  input  logic        scan_valid,
  input  logic [15:0] h0_even,
  input  logic [15:0] h0_odd,
  input  logic [15:0] h1_even,
  input  logic [15:0] h1_odd,
  input  logic        scan_last,
  output logic        med_valid,
  output logic [15:0] med,
  output logic        no_fiber
);

  logic               sum_valid;
  logic               sum_last;
  logic        [16:0] sum_even;
  logic        [17:0] sum_pair;
  logic        [7:0]  pair_index;

  logic signed [19:0] remaining;
  logic               found;
  logic        [8:0]  bucket;
  logic               hit_even;
  logic               hit_odd;
  logic        [8:0]  bucket_next;

  // Pair sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= scan_valid;
      sum_last  <= scan_valid & scan_last;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      sum_even <= 17'(h0_even) + 17'(h1_even);
      sum_pair <= 18'(h0_even) + 18'(h1_even) + 18'(h0_odd) + 18'(h1_odd);
    end
  end

  // Running search
  // The count still needed, ceil(N / 2) less the counts seen so far, is kept
  // instead of the running sum, so each bucket costs one compare.
  assign hit_even = $signed({3'b000, sum_even}) >= remaining;
  assign hit_odd  = $signed({2'b00, sum_pair}) >= remaining;

  always_comb begin
    if (found)
      bucket_next = bucket;
    else if (hit_even)
      bucket_next = {pair_index, 1'b0};
    else if (hit_odd)
      bucket_next = {pair_index, 1'b1};
    else
      bucket_next = 9'd511;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found      <= 1'b0;
      pair_index <= 8'd0;
    end else if (start) begin
      found      <= 1'b0;
      pair_index <= 8'd0;
    end else if (sum_valid) begin
      found      <= found | hit_even | hit_odd;
      pair_index <= pair_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      remaining <= ({6'd0, fiber_count} + 20'sd1) >>> 1;
    else if (sum_valid)
      remaining <= remaining - $signed({2'b00, sum_pair});
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      bucket <= bucket_next;
  end

  // Median value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      med_valid <= 1'b0;
    else
      med_valid <= sum_last;
  end

  always_ff @(posedge clk) begin
    if (sum_last) begin
      no_fiber <= (fiber_count == 14'd0);
      if (fiber_count == 14'd0)
        med <= 16'd0;
      else
        med <= {~bucket_next[8], bucket_next[7:0], 7'b1000000};
    end
  end

endmodule
