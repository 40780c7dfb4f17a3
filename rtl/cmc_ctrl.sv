// -----------------------------------------------------------------------------
// cmc_ctrl.sv  Trace sequencing, region enables, status and BIST mode
// -----------------------------------------------------------------------------
module cmc_ctrl #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bist_en,
  input  logic                 bist_start,

  input  logic                 capture,
  input  logic                 clear_request,

  input  logic                 accept,
  input  logic                 ev_refuse,
  input  logic                 ev_short,
  input  logic                 ev_extra,
  input  logic                 ev_bubble,
  input  logic                 beat_valid,
  input  logic                 beat_last,
  input  logic [12:0]          copy_beats,
  input  logic [12:0]          next_beats,
  input  logic                 ref_valid,
  input  logic [15:0]          ref_value,
  input  logic                 no_ref,

  input  logic                 hist_busy0,
  input  logic                 hist_busy1,
  input  logic                 med_valid,
  input  logic [15:0]          med,
  input  logic                 no_fiber,
  input  logic                 norm_done,
  input  logic                 rb_done,

  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [13:0]          bist_map,

  output logic                 ready,
  output logic                 room,
  output logic                 hold,

  output logic [LANES-1:0]     enable_lane,
  output logic                 enable_end,
  output logic                 enable_bist,

  output logic                 scan_start,
  output logic                 median_start,
  output logic                 clear_start,
  output logic                 norm_start,
  output logic                 rb_start,
  output logic                 mark_clear,

  output logic                 bist_mode,
  output logic                 bist_run,
  output logic                 bist_go,

  output cmc_pkg::status_t     status
);

  import cmc_pkg::*;

  // ---------------------------------------------------------------------------
  // BIST pin synchronizers
  // ---------------------------------------------------------------------------
  logic bist_en_sync;
  logic bist_start_sync;
  logic bist_start_seen;
  logic bist_start_rise;

  cmc_sync #(
    .WIDTH (2)
  ) u_sync_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({bist_start, bist_en}),
    .q     ({bist_start_sync, bist_en_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_start_seen <= 1'b0;
    else
      bist_start_seen <= bist_start_sync;
  end

  assign bist_start_rise = bist_start_sync & ~bist_start_seen;

  // ---------------------------------------------------------------------------
  // Trace in progress
  // ---------------------------------------------------------------------------
  logic       trace_end;
  logic       trace_live;
  logic       hist_dirty;
  logic       rb_pending;
  logic [2:0] lane_tail;

  assign trace_end = beat_valid & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_live <= 1'b0;
      hist_dirty <= 1'b0;
      rb_pending <= 1'b0;
      lane_tail  <= 3'd0;
    end else begin
      if (accept)
        trace_live <= 1'b1;
      else if (trace_end | ev_short)
        trace_live <= 1'b0;

      if (accept)
        hist_dirty <= 1'b1;
      else if (scan_start)
        hist_dirty <= 1'b0;

      if (accept)
        rb_pending <= 1'b1;
      else if (rb_start | ev_short)
        rb_pending <= 1'b0;

      // Trace writes leave the buffer's write register within three cycles
      if (trace_end | ev_short)
        lane_tail <= 3'd4;
      else if (lane_tail != 3'd0)
        lane_tail <= lane_tail - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Trace-end sequence
  // ---------------------------------------------------------------------------
  logic       end_active;
  logic       end_real;
  logic [2:0] end_count;
  logic       end_at_scan;
  logic       lane_wake;

  // A discarded trace only needs its histogram counts scanned out and cleared
  assign end_at_scan = end_active & (end_count == 3'(END_SCAN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_active <= 1'b0;
      end_real   <= 1'b0;
      end_count  <= 3'd0;
      lane_wake  <= 1'b0;
    end else begin
      if (trace_end | ev_short) begin
        end_active <= 1'b1;
        end_real   <= trace_end;
        end_count  <= 3'd1;
      end else if (end_active) begin
        if (end_count != 3'd7)
          end_count <= end_count + 3'd1;
        if (rb_start | (end_at_scan & ~end_real))
          end_active <= 1'b0;
      end

      // Lanes wake while the gains are computed, ahead of the readback start
      if (norm_start)
        lane_wake <= 1'b1;
      else if (rb_start)
        lane_wake <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_start   <= 1'b0;
      median_start <= 1'b0;
      norm_start   <= 1'b0;
      rb_start     <= 1'b0;
    end else begin
      scan_start   <= end_at_scan;
      median_start <= end_at_scan & end_real;
      norm_start   <= med_valid & end_active & end_real;
      rb_start     <= norm_done & end_active & end_real;
    end
  end

  // ---------------------------------------------------------------------------
  // Readback progress
  // ---------------------------------------------------------------------------
  // rb_excess counts down to the cycle from which a new trace of one beat
  // could no longer start its readback before the lane is free. A trace of
  // next_beats beats is accepted while rb_excess <= next_beats.
  logic        rb_active;
  logic [12:0] rb_excess;
  logic [13:0] lane_span;
  logic [12:0] excess_load;
  logic        collision_free;

  // Readback start to the cycle after the lane's done pulse
  if (LANES == 2) begin : g_span_two
    assign lane_span = 14'(LANE_TAIL) + {1'b0, copy_beats} + {13'd0, copy_beats[0]} - 14'd1;
  end else begin : g_span_one
    assign lane_span = 14'(LANE_TAIL) + {copy_beats, 1'b0} - 14'd1;
  end

  assign excess_load    = 13'(lane_span + 14'd1 - 14'(RB_LATENCY));
  assign collision_free = rb_excess <= next_beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_active <= 1'b0;
      rb_excess <= 13'd0;
    end else begin
      if (rb_start)
        rb_active <= 1'b1;
      else if (rb_done)
        rb_active <= 1'b0;

      if (rb_start)
        rb_excess <= (lane_span + 14'd1 > 14'(RB_LATENCY)) ? excess_load : 13'd0;
      else if (rb_excess != 13'd0)
        rb_excess <= rb_excess - 13'd1;
    end
  end

  // With one lane the readback moves at half the input rate, so a new trace
  // is held off until the readback is past the channels both traces share.
  // The new trace then writes every trace word after it has been read.
  if (LANES == 1) begin : g_overtake
    logic [13:0] rb_elapsed;
    logic [12:0] rb_beats;
    logic        rb_past_prev;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rb_elapsed   <= 14'h3fff;
        rb_beats     <= 13'd0;
        rb_past_prev <= 1'b1;
      end else begin
        if (rb_start)
          rb_elapsed <= 14'd0;
        else if (rb_elapsed != 14'h3fff)
          rb_elapsed <= rb_elapsed + 14'd1;

        if (rb_start)
          rb_beats <= copy_beats;

        rb_past_prev <= ~rb_start & (rb_elapsed >= {1'b0, rb_beats});
      end
    end

    assign room = collision_free & (rb_past_prev | (rb_elapsed >= {1'b0, next_beats}));
  end else begin : g_no_overtake
    assign room = collision_free;
  end

  // ---------------------------------------------------------------------------
  // Mode sequence: post-reset window and memory test
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    MODE_WINDOW,
    MODE_RUN,
    MODE_DRAIN,
    MODE_QUIET,
    MODE_ON,
    MODE_TEST,
    MODE_STOP,
    MODE_OFF
  } mode_t;

  mode_t      mode;
  logic [2:0] mode_count;
  logic       captured;
  logic       drained;
  logic       window_step;

  assign drained = ~trace_live & ~end_active & ~rb_active & ~rb_pending
                 & ~hist_busy0 & ~hist_busy1 & (lane_tail == 3'd0);

  assign window_step = (mode == MODE_WINDOW) & (mode_count == 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= MODE_WINDOW;
      mode_count <= 3'd0;
      captured   <= 1'b0;
      bist_mode  <= 1'b0;
    end else begin
      if (mode_count != 3'd7)
        mode_count <= mode_count + 3'd1;

      if (mode != MODE_WINDOW)
        captured <= 1'b0;
      else if (capture)
        captured <= 1'b1;

      case (mode)
        MODE_WINDOW: begin
          if ((mode_count > 3'd3) & captured & ~hist_busy0 & ~hist_busy1)
            mode <= MODE_RUN;
        end
        MODE_RUN: begin
          if (bist_en_sync)
            mode <= MODE_DRAIN;
        end
        MODE_DRAIN: begin
          if (!bist_en_sync)
            mode <= MODE_RUN;
          else if (drained) begin
            mode       <= MODE_QUIET;
            mode_count <= 3'd0;
          end
        end
        MODE_QUIET: begin
          mode      <= MODE_ON;
          bist_mode <= 1'b1;
        end
        MODE_ON: begin
          mode <= MODE_TEST;
        end
        MODE_TEST: begin
          if (!bist_en_sync) begin
            mode       <= MODE_STOP;
            mode_count <= 3'd0;
          end
        end
        MODE_STOP: begin
          // The sequencer and collar registers empty within four cycles
          if (mode_count == 3'd4) begin
            mode      <= MODE_OFF;
            bist_mode <= 1'b0;
          end
        end
        default: begin
          mode       <= MODE_WINDOW;
          mode_count <= 3'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      mark_clear  <= 1'b0;
      bist_run    <= 1'b0;
      bist_go     <= 1'b0;
    end else begin
      clear_start <= window_step;
      mark_clear  <= window_step;
      bist_run    <= (mode == MODE_TEST) & bist_en_sync;
      bist_go     <= (mode == MODE_TEST) & bist_en_sync & bist_start_rise;
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  logic in_test;

  assign in_test = (mode != MODE_RUN) & (mode != MODE_WINDOW);
  assign hold    = bist_en_sync | in_test;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= (mode == MODE_RUN) & ~bist_en_sync & ~accept & ~hist_dirty
             & ~hist_busy0 & ~hist_busy1 & ~rb_pending;
  end

  // ---------------------------------------------------------------------------
  // Root clock gate enables
  // ---------------------------------------------------------------------------
  logic all_open;

  assign all_open = (mode == MODE_QUIET) | (mode == MODE_ON) | (mode == MODE_TEST)
                  | (mode == MODE_STOP) | (mode == MODE_OFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_lane <= '0;
      enable_end  <= 1'b0;
      enable_bist <= 1'b0;
    end else begin
      enable_lane <= {LANES{accept | trace_live | (lane_tail != 3'd0) | lane_wake | rb_active
                            | (mode == MODE_WINDOW) | all_open}};
      enable_end  <= accept | trace_live | end_active | hist_busy0 | hist_busy1
                   | (mode == MODE_WINDOW) | all_open;
      enable_bist <= all_open;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic [5:0]  sticky;
  logic [15:0] refused;
  logic [15:0] traces;
  logic [15:0] last_ref;
  logic [15:0] last_med;
  logic        med_real;

  assign med_real = med_valid & end_active & end_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky  <= 6'd0;
      refused <= 16'd0;
    end else begin
      if (clear_request) begin
        sticky  <= 6'd0;
        refused <= 16'd0;
      end

      if (ev_refuse) begin
        sticky[FLAG_OVERRUN] <= 1'b1;
        if (refused != 16'hffff)
          refused <= refused + 16'd1;
      end
      if (ev_short)
        sticky[FLAG_SHORT] <= 1'b1;
      if (ev_extra)
        sticky[FLAG_EXTRA] <= 1'b1;
      if (ev_bubble)
        sticky[FLAG_BUBBLE] <= 1'b1;
      if (ref_valid & no_ref)
        sticky[FLAG_NO_REF] <= 1'b1;
      if (med_real & no_fiber)
        sticky[FLAG_NO_FIBER] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      traces <= 16'd0;
    else if (rb_done)
      traces <= traces + 16'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_ref <= 16'd0;
    else if (ref_valid)
      last_ref <= ref_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_med <= 16'd0;
    else if (med_real)
      last_med <= med;
  end

  always_comb begin
    status.flags                 = '0;
    status.flags[5:0]            = sticky;
    status.flags[FLAG_INIT_BUSY] = mode == MODE_WINDOW;
    status.flags[FLAG_BIST_MODE] = bist_mode;
    status.flags[FLAG_BIST_DONE] = bist_done;
    status.flags[FLAG_BIST_FAIL] = bist_fail;
    status.refused               = refused;
    status.traces                = traces;
    status.last_ref              = last_ref;
    status.last_med              = last_med;
    status.bist_map              = bist_map;
  end

endmodule
