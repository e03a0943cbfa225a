// -----------------------------------------------------------------------------
// output_shift.sv    the skid buffer never shifts a beat into a full top entry
// -----------------------------------------------------------------------------
// The output stage as built runs beside a copy in which the shift select of
// the top entry compares the occupancy with "!=" instead of "==" (the mutant
// of rtl/bpd_weight_output.v line 154). The stall is the sequencer's
// registered backpressure request, cleared like its register, with any
// other stall cause free. Both copies see the same inputs and start from
// zeros. At LANES = 4 their ports must agree: valid, backpressure and step
// done in every cycle, and the data word in every cycle that it is valid.
//
// The emit flag is the sequencer's emit_pass_q, which is loaded when a pass
// starts, while the first group of that pass reaches C1 stages later, so a
// group never meets the cycle in which emit rises. That is assumed here and
// not proven: without it, a full buffer takes a beat in the first cycle of
// an emitting pass, since the stall register was cleared while emit was low.
// With -DFREE_STALL the stall ignores the backpressure request, so beats
// arrive at a full buffer, and the proof must fail.
module output_shift (
  input wire        clk,
  input wire        core_rst_n,
  input wire        cfg_enable,
  input wire        other_stall,
  input wire        emit,
  input wire        group_valid,
  input wire [39:0] posteriors,
  input wire [8:0]  records,
  input wire        wt_ready
);

  wire        backpressure_a;
  wire        backpressure_b;
  wire        valid_a;
  wire        valid_b;
  wire [55:0] data_a;
  wire [55:0] data_b;
  wire        done_a;
  wire        done_b;

  // The sequencer's stall_output_q
  reg stall_q;
  reg emit_q;

  always @(posedge clk) begin
    emit_q <= emit;
  end

  always @(*) begin
    assume (!(emit && !emit_q && group_valid));
  end

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      stall_q <= 1'b0;
    end else begin
`ifdef FREE_STALL
      stall_q <= other_stall;
`else
      stall_q <= other_stall | backpressure_a;
`endif
    end
  end

  bpd_weight_output #(.LANES(4)) u_built (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .scan_en           (1'b0),
    .stall             (stall_q),
    .emit              (emit),
    .group_valid       (group_valid),
    .posteriors        (posteriors),
    .records           (records),
    .wt_ready          (wt_ready),
    .wt_valid_q        (valid_a),
    .wt_data           (data_a),
    .backpressure_next (backpressure_a),
    .ev_step_done_q    (done_a)
  );

  bpd_weight_output_mutant u_mutant (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .scan_en           (1'b0),
    .stall             (stall_q),
    .emit              (emit),
    .group_valid       (group_valid),
    .posteriors        (posteriors),
    .records           (records),
    .wt_ready          (wt_ready),
    .wt_valid_q        (valid_b),
    .wt_data           (data_b),
    .backpressure_next (backpressure_b),
    .ev_step_done_q    (done_b)
  );

  always @(*) begin
    assert (valid_a == valid_b);
    assert (backpressure_a == backpressure_b);
    assert (done_a == done_b);
    if (valid_a) begin
      assert (data_a == data_b);
    end
  end

endmodule
