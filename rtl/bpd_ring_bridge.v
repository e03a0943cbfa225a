// -----------------------------------------------------------------------------
// bpd_ring_bridge.v    four-phase handshake between ring_clk and clk
// -----------------------------------------------------------------------------
module bpd_ring_bridge (
  input  wire        ring_clk,
  input  wire        ring_rst_sync_n,
  input  wire        word_load,
  input  wire [1:0]  word_cmd,
  input  wire [7:0]  word_select,
  input  wire [7:0]  word_address,
  input  wire [63:0] word_data,
  input  wire        xfer_start,
  input  wire        xfer_tag,
  output wire        bridge_idle,
  output wire        core_ready,
  output reg  [1:0]  slot_done,
  output reg  [1:0]  slot_accepted,
  output reg  [31:0] slot_data,

  input  wire        clk,
  input  wire        core_rst_n,
  output reg         xfer_valid,
  output reg  [1:0]  xfer_cmd,
  output reg  [7:0]  xfer_select,
  output reg  [7:0]  xfer_address,
  output reg  [63:0] xfer_data,
  input  wire        xfer_done,
  input  wire        xfer_accepted,
  input  wire [15:0] xfer_read_data
);

  // ---------------------------------------------------------------------------
  // Ring half
  // ---------------------------------------------------------------------------

  reg        req_q;
  reg        active_tag_q;
  reg [1:0]  ring_cmd_q;
  reg [7:0]  ring_select_q;
  reg [7:0]  ring_address_q;
  reg [63:0] ring_data_q;

  reg        ack_q;
  reg        core_up_q;
  reg        held_accepted_q;
  reg [15:0] held_read_data_q;

  wire ack_sync;
  wire result_take;
  wire abandon;
  wire start;

  bpd_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  bpd_sync u_core_up_sync (
    .clk (ring_clk),
    .d   (core_up_q),
    .q   (core_ready)
  );

  assign bridge_idle = ~req_q & ~ack_sync;
  assign start       = xfer_start & bridge_idle;
  assign result_take = req_q & ack_sync;

  // A core reset seen during a transfer ends it unanswered, so it is refused
  assign abandon = req_q & ~ack_sync & ~core_ready;

  // Request
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      req_q        <= 1'b0;
      active_tag_q <= 1'b0;
    end else if (start) begin
      req_q        <= 1'b1;
      active_tag_q <= xfer_tag;
    end else if (result_take | abandon) begin
      req_q <= 1'b0;
    end
  end

  // Transfer word, held from before the request rises until the acknowledge falls
  always @(posedge ring_clk) begin
    if (word_load & bridge_idle) begin
      ring_cmd_q     <= word_cmd;
      ring_select_q  <= word_select;
      ring_address_q <= word_address;
      ring_data_q    <= word_data;
    end
  end

  // Result slots, one per outstanding response
  always @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      slot_done     <= 2'b00;
      slot_accepted <= 2'b00;
    end else if (start) begin
      slot_done[xfer_tag] <= 1'b0;
    end else if (result_take) begin
      slot_done[active_tag_q]     <= 1'b1;
      slot_accepted[active_tag_q] <= held_accepted_q;
    end
  end

  always @(posedge ring_clk) begin
    if (result_take & ~active_tag_q) begin
      slot_data[15:0] <= held_read_data_q;
    end
    if (result_take & active_tag_q) begin
      slot_data[31:16] <= held_read_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------------------

  reg  req_seen_q;
  wire req_sync;
  wire take;

  bpd_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  assign take = req_sync & ~req_seen_q;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      req_seen_q <= 1'b0;
      xfer_valid <= 1'b0;
      ack_q      <= 1'b0;
      core_up_q  <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      xfer_valid <= take;
      core_up_q  <= 1'b1;
      if (!req_sync) begin
        ack_q <= 1'b0;
      end else if (xfer_done) begin
        ack_q <= 1'b1;
      end
    end
  end

  // Word capture, enabled by the synchronized request
  always @(posedge clk) begin
    if (take) begin
      xfer_cmd     <= ring_cmd_q;
      xfer_select  <= ring_select_q;
      xfer_address <= ring_address_q;
      xfer_data    <= ring_data_q;
    end
  end

  // No reset on the held result, so that a core reset that drops the
  // acknowledge never changes it while the ring half samples it.
  always @(posedge clk) begin
    if (xfer_done) begin
      held_accepted_q  <= xfer_accepted;
      held_read_data_q <= xfer_read_data;
    end
  end

endmodule
