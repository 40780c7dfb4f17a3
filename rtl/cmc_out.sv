// -----------------------------------------------------------------------------
// cmc_out.sv  Output beat alignment and port registers
// -----------------------------------------------------------------------------

module cmc_out #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       out_valid,
  input  logic [LANES-1:0]       out_first,
  input  logic [LANES-1:0][15:0] out_value,
  output logic                   frm_valid,
  output logic                   frm_sot,
  output logic [15:0]            frm_phase0,
  output logic [15:0]            frm_phase1
);

  if (LANES == 2) begin : g_two_lanes
    // Both lanes start together, so their channels arrive aligned
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frm_valid <= 1'b0;
        frm_sot   <= 1'b0;
      end else begin
        frm_valid <= out_valid[0];
        frm_sot   <= out_valid[0] & out_first[0];
      end
    end

    always_ff @(posedge clk) begin
      if (out_valid[0]) begin
        frm_phase0 <= out_value[0];
        frm_phase1 <= out_value[LANES-1];
      end
    end
  end else begin : g_one_lane
    // Channel pairs
    // The lane gives one channel per cycle, so an even channel is held until
    // its odd partner arrives and the beat leaves every second cycle.
    logic        odd;
    logic        held_first;
    logic [15:0] held_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        odd <= 1'b0;
      else if (out_valid[0])
        odd <= out_first[0] | ~odd;
    end

    always_ff @(posedge clk) begin
      if (out_valid[0] & (out_first[0] | ~odd)) begin
        held_value <= out_value[0];
        held_first <= out_first[0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frm_valid <= 1'b0;
        frm_sot   <= 1'b0;
      end else begin
        frm_valid <= out_valid[0] & odd & ~out_first[0];
        frm_sot   <= out_valid[0] & odd & ~out_first[0] & held_first;
      end
    end

    always_ff @(posedge clk) begin
      if (out_valid[0] & odd & ~out_first[0]) begin
        frm_phase0 <= held_value;
        frm_phase1 <= out_value[0];
      end
    end
  end

endmodule
