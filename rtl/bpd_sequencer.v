// -----------------------------------------------------------------------------
// bpd_sequencer.v    passes, record address, stall and swap fan-out
// -----------------------------------------------------------------------------
module bpd_sequencer #(
  parameter integer LANES = 4
) (
  input  wire             clk,
  input  wire             core_rst_n,

  input  wire             cfg_enable,
  input  wire             cfg_enable_rise,
  input  wire [4:0]       cfg_iterations,
  input  wire [8:0]       cfg_records,

  input  wire             window_pending,
  input  wire             step_done,
  input  wire             g1_more_next,
  input  wire             s1_more_next,
  input  wire             backpressure_next,

  // F1 read and pass kind
  output reg              f1_read_q,
  output wire [7:0]       f1_address,
  output reg              f1_side_q,
  output reg              init_pass_q,
  output reg              emit_pass_q,

  // Registered stall and its replicas
  output wire             stall,
  output wire             front_stall,
  output wire [LANES-1:0] stall_lane,
  output wire [LANES-1:0] front_stall_lane,
  output wire [3:0]       stall_col,
  output wire             stall_output,

  // Check state commands, one per bank column
  output wire [3:0]       swap_col,
  output wire [3:0]       clear_col,
  output wire [3:0]       load_col,
  output wire             window_take,

  // Status
  output wire             st_primed,
  output wire             st_step_busy,
  output wire             ev_conflict_stall,
  output wire             ev_backpressure_stall,
  output wire             ev_iteration,
  output wire [15:0]      iteration_length
);

  localparam [1:0] NEXT_NONE  = 2'd0;
  localparam [1:0] NEXT_PRIME = 2'd1;
  localparam [1:0] NEXT_STEP  = 2'd2;
  localparam [1:0] NEXT_ITER  = 2'd3;

  reg  [1:0]  next_q;
  reg         pass_q;
  reg  [8:0]  pass_cycle_q;
  reg         prime_q;
  reg         first_q;
  reg  [4:0]  remaining_q;
  reg         primed_q;
  reg  [2:0]  busy_q;
  reg  [15:0] iteration_count_q;
  reg         conflict_q;
  reg         backpressure_q;
  reg         stall_q;
  reg         front_stall_q;
  reg         stall_output_q;
  reg         window_take_q;

  reg  [1:0]  next_d;
  reg         pass_d;
  reg  [8:0]  pass_cycle_d;
  reg         read_d;
  reg         side_d;
  reg         prime_d;
  reg         first_d;
  reg         last_d;
  reg  [4:0]  remaining_d;
  reg         init_d;
  reg         emit_d;

  wire        front_advance;
  wire        pass_end;
  wire        window_ready;
  wire        start;
  wire        first_read;
  wire        stall_d;
  wire        front_stall_d;
  wire        action_d;

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------

  // A pass is RECORDS + 6 front cycles. Its last write-back falls in the last
  // of them, so the next pass may read the macro just written.
  assign front_advance = ~front_stall_q;
  assign pass_end      = pass_q & (pass_cycle_q == cfg_records + 9'd5);
  assign window_ready  = (next_q != NEXT_STEP) | window_pending;
  assign start         = front_advance & (~pass_q | pass_end) & (next_q != NEXT_NONE) & window_ready;

  always @(*) begin
    next_d       = next_q;
    pass_d       = pass_q;
    pass_cycle_d = pass_cycle_q;
    read_d       = f1_read_q;
    side_d       = f1_side_q;
    prime_d      = prime_q;
    first_d      = first_q;
    remaining_d  = remaining_q;
    init_d       = init_pass_q;
    emit_d       = emit_pass_q;
    last_d       = 1'b0;
    if (cfg_enable_rise) begin
      next_d = NEXT_PRIME;
    end else if (start) begin
      pass_d       = 1'b1;
      pass_cycle_d = 9'd0;
      read_d       = 1'b1;
      side_d       = ~f1_side_q;
      prime_d      = (next_q == NEXT_PRIME);
      first_d      = (next_q == NEXT_STEP);
      if (next_q == NEXT_STEP) begin
        last_d      = (cfg_iterations == 5'd1);
        remaining_d = cfg_iterations - 5'd1;
      end else if (next_q == NEXT_ITER) begin
        last_d      = (remaining_q == 5'd1);
        remaining_d = remaining_q - 5'd1;
      end
      next_d = (prime_d | last_d) ? NEXT_STEP : NEXT_ITER;
      init_d = prime_d | last_d;
      emit_d = last_d;
    end else if (front_advance & pass_end) begin
      pass_d = 1'b0;
      init_d = 1'b0;
      emit_d = 1'b0;
    end else if (front_advance & pass_q) begin
      pass_cycle_d = pass_cycle_q + 9'd1;
      if (pass_cycle_q == cfg_records - 9'd1) begin
        read_d = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      next_q       <= NEXT_NONE;
      pass_q       <= 1'b0;
      pass_cycle_q <= 9'd0;
      f1_read_q    <= 1'b0;
      f1_side_q    <= 1'b1;
      prime_q      <= 1'b0;
      first_q      <= 1'b0;
      remaining_q  <= 5'd0;
      init_pass_q  <= 1'b0;
      emit_pass_q  <= 1'b0;
    end else begin
      next_q       <= next_d;
      pass_q       <= pass_d;
      pass_cycle_q <= pass_cycle_d;
      f1_read_q    <= read_d;
      f1_side_q    <= side_d;
      prime_q      <= prime_d;
      first_q      <= first_d;
      remaining_q  <= remaining_d;
      init_pass_q  <= init_d;
      emit_pass_q  <= emit_d;
    end
  end

  assign f1_address = pass_cycle_q[7:0];

  // ---------------------------------------------------------------------------
  // Registered stall
  // ---------------------------------------------------------------------------

  // A conflict in G1 holds only the front of the pipeline, and the stages
  // behind G1 drain. Conflicts in S1 and backpressure hold everything up to
  // C2, G1 included, so a G1 conflict under backpressure counts as neither.
  assign stall_d       = s1_more_next | backpressure_next;
  assign front_stall_d = stall_d | g1_more_next;

  // Every replica has an always block of its own marked keep, since
  // synthesis would otherwise merge the copies back into one register.
  (* keep *)
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      stall_q       <= 1'b0;
      front_stall_q <= 1'b0;
    end else begin
      stall_q       <= stall_d;
      front_stall_q <= front_stall_d;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      stall_output_q <= 1'b0;
    end else begin
      stall_output_q <= stall_d;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      conflict_q     <= 1'b0;
      backpressure_q <= 1'b0;
    end else begin
      conflict_q     <= s1_more_next | (g1_more_next & ~backpressure_next);
      backpressure_q <= backpressure_next;
    end
  end

  assign stall        = stall_q;
  assign front_stall  = front_stall_q;
  assign stall_output = stall_output_q;

  // ---------------------------------------------------------------------------
  // Swap, clear and syndrome load
  // ---------------------------------------------------------------------------

  // Decoded one cycle ahead for cycle 2 of a pass, which lies after the last
  // merge of the pass before and ahead of the first gather of this one. A
  // held cycle 2 defers the command, since merges may still be draining.
  assign action_d = pass_d & (pass_cycle_d == 9'd2) & ~front_stall_d;

  (* keep *)
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      window_take_q <= 1'b0;
    end else begin
      window_take_q <= action_d & first_d;
    end
  end

  assign window_take = window_take_q;

  // ---------------------------------------------------------------------------
  // Replicas per lane and per bank column
  // ---------------------------------------------------------------------------

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      reg stall_lane_q;
      reg front_stall_lane_q;

      (* keep *)
      always @(posedge clk) begin
        if (!core_rst_n || !cfg_enable) begin
          stall_lane_q       <= 1'b0;
          front_stall_lane_q <= 1'b0;
        end else begin
          stall_lane_q       <= stall_d;
          front_stall_lane_q <= front_stall_d;
        end
      end

      assign stall_lane[i]       = stall_lane_q;
      assign front_stall_lane[i] = front_stall_lane_q;
    end

    for (i = 0; i < 4; i = i + 1) begin : g_col
      reg stall_col_q;
      reg swap_col_q;
      reg clear_col_q;
      reg load_col_q;

      (* keep *)
      always @(posedge clk) begin
        if (!core_rst_n || !cfg_enable) begin
          stall_col_q <= 1'b0;
          swap_col_q  <= 1'b0;
          clear_col_q <= 1'b0;
          load_col_q  <= 1'b0;
        end else begin
          stall_col_q <= stall_d;
          swap_col_q  <= action_d & ~prime_d;
          clear_col_q <= action_d & prime_d;
          load_col_q  <= action_d & first_d;
        end
      end

      assign stall_col[i] = stall_col_q;
      assign swap_col[i]  = swap_col_q;
      assign clear_col[i] = clear_col_q;
      assign load_col[i]  = load_col_q;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n) begin
      primed_q <= 1'b0;
    end else if (cfg_enable_rise) begin
      primed_q <= 1'b0;
    end else if (cfg_enable & front_advance & pass_end & prime_q) begin
      primed_q <= 1'b1;
    end
  end

  // A step stays busy until its last beat leaves, which may be after later
  // steps have started. Each outstanding step but the two newest has a beat
  // in the skid buffer, which holds three beats (four at LANES = 5), so at
  // most six steps are outstanding and the count has three bits.
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      busy_q <= 3'd0;
    end else begin
      busy_q <= busy_q + {2'b00, window_take_q} - {2'b00, step_done};
    end
  end

  // Iteration length, from one first read to the next. Stalls stretch it
  // without a bound, since wt_ready may stay low for any time, so the count
  // stops at 65,535 like the counters of bpd_config.
  assign first_read = f1_read_q & front_advance & (pass_cycle_q == 9'd0);

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      iteration_count_q <= 16'd0;
    end else if (first_read) begin
      iteration_count_q <= 16'd1;
    end else if (pass_q & ~&iteration_count_q) begin
      iteration_count_q <= iteration_count_q + 16'd1;
    end
  end

  assign st_primed             = primed_q;
  assign st_step_busy          = (busy_q != 3'd0);
  assign ev_conflict_stall     = conflict_q;
  assign ev_backpressure_stall = backpressure_q & ~conflict_q;
  assign ev_iteration          = first_read & ~prime_q & ~first_q;
  assign iteration_length      = iteration_count_q;

endmodule
