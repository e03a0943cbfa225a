// -----------------------------------------------------------------------------
// konini_bpd_tb_ring.svh    ring packets, responses, registers and store
// -----------------------------------------------------------------------------

  // ===========================================================================
  // Packet format
  // ===========================================================================
  localparam logic [7:0] REG_CONTROL             = 8'h00;
  localparam logic [7:0] REG_ITERATIONS          = 8'h01;
  localparam logic [7:0] REG_RECORDS             = 8'h02;
  localparam logic [7:0] REG_STATUS              = 8'h03;
  localparam logic [7:0] REG_TAG_ERRORS          = 8'h04;
  localparam logic [7:0] REG_STEPS               = 8'h05;
  localparam logic [7:0] REG_CONFLICT_CYCLES     = 8'h06;
  localparam logic [7:0] REG_ITERATION_CYCLES    = 8'h07;
  localparam logic [7:0] REG_BACKPRESSURE_CYCLES = 8'h08;
  localparam logic [7:0] REG_IDENT               = 8'h0F;

  // read-and-clear aliases of 0x03 to 0x08
  localparam logic [7:0] ALIAS_OFFSET            = 8'h10;
  localparam logic [7:0] ALIAS_STATUS            = 8'h13;
  localparam logic [7:0] ALIAS_TAG_ERRORS        = 8'h14;
  localparam logic [7:0] ALIAS_STEPS             = 8'h15;
  localparam logic [7:0] ALIAS_CONFLICT_CYCLES   = 8'h16;
  localparam logic [7:0] ALIAS_ITERATION_CYCLES  = 8'h17;
  localparam logic [7:0] ALIAS_BACKPRESSURE      = 8'h18;

  localparam logic [3:0] IDENT_REVISION          = 4'd1;

  localparam int CMD_WRITE    = 0;
  localparam int CMD_READ     = 1;
  localparam int CMD_STORE    = 2;
  localparam int CMD_RESERVED = 3;

  // STATUS bits
  localparam int ST_ENABLED        = 0;
  localparam int ST_PRIMED         = 1;
  localparam int ST_TAG_ERROR      = 2;
  localparam int ST_OVERRUN        = 3;
  localparam int ST_STEP_BUSY      = 4;
  localparam int ST_WINDOW_PENDING = 5;

  // expected outcome of a served request
  localparam int REFUSE = 0;
  localparam int ACCEPT = 1;
  localparam int EITHER = 2;

  // what the engine does with a packet
  localparam int KIND_DROP    = 0;
  localparam int KIND_FORWARD = 1;
  localparam int KIND_PASS    = 2;
  localparam int KIND_SERVE   = 3;

  localparam int PACKET_QUEUED   = 1;
  localparam int PACKET_SENT     = 2;
  localparam int PACKET_ANSWERED = 3;
  localparam int PACKET_ABSENT   = 4;
  localparam int PACKET_CUT      = 5;

  localparam int PACKETS    = 16384;
  localparam int RING_DELAY = 16;

  // ===========================================================================
  // State
  // ===========================================================================
  int           packet_count;
  logic [255:0] packet_data        [0:PACKETS-1];
  int           packet_length      [0:PACKETS-1];
  int           packet_kind        [0:PACKETS-1];
  int           packet_accept      [0:PACKETS-1];
  bit           packet_may_cut     [0:PACKETS-1];
  bit           packet_absent      [0:PACKETS-1];
  longint       packet_header      [0:PACKETS-1];
  int           packet_state       [0:PACKETS-1];
  bit           packet_accepted    [0:PACKETS-1];
  int           packet_store_index [0:PACKETS-1];
  logic [15:0]  packet_value       [0:PACKETS-1];
  int           ring_queue [$];
  int           ring_pending [$];
  logic [255:0] ring_staging;
  bit           out_busy;
  int           out_id;
  int           out_length;
  logic [255:0] out_data;
  int           dut_lanes;

  // ===========================================================================
  // Packet helpers
  // ===========================================================================
  function automatic int command_length(input int command);
    case (command)
      CMD_WRITE: return 4;
      CMD_READ:  return 4;
      CMD_STORE: return 11;
      default:   return 0;
    endcase
  endfunction

  function automatic logic [7:0] ring_header(input int command, input int hop);
    logic [7:0] header;

    header      = 8'h00;
    header[4:3] = command[1:0];
    header[2:0] = hop[2:0];
    return header;
  endfunction

  function automatic int packet_classify(input logic [7:0] header, input int length);
    if (header[4:3] == 2'd3 || length != command_length(int'(header[4:3]))) begin
      return KIND_DROP;
    end
    if (header[7]) begin
      return KIND_PASS;
    end
    if (header[2:0] != 3'd0) begin
      return KIND_FORWARD;
    end
    return KIND_SERVE;
  endfunction

  function automatic string packet_name(input int id);
    return $sformatf("ring packet %0d (header %02h, %0d bytes)", id, packet_data[id][7:0], packet_length[id]);
  endfunction

  // Queues ring_staging[length*8-1:0] after 'idle_before' idle cycles. A
  // negative count keeps the ends of packets served by this engine at least
  // nine ring cycles apart, as the bridge needs.
  task automatic ring_post(input int length, input int idle_before, input int accept, output int id);
    int idle;

    id = packet_count;
    if (id >= PACKETS) begin
      fail("ring packet table full");
    end
    packet_count          = packet_count + 1;
    packet_data[id]       = ring_staging;
    packet_length[id]     = length;
    packet_kind[id]       = packet_classify(ring_staging[7:0], length);
    packet_accept[id]     = accept;
    packet_may_cut[id]    = 0;
    packet_absent[id]     = 0;
    packet_state[id]      = PACKET_QUEUED;
    packet_accepted[id]   = 0;
    packet_value[id]      = 16'h0000;
    packet_store_index[id] = -1;
    idle = idle_before;
    if (idle < 0) begin
      idle = (9 - length > 1) ? 9 - length : 1;
    end
    repeat (idle) begin
      ring_queue.push_back(0);
    end
    for (int index = 0; index < length; index++) begin
      ring_queue.push_back(((index == 0) ? ((id + 1) << 9) : 0) | 256 | int'(ring_staging[8 * index +: 8]));
    end
  endtask

  // A ring reset cuts whatever is in flight.
  task automatic ring_mark_cut();
    for (int index = 0; index < ring_pending.size(); index++) begin
      packet_may_cut[ring_pending[index]] = 1;
      packet_accept[ring_pending[index]]  = EITHER;
    end
    if (out_busy) begin
      packet_may_cut[out_id] = 1;
      packet_accept[out_id]  = EITHER;
    end
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == PACKET_QUEUED) begin
        packet_may_cut[id] = 1;
        packet_accept[id]  = EITHER;
      end
    end
  endtask

  // ===========================================================================
  // Response checker
  // ===========================================================================
  // A packet whose header was taken before the node left its latest ring reset,
  // and which had not begun to leave when that reset took effect, is lost.
  function automatic bit ring_lost(input int id);
    return ring_fall_valid && !ring_port_low && packet_may_cut[id] &&
           packet_header[id] + RING_DELAY >= ring_fall_edge + 3 &&
           packet_header[id] <= ring_rise_edge + 2;
  endfunction

  task automatic ring_absent(input int id);
    if (packet_kind[id] != KIND_DROP && !packet_absent[id] && !packet_may_cut[id]) begin
      fail($sformatf("%s: no output at ring cycle %0d", packet_name(id), packet_header[id] + RING_DELAY));
    end
    packet_state[id] = PACKET_ABSENT;
  endtask

  task automatic ring_match_start(input longint edge_now, input logic [7:0] data);
    int id;

    while (ring_pending.size() > 0 && packet_header[ring_pending[0]] + RING_DELAY < edge_now) begin
      ring_absent(ring_pending.pop_front());
    end
    if (ring_pending.size() > 0 && packet_header[ring_pending[0]] + RING_DELAY == edge_now) begin
      id = ring_pending[0];
      if (ring_lost(id)) begin
        fail($sformatf("%s was in the engine during the ring reset, but byte %02h left it", packet_name(id), data));
        return;
      end
      if (packet_kind[id] != KIND_DROP && !packet_absent[id]) begin
        out_id = ring_pending.pop_front();
        return;
      end
      fail($sformatf("%s should be dropped, but byte %02h left the engine", packet_name(id), data));
      return;
    end
    fail($sformatf("unexpected byte %02h on ring_out at ring cycle %0d", data, edge_now));
  endtask

  task automatic ring_match_end();
    int          id;
    int          length;
    logic [7:0]  sent;
    logic [7:0]  seen;
    logic [7:0]  header;
    bit          accepted;

    id     = out_id;
    length = packet_length[id];
    if (out_length > length) begin
      fail($sformatf("%s: %0d bytes left the engine", packet_name(id), out_length));
      return;
    end
    if (out_length < length && !packet_may_cut[id]) begin
      fail($sformatf("%s: only %0d bytes left the engine", packet_name(id), out_length));
      return;
    end
    sent     = packet_data[id][7:0];
    seen     = out_data[7:0];
    accepted = seen[6];
    case (packet_kind[id])
      KIND_FORWARD: header = {sent[7:3], sent[2:0] - 3'd1};
      KIND_PASS:    header = sent;
      default:      header = {1'b1, accepted, sent[5:0]};
    endcase
    if (seen !== header) begin
      fail($sformatf("%s: header out %02h, expected %02h", packet_name(id), seen, header));
      return;
    end
    if (packet_kind[id] == KIND_SERVE) begin
      if (packet_accept[id] == ACCEPT && !accepted) begin
        fail($sformatf("%s refused, expected accepted", packet_name(id)));
        return;
      end
      if (packet_accept[id] == REFUSE && accepted) begin
        fail($sformatf("%s accepted, expected refused", packet_name(id)));
        return;
      end
    end
    for (int index = 1; index < out_length; index++) begin
      bit value_byte;

      value_byte = packet_kind[id] == KIND_SERVE && sent[4:3] == 2'(CMD_READ) && accepted &&
                   (index == 2 || index == 3);
      if (!value_byte && out_data[8 * index +: 8] !== packet_data[id][8 * index +: 8]) begin
        fail($sformatf("%s: byte %0d out %02h, expected %02h", packet_name(id), index,
                       out_data[8 * index +: 8], packet_data[id][8 * index +: 8]));
        return;
      end
    end
    packet_accepted[id] = accepted && packet_kind[id] == KIND_SERVE;
    packet_value[id]    = out_data[31:16];
    packet_state[id]    = (out_length < length) ? PACKET_CUT : PACKET_ANSWERED;
  endtask

  // ===========================================================================
  // Ring tick
  // ===========================================================================
  // The ring is driven and sampled at the falling edge of ring_clk. A header
  // driven in tick t is taken at edge t+1 and must be seen again in tick t+16.
  task automatic ring_tick();
    longint     edge_now;
    logic       valid_seen;
    logic [7:0] data_seen;
    int         entry;
    int         id;

    if ($realtime == 0.0) begin
      return;
    end
    edge_now   = ring_cycle;
    valid_seen = ring_out_valid;
    data_seen  = ring_out_data;
    if (!ring_armed && ring_fall_valid && edge_now >= ring_fall_edge + 3) begin
      ring_armed = 1;
    end
    if (ring_in_reset(edge_now) && valid_seen !== 1'b0) begin
      fail("ring_out_valid high while the ring is in reset");
    end

    // output
    if (ring_armed) begin
      if (valid_seen === 1'b1) begin
        if (!out_busy) begin
          out_busy   = 1;
          out_length = 0;
          out_data   = '0;
          ring_match_start(edge_now, data_seen);
        end
        if (out_length < 32) begin
          out_data[8 * out_length +: 8] = data_seen;
        end
        out_length = out_length + 1;
      end else if (out_busy) begin
        out_busy = 0;
        ring_match_end();
      end
      while (ring_pending.size() > 0 && packet_header[ring_pending[0]] + RING_DELAY <= edge_now) begin
        ring_absent(ring_pending.pop_front());
      end
    end

    // input
    if (ring_queue.size() > 0) begin
      entry         = ring_queue.pop_front();
      ring_in_valid = entry[8];
      ring_in_data  = entry[8] ? entry[7:0] : 8'($urandom);
      if ((entry >> 9) != 0) begin
        id                 = (entry >> 9) - 1;
        packet_header[id]  = edge_now;
        packet_state[id]   = PACKET_SENT;
        ring_pending.push_back(id);
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'($urandom);
    end
  endtask

  always @(negedge ring_clk) begin
    ring_tick();
  end

  // ===========================================================================
  // Waits
  // ===========================================================================
  task automatic ring_wait(input int id);
    while (packet_state[id] == PACKET_QUEUED || packet_state[id] == PACKET_SENT) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0 || ring_pending.size() > 0 || out_busy) begin
      @(negedge ring_clk);
    end
  endtask

  // Waits until the tick of ring edge 'edge_number' has run.
  task automatic ring_wait_edge(input longint edge_number);
    while (ring_cycle < edge_number) begin
      @(negedge ring_clk);
    end
    #(0.1);
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================
  task automatic reg_post(input int hop, input int command, input logic [7:0] address,
                          input logic [15:0] value, input int accept, input int idle_before,
                          output int id);
    ring_staging        = '0;
    ring_staging[7:0]   = ring_header(command, hop);
    ring_staging[15:8]  = address;
    ring_staging[31:16] = value;
    ring_post(4, idle_before, accept, id);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value, input int accept,
                           output bit accepted);
    int id;

    reg_post(0, CMD_WRITE, address, value, accept, -1, id);
    ring_wait(id);
    accepted = packet_accepted[id];
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [15:0] value);
    bit accepted;

    reg_write(address, value, ACCEPT, accepted);
  endtask

  task automatic reg_refused(input logic [7:0] address, input logic [15:0] value);
    bit accepted;

    reg_write(address, value, REFUSE, accepted);
  endtask

  // The two bytes sent in a read come back unchanged when it is refused, so
  // they carry a pattern that no register holds.
  task automatic reg_read(input logic [7:0] address, output logic [15:0] value);
    int id;

    reg_post(0, CMD_READ, address, 16'hA55A, ACCEPT, -1, id);
    ring_wait(id);
    value = packet_value[id];
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;

    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
    end
  endtask

  task automatic reg_read_refused(input logic [7:0] address);
    int id;

    reg_post(0, CMD_READ, address, 16'hA55A, REFUSE, -1, id);
    ring_wait(id);
  endtask

  // ===========================================================================
  // Store
  // ===========================================================================
  task automatic store_post(input int hop, input int lane, input int address, input logic [63:0] record,
                            input int accept, input int idle_before, output int id);
    ring_staging        = '0;
    ring_staging[7:0]   = ring_header(CMD_STORE, hop);
    ring_staging[15:8]  = 8'(lane);
    ring_staging[23:16] = 8'(address);
    ring_staging[87:24] = record;
    ring_post(11, idle_before, accept, id);
  endtask

  // ===========================================================================
  // Identity
  // ===========================================================================
  task automatic read_ident();
    logic [15:0] value;

    stage = "IDENT";
    reg_read(REG_IDENT, value);
    if (value[15:8] !== 8'h4B || value[7:4] !== IDENT_REVISION || (value[3:0] !== 4'd4 && value[3:0] !== 4'd5)) begin
      fail($sformatf("IDENT reads %04h", value));
    end
    dut_lanes = int'(value[3:0]);
  endtask
