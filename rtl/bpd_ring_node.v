// -----------------------------------------------------------------------------
// bpd_ring_node.v    configuration ring framing, forwarding and response
// -----------------------------------------------------------------------------
module bpd_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_sync_n,

  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output reg         ring_out_valid_q,
  output reg  [7:0]  ring_out_data,

  input  wire        bridge_idle,
  input  wire        core_ready,
  output wire        word_load,
  output wire [1:0]  word_cmd,
  output wire [7:0]  word_select,
  output wire [7:0]  word_address,
  output wire [63:0] word_data,
  output wire        xfer_start,
  output wire        xfer_tag,
  input  wire [1:0]  slot_done,
  input  wire [1:0]  slot_accepted,
  input  wire [31:0] slot_data
);

  localparam [1:0] CMD_READ     = 2'd1;
  localparam [1:0] CMD_RESERVED = 2'd3;

  localparam [3:0] LENGTH_REGISTER = 4'd4;
  localparam [3:0] LENGTH_STORE    = 4'd11;

  // ---------------------------------------------------------------------------
  // Input framing
  // ---------------------------------------------------------------------------

  // Samples ring_in_valid in reset too, so that the first byte after release
  // is told apart as a new header or the tail of a packet cut by the reset.
  reg        in_valid_prev_q;

  reg        run_keep_q;
  reg  [3:0] run_count_q;
  reg  [1:0] run_cmd_q;
  reg        run_serve_q;
  reg        run_loaded_q;

  wire       in_header;
  wire       in_more;
  wire       in_end;
  wire [1:0] header_cmd;
  wire       header_serve;
  wire [3:0] run_length;
  wire       run_full;
  wire       run_last;
  wire       run_overlong;
  wire       run_short;
  wire       run_kill;
  wire       keep_byte;

  always @(posedge ring_clk) begin
    in_valid_prev_q <= ring_in_valid;
  end

  assign in_header = ring_in_valid & ~in_valid_prev_q;
  assign in_more   = ring_in_valid & in_valid_prev_q;
  assign in_end    = ~ring_in_valid & in_valid_prev_q;

  assign header_cmd   = ring_in_data[4:3];
  assign header_serve = ~ring_in_data[7] & (ring_in_data[2:0] == 3'd0);

  assign run_length = run_cmd_q[1] ? LENGTH_STORE : LENGTH_REGISTER;
  assign run_full   = (run_count_q == run_length);
  assign run_last   = (run_count_q == run_length - 4'd1);

  // Length check
  assign run_overlong = in_more & run_keep_q & run_full;
  assign run_short    = in_end & run_keep_q & ~run_full;
  assign run_kill     = run_overlong | run_short;

  assign keep_byte = in_header ? (header_cmd != CMD_RESERVED) : (in_more & run_keep_q & ~run_full);

  // Run state
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      run_keep_q   <= 1'b0;
      run_count_q  <= 4'd0;
      run_cmd_q    <= 2'd0;
      run_serve_q  <= 1'b0;
      run_loaded_q <= 1'b0;
    end else if (in_header) begin
      run_keep_q   <= keep_byte;
      run_count_q  <= 4'd1;
      run_cmd_q    <= header_cmd;
      run_serve_q  <= header_serve;
      run_loaded_q <= 1'b0;
    end else if (in_more) begin
      run_keep_q <= keep_byte;
      if (keep_byte) begin
        run_count_q <= run_count_q + 4'd1;
      end
      if (word_load) begin
        run_loaded_q <= 1'b1;
      end
    end else begin
      run_keep_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  reg  [15:1] stage_valid_q;
  reg  [7:0]  stage_data_q [1:15];
  reg  [15:5] stage_mark_q;
  wire [14:1] run_prefix;

  // Stages holding the run that is at the input, up to its leading gap
  assign run_prefix[1] = stage_valid_q[1];

  genvar index;
  generate
    for (index = 2; index <= 14; index = index + 1) begin : g_prefix
      assign run_prefix[index] = run_prefix[index - 1] & stage_valid_q[index];
    end
  endgenerate

  // First stage
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      stage_valid_q[1] <= 1'b0;
    end else begin
      stage_valid_q[1] <= keep_byte;
    end
  end

  always @(posedge ring_clk) begin
    stage_data_q[1] <= ring_in_data;
  end

  // Later stages, cleared over the whole run when its length is wrong
  genvar stage;
  generate
    for (stage = 2; stage <= 15; stage = stage + 1) begin : g_stage
      always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
          stage_valid_q[stage] <= 1'b0;
        end else begin
          stage_valid_q[stage] <= stage_valid_q[stage - 1] & ~(run_kill & run_prefix[stage - 1]);
        end
      end

      always @(posedge ring_clk) begin
        stage_data_q[stage] <= stage_data_q[stage - 1];
      end
    end
  endgenerate

  // A started transfer marks its header, which is then leaving stage 4 or 11
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      stage_mark_q <= 11'd0;
    end else begin
      stage_mark_q[5]     <= xfer_start & (run_length == LENGTH_REGISTER);
      stage_mark_q[11:6]  <= stage_mark_q[10:5];
      stage_mark_q[12]    <= stage_mark_q[11] | (xfer_start & (run_length == LENGTH_STORE));
      stage_mark_q[15:13] <= stage_mark_q[14:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer to the bridge
  // ---------------------------------------------------------------------------

  // Results alternate between two slots, because a second transfer can end
  // before the header of the first has left the delay line.
  reg write_tag_q;

  // The word is taken with the last byte, one cycle before the run is known
  // to have ended, so that it is stable before the request rises.
  assign word_load = in_more & run_keep_q & run_serve_q & run_last & bridge_idle;
  assign xfer_start = in_end & run_keep_q & run_full & run_serve_q & run_loaded_q & bridge_idle & core_ready;
  assign xfer_tag   = write_tag_q;

  // Register commands use only the low 16 bits of the data
  assign word_cmd     = run_cmd_q;
  assign word_select  = run_cmd_q[1] ? stage_data_q[9] : stage_data_q[2];
  assign word_address = stage_data_q[8];
  assign word_data[63:16] = {ring_in_data, stage_data_q[1], stage_data_q[2], stage_data_q[3], stage_data_q[4], stage_data_q[5]};
  assign word_data[15:0]  = run_cmd_q[1] ? {stage_data_q[6], stage_data_q[7]} : {ring_in_data, stage_data_q[1]};

  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      write_tag_q <= 1'b0;
    end else if (xfer_start) begin
      write_tag_q <= ~write_tag_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  reg        read_tag_q;
  reg        response_tag_q;
  reg        replace_q;
  reg  [1:0] out_index_q;
  reg  [7:0] out_data_next;

  wire [7:0]  tail_data;
  wire        tail_valid;
  wire        tail_header;
  wire        tail_request;
  wire        tail_hop_zero;
  wire        tail_marked;
  wire        tail_accepted;
  wire [15:0] read_value;

  assign tail_data     = stage_data_q[15];
  assign tail_valid    = stage_valid_q[15];
  assign tail_header   = tail_valid & ~ring_out_valid_q;
  assign tail_request  = ~tail_data[7];
  assign tail_hop_zero = (tail_data[2:0] == 3'd0);
  assign tail_marked   = stage_mark_q[15];

  // With clk at 1.0 GHz a store's result arrives in the cycle its header is in
  // stage 15, with no cycle to spare.
  assign tail_accepted = tail_marked & slot_done[read_tag_q] & slot_accepted[read_tag_q];

  assign read_value    = response_tag_q ? slot_data[31:16] : slot_data[15:0];

  // Header rewrite and read data
  always @(*) begin
    out_data_next = tail_data;
    if (!tail_valid) begin
      out_data_next = 8'd0;
    end else if (tail_header) begin
      if (tail_request & ~tail_hop_zero) begin
        out_data_next[2:0] = tail_data[2:0] - 3'd1;
      end
      if (tail_request & tail_hop_zero) begin
        out_data_next[7] = 1'b1;
        out_data_next[6] = tail_accepted;
      end
    end else if (replace_q & (out_index_q == 2'd2)) begin
      out_data_next = read_value[7:0];
    end else if (replace_q & (out_index_q == 2'd3)) begin
      out_data_next = read_value[15:8];
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data    <= 8'd0;
    end else begin
      ring_out_valid_q <= tail_valid;
      ring_out_data    <= out_data_next;
    end
  end

  // Response bookkeeping
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      read_tag_q     <= 1'b0;
      response_tag_q <= 1'b0;
      replace_q      <= 1'b0;
      out_index_q    <= 2'd0;
    end else if (tail_header) begin
      if (tail_marked) begin
        read_tag_q <= ~read_tag_q;
      end
      response_tag_q <= read_tag_q;
      replace_q      <= tail_request & tail_hop_zero & tail_accepted & (tail_data[4:3] == CMD_READ);
      out_index_q    <= 2'd1;
    end else if (tail_valid & (out_index_q != 2'd3)) begin
      out_index_q <= out_index_q + 2'd1;
    end
  end

endmodule
