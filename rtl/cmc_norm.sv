// -----------------------------------------------------------------------------
// cmc_norm.sv  Trace power, shift search and tap gains
// -----------------------------------------------------------------------------

module cmc_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] ref_value,
  input  logic [15:0] med,
  input  logic [15:0] mu,
  input  logic [15:0] delta,
  output logic        done,
  output logic [15:0] g_ref,
  output logic [15:0] g_med,
  output logic [4:0]  shift
);

  localparam int STEPS = 30;
  localparam int SPLIT = 18;

  logic [STEPS-1:0] step;
  logic             searching;
  logic             dividing;

  logic [15:0] ref_magnitude;
  logic [15:0] med_magnitude;
  logic        ref_negative;
  logic        med_negative;
  logic [15:0] mu_value;
  logic [15:0] delta_value;

  logic [15:0] operand_x;
  logic [15:0] operand_y;
  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic [31:0] product;

  logic [31:0] power;
  logic [31:0] power_base;
  logic [15:0] power_low;
  logic        power_carry;
  logic [15:0] power_high[2];
  logic [48:0] scaled_ref;
  logic [48:0] scaled_med;
  logic        ref_larger;
  logic [4:0]  probe;
  logic [4:0]  shift_value;
  logic [48:0] probe_limit;
  logic        pass_ref;
  logic        pass_med;
  logic        probe_pass;
  logic [48:0] probe_ref;
  logic [48:0] probe_med;

  logic [33:0] divisor;
  logic [33:0] remainder_ref;
  logic [33:0] remainder_med;
  logic [34:0] trial_ref;
  logic [34:0] trial_med;
  logic [35:0] difference_ref;
  logic [35:0] difference_med;
  logic [SPLIT-1:0]  low_ref;
  logic [SPLIT-1:0]  low_med;
  logic              low_borrow_ref;
  logic              low_borrow_med;
  logic [34-SPLIT:0] high_ref[2];
  logic [34-SPLIT:0] high_med[2];
  logic [1:0]        high_borrow_ref;
  logic [1:0]        high_borrow_med;
  logic        borrow_ref;
  logic        borrow_med;

  // Sequence
  // One bit per step keeps every step decode down to a single flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      step <= {step[STEPS-2:0], start};
      done <= step[STEPS-1];
    end
  end

  assign probe     = {step[7], step[8], step[9], step[10], step[11]};
  assign searching = |probe;
  assign dividing  = |step[28:13];

  // Operands
  always_ff @(posedge clk) begin
    if (start) begin
      ref_magnitude <= ref_value[15] ? 16'(-ref_value) : ref_value;
      med_magnitude <= med[15] ? 16'(-med) : med;
      ref_negative  <= ref_value[15];
      med_negative  <= med[15];
      mu_value      <= mu;
      delta_value   <= (delta == 16'd0) ? 16'd1 : delta;
    end
  end

  // Shared multiplier
  // Products leave in the order ref^2, med^2, mu*|ref|, mu*|med|, three
  // cycles after their operands are selected.
  always_ff @(posedge clk) begin
    if (|step[3:0]) begin
      case (1'b1)
        step[0]: begin
          operand_x <= ref_magnitude;
          operand_y <= ref_magnitude;
        end
        step[1]: begin
          operand_x <= med_magnitude;
          operand_y <= med_magnitude;
        end
        step[2]: begin
          operand_x <= mu_value;
          operand_y <= ref_magnitude;
        end
        default: begin
          operand_x <= mu_value;
          operand_y <= med_magnitude;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (|step[4:1]) begin
      partial_low  <= operand_x * operand_y[7:0];
      partial_high <= operand_x * operand_y[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (|step[5:2])
      product <= 32'(partial_low) + {partial_high, 8'd0};
  end

  // Power
  // The sum is formed as a carry-select pair, like the dividing step's
  // subtraction: as one ripple of 32 bits behind the step select it missed
  // 8.333 ns at slow after global route.
  assign power_base = step[3] ? 32'(delta_value) : power;

  cmc_add #(.WIDTH(16)) u_power_low (
    .augend    (power_base[15:0]),
    .addend    (product[15:0]),
    .carry_in  (1'b0),
    .sum       (power_low),
    .carry_out (power_carry)
  );

  for (genvar carry = 0; carry < 2; carry++) begin : g_power_high
    cmc_add #(.WIDTH(16)) u_add (
      .augend    (power_base[31:16]),
      .addend    (product[31:16]),
      .carry_in  (carry[0]),
      .sum       (power_high[carry]),
      .carry_out ()
    );
  end

  always_ff @(posedge clk) begin
    if (step[3] | step[4])
      power <= {power_high[power_carry], power_low};
  end

  // Shift search
  // s grows by 16, 8, 4, 2 and 1 while max(a, b) * 2^s stays below P * 2^17.
  // Step k compares against P * 2^(17-k), loaded a cycle ahead, so the scaled
  // values never exceed 49 bits.
  always_ff @(posedge clk) begin
    if (|step[10:6]) begin
      case (1'b1)
        step[6]: probe_limit <= {16'd0, power, 1'b0};
        step[7]: probe_limit <= {8'd0, power, 9'd0};
        step[8]: probe_limit <= {4'd0, power, 13'd0};
        step[9]: probe_limit <= {2'd0, power, 15'd0};
        default: probe_limit <= {1'b0, power, 16'd0};
      endcase
    end
  end

  assign pass_ref   = scaled_ref < probe_limit;
  assign pass_med   = scaled_med < probe_limit;
  assign probe_pass = ref_larger ? pass_ref : pass_med;

  always_comb begin
    case (probe)
      5'b10000: begin
        probe_ref = scaled_ref << 16;
        probe_med = scaled_med << 16;
      end
      5'b01000: begin
        probe_ref = scaled_ref << 8;
        probe_med = scaled_med << 8;
      end
      5'b00100: begin
        probe_ref = scaled_ref << 4;
        probe_med = scaled_med << 4;
      end
      5'b00010: begin
        probe_ref = scaled_ref << 2;
        probe_med = scaled_med << 2;
      end
      default: begin
        probe_ref = scaled_ref << 1;
        probe_med = scaled_med << 1;
      end
    endcase
  end

  // Long division
  // Quotient bits enter the low half of the scaled value as its numerator
  // bits leave, so each low half ends as the quotient. Each step makes one
  // subtraction and lets its borrow choose between the difference and the
  // old remainder, to keep a separate comparator off the critical path.
  assign divisor   = {power, 2'b00};
  assign trial_ref = {remainder_ref, scaled_ref[15]};
  assign trial_med = {remainder_med, scaled_med[15]};

  // Carry-select subtraction
  // The step is a one-cycle loop, and a borrow rippling through all 36 bits
  // missed 8.0 ns at slow. The high part is formed for both borrows out of
  // the low part, which then selects one. Each part is a module of its own,
  // kept apart in synthesis, because logic optimization folds a flat
  // carry-select pair back into one ripple.
  cmc_subtract #(.WIDTH(SPLIT)) u_low_ref (
    .minuend    (trial_ref[SPLIT-1:0]),
    .subtrahend (divisor[SPLIT-1:0]),
    .borrow_in  (1'b0),
    .difference (low_ref),
    .borrow_out (low_borrow_ref)
  );

  cmc_subtract #(.WIDTH(SPLIT)) u_low_med (
    .minuend    (trial_med[SPLIT-1:0]),
    .subtrahend (divisor[SPLIT-1:0]),
    .borrow_in  (1'b0),
    .difference (low_med),
    .borrow_out (low_borrow_med)
  );

  for (genvar borrow = 0; borrow < 2; borrow++) begin : g_high
    cmc_subtract #(.WIDTH(35 - SPLIT)) u_ref (
      .minuend    (trial_ref[34:SPLIT]),
      .subtrahend ((35 - SPLIT)'(divisor[33:SPLIT])),
      .borrow_in  (borrow[0]),
      .difference (high_ref[borrow]),
      .borrow_out (high_borrow_ref[borrow])
    );

    cmc_subtract #(.WIDTH(35 - SPLIT)) u_med (
      .minuend    (trial_med[34:SPLIT]),
      .subtrahend ((35 - SPLIT)'(divisor[33:SPLIT])),
      .borrow_in  (borrow[0]),
      .difference (high_med[borrow]),
      .borrow_out (high_borrow_med[borrow])
    );
  end

  assign difference_ref = {high_borrow_ref[low_borrow_ref], high_ref[low_borrow_ref], low_ref};
  assign difference_med = {high_borrow_med[low_borrow_med], high_med[low_borrow_med], low_med};
  assign borrow_ref     = difference_ref[35];
  assign borrow_med     = difference_med[35];

  always_ff @(posedge clk) begin
    if (step[5]) begin
      scaled_ref <= 49'(product);
    end else if (step[6]) begin
      scaled_med  <= 49'(product);
      ref_larger  <= (scaled_ref >= 49'(product));
      shift_value <= 5'd0;
    end else if (searching) begin
      if (probe_pass) begin
        scaled_ref  <= probe_ref;
        scaled_med  <= probe_med;
        shift_value <= shift_value | probe;
      end
    end else if (step[12]) begin
      remainder_ref <= 34'(scaled_ref[48:16]);
      remainder_med <= 34'(scaled_med[48:16]);
    end else if (dividing) begin
      remainder_ref    <= borrow_ref ? trial_ref[33:0] : difference_ref[33:0];
      remainder_med    <= borrow_med ? trial_med[33:0] : difference_med[33:0];
      scaled_ref[15:0] <= {scaled_ref[14:0], ~borrow_ref};
      scaled_med[15:0] <= {scaled_med[14:0], ~borrow_med};
    end
  end

  // Gains
  always_ff @(posedge clk) begin
    if (step[STEPS-1]) begin
      g_ref <= ref_negative ? 16'(-scaled_ref[15:0]) : scaled_ref[15:0];
      g_med <= med_negative ? 16'(-scaled_med[15:0]) : scaled_med[15:0];
      shift <= shift_value;
    end
  end

endmodule
