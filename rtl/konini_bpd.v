// -----------------------------------------------------------------------------
// konini_bpd.v    belief-propagation weight engine, top level
// -----------------------------------------------------------------------------
module konini_bpd #(
  parameter integer LANES = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        syn_valid,
  output wire        syn_ready,
  input  wire [31:0] syn_data,

  output wire        wt_valid,
  input  wire        wt_ready,
  output wire [55:0] wt_data,

  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [16:0] scan_in,
  output wire [16:0] scan_out
);

  localparam integer SLOTS  = 4 * LANES;
  localparam integer RANK_WIDTH = (SLOTS > 16) ? 5 : 4;

  // ===========================================================================
  // Resets
  // ===========================================================================

  wire       core_rst_n;
  wire [1:0] port_rst_n;
  wire       ring_rst_sync_n;

  // Gates of syn_ready and wt_valid
  bpd_reset_sync #(
    .GATES (2)
  ) u_core_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_rst_n),
    .gate_reset_n (port_rst_n)
  );

  bpd_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .reset_in_n   (ring_rst_n),
    .test_mode    (test_mode),
    .reset_n      (ring_rst_sync_n),
    .gate_reset_n ()
  );

  // Chains are stitched after synthesis
  assign scan_out = 17'd0;

  // ===========================================================================
  // Configuration ring, bridge and registers
  // ===========================================================================

  wire        ring_out_valid_q;
  wire        bridge_idle;
  wire        core_ready;
  wire        word_load;
  wire [1:0]  word_cmd;
  wire [7:0]  word_select;
  wire [7:0]  word_address;
  wire [63:0] word_data;
  wire        xfer_start;
  wire        xfer_tag;
  wire [1:0]  slot_done;
  wire [1:0]  slot_accepted;
  wire [31:0] slot_data;

  wire        xfer_valid;
  wire [1:0]  xfer_cmd;
  wire [7:0]  xfer_select;
  wire [7:0]  xfer_address;
  wire [63:0] xfer_data;
  wire        xfer_done;
  wire        xfer_accepted;
  wire [15:0] xfer_read_data;

  wire        cfg_enable;
  wire        cfg_enable_rise;
  wire [4:0]  cfg_iterations;
  wire [8:0]  cfg_records;
  wire        load_valid;
  wire [2:0]  load_lane;
  wire [7:0]  load_addr;
  wire [63:0] load_data;

  wire        st_primed;
  wire        st_step_busy;
  wire        st_window_pending;
  wire        ev_tag_error;
  wire        ev_overrun;
  wire        ev_step_done;
  wire        ev_conflict_stall;
  wire        ev_backpressure_stall;
  wire        ev_iteration;
  wire [15:0] iteration_length;

  bpd_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid_q (ring_out_valid_q),
    .ring_out_data    (ring_out_data),
    .bridge_idle      (bridge_idle),
    .core_ready       (core_ready),
    .word_load        (word_load),
    .word_cmd         (word_cmd),
    .word_select      (word_select),
    .word_address     (word_address),
    .word_data        (word_data),
    .xfer_start       (xfer_start),
    .xfer_tag         (xfer_tag),
    .slot_done        (slot_done),
    .slot_accepted    (slot_accepted),
    .slot_data        (slot_data)
  );

  assign ring_out_valid = ring_out_valid_q & ring_rst_sync_n;

  bpd_ring_bridge u_ring_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_sync_n (ring_rst_sync_n),
    .word_load       (word_load),
    .word_cmd        (word_cmd),
    .word_select     (word_select),
    .word_address    (word_address),
    .word_data       (word_data),
    .xfer_start      (xfer_start),
    .xfer_tag        (xfer_tag),
    .bridge_idle     (bridge_idle),
    .core_ready      (core_ready),
    .slot_done       (slot_done),
    .slot_accepted   (slot_accepted),
    .slot_data       (slot_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .xfer_valid      (xfer_valid),
    .xfer_cmd        (xfer_cmd),
    .xfer_select     (xfer_select),
    .xfer_address    (xfer_address),
    .xfer_data       (xfer_data),
    .xfer_done       (xfer_done),
    .xfer_accepted   (xfer_accepted),
    .xfer_read_data  (xfer_read_data)
  );

  bpd_config #(
    .LANES (LANES)
  ) u_config (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .xfer_valid            (xfer_valid),
    .xfer_cmd              (xfer_cmd),
    .xfer_select           (xfer_select),
    .xfer_address          (xfer_address),
    .xfer_data             (xfer_data),
    .xfer_done             (xfer_done),
    .xfer_accepted         (xfer_accepted),
    .xfer_read_data        (xfer_read_data),
    .cfg_enable            (cfg_enable),
    .cfg_enable_rise       (cfg_enable_rise),
    .cfg_iterations        (cfg_iterations),
    .cfg_records           (cfg_records),
    .load_valid            (load_valid),
    .load_lane             (load_lane),
    .load_addr             (load_addr),
    .load_data             (load_data),
    .st_primed             (st_primed),
    .st_step_busy          (st_step_busy),
    .st_window_pending     (st_window_pending),
    .ev_tag_error          (ev_tag_error),
    .ev_overrun            (ev_overrun),
    .ev_step_done          (ev_step_done),
    .ev_conflict_stall     (ev_conflict_stall),
    .ev_backpressure_stall (ev_backpressure_stall),
    .ev_iteration          (ev_iteration),
    .iteration_length      (iteration_length)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  wire             g1_more_next;
  wire             s1_more_next;
  wire             backpressure_next;
  wire             f1_read;
  wire [7:0]       f1_address;
  wire             f1_side;
  wire             init_pass;
  wire             emit_pass;
  wire             stall;
  wire             front_stall;
  wire [LANES-1:0] stall_lane;
  wire [LANES-1:0] front_stall_lane;
  wire [3:0]       stall_col;
  wire             stall_output;
  wire [3:0]       swap_col;
  wire [3:0]       clear_col;
  wire [3:0]       load_col;
  wire             window_take;

  bpd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .core_rst_n            (core_rst_n),
    .cfg_enable            (cfg_enable),
    .cfg_enable_rise       (cfg_enable_rise),
    .cfg_iterations        (cfg_iterations),
    .cfg_records           (cfg_records),
    .window_pending        (st_window_pending),
    .step_done             (ev_step_done),
    .g1_more_next          (g1_more_next),
    .s1_more_next          (s1_more_next),
    .backpressure_next     (backpressure_next),
    .f1_read_q             (f1_read),
    .f1_address            (f1_address),
    .f1_side_q             (f1_side),
    .init_pass_q           (init_pass),
    .emit_pass_q           (emit_pass),
    .stall                 (stall),
    .front_stall           (front_stall),
    .stall_lane            (stall_lane),
    .front_stall_lane      (front_stall_lane),
    .stall_col             (stall_col),
    .stall_output          (stall_output),
    .swap_col              (swap_col),
    .clear_col             (clear_col),
    .load_col              (load_col),
    .window_take           (window_take),
    .st_primed             (st_primed),
    .st_step_busy          (st_step_busy),
    .ev_conflict_stall     (ev_conflict_stall),
    .ev_backpressure_stall (ev_backpressure_stall),
    .ev_iteration          (ev_iteration),
    .iteration_length      (iteration_length)
  );

  // ===========================================================================
  // Syndrome intake
  // ===========================================================================

  wire         syn_ready_q;
  wire [239:0] window;

  bpd_syndrome_intake u_intake (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .cfg_enable     (cfg_enable),
    .scan_en        (scan_en),
    .syn_valid      (syn_valid),
    .syn_data       (syn_data),
    .syn_ready_q    (syn_ready_q),
    .window_take    (window_take),
    .window         (window),
    .window_pending (st_window_pending),
    .ev_tag_error_q (ev_tag_error),
    .ev_overrun_q   (ev_overrun)
  );

  assign syn_ready = syn_ready_q & port_rst_n[0];

  // ===========================================================================
  // Lanes and their stores
  // ===========================================================================

  wire [LANES-1:0]        f2_valid;
  wire [SLOTS-1:0]        slot_valid;
  wire [SLOTS*8-1:0]      slot_index;
  wire [SLOTS*RANK_WIDTH-1:0] f3_rank;
  wire [SLOTS-1:0]        g1_served;
  wire [SLOTS*4-1:0]      g1_bank;
  wire                    g1_first;
  wire [SLOTS*11-1:0]     slot_gather;
  wire [LANES-1:0]        c1_valid;
  wire [LANES*10-1:0]     posteriors;
  wire [SLOTS-1:0]        merge_slot_valid;
  wire [SLOTS*6-1:0]      merge_slot_message;
  wire [SLOTS*8-1:0]      merge_slot_index;
  wire [SLOTS*RANK_WIDTH-1:0] merge_slot_rank;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire        c2_write;
      wire [63:0] c2_word;
      wire [63:0] f2_record;

      bpd_edge_store #(
        .LANE (lane)
      ) u_store (
        .clk         (clk),
        .core_rst_n  (core_rst_n),
        .cfg_enable  (cfg_enable),
        .scan_en     (scan_en),
        .front_stall (front_stall_lane[lane]),
        .f1_read     (f1_read),
        .f1_address  (f1_address),
        .f1_side     (f1_side),
        .c2_write    (c2_write),
        .c2_word     (c2_word),
        .load_valid  (load_valid),
        .load_lane   (load_lane),
        .load_addr   (load_addr),
        .load_data   (load_data),
        .f2_valid    (f2_valid[lane]),
        .f2_record   (f2_record)
      );

      bpd_lane #(
        .RANK_WIDTH (RANK_WIDTH)
      ) u_lane (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .cfg_enable    (cfg_enable),
        .scan_en       (scan_en),
        .stall         (stall_lane[lane]),
        .front_stall   (front_stall_lane[lane]),
        .init_pass     (init_pass),
        .f2_valid      (f2_valid[lane]),
        .f2_record     (f2_record),
        .slot_valid    (slot_valid[4*lane +: 4]),
        .slot_index    (slot_index[32*lane +: 32]),
        .f3_rank       (f3_rank[4*RANK_WIDTH*lane +: 4*RANK_WIDTH]),
        .g1_served     (g1_served[4*lane +: 4]),
        .g1_first      (g1_first),
        .gather_data   (slot_gather[44*lane +: 44]),
        .c1_valid      (c1_valid[lane]),
        .c2_write      (c2_write),
        .c2_word       (c2_word),
        .posterior     (posteriors[10*lane +: 10]),
        .merge_valid   (merge_slot_valid[4*lane +: 4]),
        .merge_message (merge_slot_message[24*lane +: 24]),
        .merge_index   (merge_slot_index[32*lane +: 32]),
        .merge_rank    (merge_slot_rank[4*RANK_WIDTH*lane +: 4*RANK_WIDTH])
      );
    end
  endgenerate

  // ===========================================================================
  // Conflict detector and crossbars
  // ===========================================================================

  wire [15:0]      gather_valid;
  wire [63:0]      gather_entry;
  wire [16*11-1:0] bank_gather;
  wire [15:0]      merge_valid;
  wire [63:0]      merge_entry;
  wire [95:0]      merge_message;

  // Every lane reads the same address, so the group valid comes from lane 0
  bpd_conflict_detector #(
    .SLOTS  (SLOTS),
    .RANK_WIDTH (RANK_WIDTH)
  ) u_conflict (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .cfg_enable   (cfg_enable),
    .scan_en      (scan_en),
    .stall        (stall),
    .front_stall  (front_stall),
    .group_valid  (f2_valid[0]),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .f3_rank      (f3_rank),
    .gather_valid (gather_valid),
    .gather_entry (gather_entry),
    .g1_served_q  (g1_served),
    .g1_bank_q    (g1_bank),
    .g1_first_q   (g1_first),
    .more_next    (g1_more_next)
  );

  bpd_gather_crossbar #(
    .SLOTS (SLOTS)
  ) u_gather (
    .bank_data   (bank_gather),
    .served      (g1_served),
    .bank_select (g1_bank),
    .slot_data   (slot_gather)
  );

  bpd_scatter_crossbar #(
    .SLOTS  (SLOTS),
    .RANK_WIDTH (RANK_WIDTH)
  ) u_scatter (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_enable    (cfg_enable),
    .scan_en       (scan_en),
    .stall         (stall),
    .group_valid   (c1_valid[0]),
    .slot_valid    (merge_slot_valid),
    .slot_message  (merge_slot_message),
    .slot_index    (merge_slot_index),
    .slot_rank     (merge_slot_rank),
    .merge_valid   (merge_valid),
    .merge_entry   (merge_entry),
    .merge_message (merge_message),
    .more_next     (s1_more_next)
  );

  // ===========================================================================
  // Check banks
  // ===========================================================================

  // Detector d sits in bank d[3:0], entry d[7:4], and the window holds
  // detector d at bit d.
  genvar bank;
  genvar entry;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      wire [14:0] syndrome;

      for (entry = 0; entry < 15; entry = entry + 1) begin : g_syndrome
        assign syndrome[entry] = window[16*entry + bank];
      end

      bpd_check_bank u_bank (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .cfg_enable    (cfg_enable),
        .scan_en       (scan_en),
        .stall         (stall_col[bank % 4]),
        .swap          (swap_col[bank % 4]),
        .clear         (clear_col[bank % 4]),
        .load          (load_col[bank % 4]),
        .syndrome      (syndrome),
        .gather_valid  (gather_valid[bank]),
        .gather_entry  (gather_entry[4*bank +: 4]),
        .gather_data   (bank_gather[11*bank +: 11]),
        .merge_valid   (merge_valid[bank]),
        .merge_entry   (merge_entry[4*bank +: 4]),
        .merge_message (merge_message[6*bank +: 6])
      );
    end
  endgenerate

  // ===========================================================================
  // Weight output
  // ===========================================================================

  wire wt_valid_q;

  bpd_weight_output #(
    .LANES (LANES)
  ) u_output (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .scan_en           (scan_en),
    .stall             (stall_output),
    .emit              (emit_pass),
    .group_valid       (c1_valid[0]),
    .posteriors        (posteriors),
    .records           (cfg_records),
    .wt_ready          (wt_ready),
    .wt_valid_q        (wt_valid_q),
    .wt_data           (wt_data),
    .backpressure_next (backpressure_next),
    .ev_step_done_q    (ev_step_done)
  );

  assign wt_valid = wt_valid_q & port_rst_n[1];

endmodule
