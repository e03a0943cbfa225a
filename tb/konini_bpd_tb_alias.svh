// -----------------------------------------------------------------------------
// konini_bpd_tb_alias.svh    read-and-clear alias reads and sweeps
// -----------------------------------------------------------------------------

  // ===========================================================================
  // State
  // ===========================================================================
  // Margin in core cycles between a port event and its register update
  localparam int EVENT_LATENCY = 8;

  localparam int SWEEP_STEPS      = 0;
  localparam int SWEEP_TAG_ERRORS = 1;
  localparam int SWEEP_TAG_ERROR  = 2;
  localparam int SWEEP_OVERRUN    = 3;
  localparam int SWEEP_ITERATION  = 4;

  bit          alias_polling;
  bit          alias_polled;
  bit          poll_stop;
  int          alias_total [0:5];
  int          alias_longest;
  logic [15:0] alias_sticky;

  // STATUS alias reads since the enable, with their serving windows
  longint      sticky_first [$];
  longint      sticky_last [$];
  logic [15:0] sticky_value [$];

  longint      first_beat_edge [0:63];

  // ===========================================================================
  // Serving window
  // ===========================================================================
  // A read whose header is driven in ring cycle 'header' is served between
  // the core edge at which its end is seen and the one at which its response
  // header leaves.
  function automatic longint core_edge_at(input real time_ns);
    return longint'($floor((time_ns / clk_half + 1.0) / 2.0));
  endfunction

  function automatic longint serve_first(input longint header);
    return core_edge_at(ring_edge_time(header + 5));
  endfunction

  function automatic longint serve_last(input longint header);
    return core_edge_at(ring_edge_time(header + RING_DELAY));
  endfunction

  task automatic alias_read(input logic [7:0] address, output logic [15:0] value, output longint first,
                            output longint last);
    int id;

    reg_post(0, CMD_READ, address, 16'hA55A, ACCEPT, -1, id);
    ring_wait(id);
    value = packet_value[id];
    first = serve_first(packet_header[id]);
    last  = serve_last(packet_header[id]);
  endtask

  // ===========================================================================
  // Totals since the enable
  // ===========================================================================
  task automatic alias_clear_totals();
    foreach (alias_total[index]) begin
      alias_total[index] = 0;
    end
    alias_longest = 0;
    alias_sticky  = 16'h0000;
    alias_polled  = 0;
    sticky_first.delete();
    sticky_last.delete();
    sticky_value.delete();
    tag_error_edges.delete();
    overrun_edges.delete();
  endtask

  task automatic alias_account(input logic [7:0] address, input logic [15:0] value, input longint first,
                               input longint last);
    case (address)
      ALIAS_STATUS: begin
        sticky_first.push_back(first);
        sticky_last.push_back(last);
        sticky_value.push_back(value);
        alias_sticky = alias_sticky | (value & 16'h000C);
      end
      ALIAS_ITERATION_CYCLES: begin
        if (int'(value) > alias_longest) begin
          alias_longest = int'(value);
        end
      end
      default: alias_total[address - ALIAS_STATUS] += int'(value);
    endcase
  endtask

  function automatic bit sticky_event_in(input int bit_index, input longint from, input longint to);
    if (bit_index == ST_TAG_ERROR) begin
      foreach (tag_error_edges[index]) begin
        if (tag_error_edges[index] >= from && tag_error_edges[index] <= to) begin
          return 1;
        end
      end
    end else begin
      foreach (overrun_edges[index]) begin
        if (overrun_edges[index] >= from && overrun_edges[index] <= to) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Each STATUS alias read that shows a sticky bit must follow an event that
  // no earlier read can have taken, and one that shows it clear must follow
  // none that surely came after the previous read.
  task automatic sticky_check();
    longint earliest;
    longint after;
    string  name;

    foreach (sticky_value[read]) begin
      earliest = (read == 0) ? -1 : sticky_first[read - 1] - EVENT_LATENCY;
      after    = (read == 0) ? -1 : sticky_last[read - 1] + 1;
      for (int bit_index = ST_TAG_ERROR; bit_index <= ST_OVERRUN; bit_index++) begin
        name = (bit_index == ST_TAG_ERROR) ? "TAG_ERROR" : "OVERRUN";
        if (sticky_value[read][bit_index] && !sticky_event_in(bit_index, earliest, sticky_last[read])) begin
          fail($sformatf("STATUS alias read %0d shows %s with no event since the read before", read, name));
        end
        if (!sticky_value[read][bit_index] && sticky_event_in(bit_index, after, sticky_first[read] - EVENT_LATENCY)) begin
          fail($sformatf("STATUS alias read %0d misses %s set between core edges %0d and %0d", read, name,
                         after, sticky_first[read] - EVENT_LATENCY));
        end
      end
    end
  endtask

  // Value of a register since the enable. After alias reads it is read twice,
  // then through its alias, which must return the same value and clear it.
  task automatic register_total(input logic [7:0] address, output int total);
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] cleared;
    logic [15:0] after;
    logic [15:0] expected;
    longint      serve_from;
    longint      serve_to;

    reg_read(address, first);
    total = int'(first);
    if (!alias_polled) begin
      return;
    end

    // no side effect of 0x03 to 0x08
    reg_read(address, second);
    if (second !== first) begin
      fail($sformatf("register %02h reads %04h, then %04h with the engine quiet", address, first, second));
    end
    alias_read(address | ALIAS_OFFSET, cleared, serve_from, serve_to);
    if (cleared !== first) begin
      fail($sformatf("alias %02h reads %04h after register %02h read %04h twice", address | ALIAS_OFFSET,
                     cleared, address, first));
    end
    alias_account(address | ALIAS_OFFSET, cleared, serve_from, serve_to);

    // Judge the alias reads before the read-back, so that a sticky bit left
    // set is reported against the read that showed it.
    if (address == REG_STATUS) begin
      sticky_check();
    end
    reg_read(address, after);
    expected = (address == REG_STATUS) ? (first & ~16'h000C) : 16'h0000;
    if (after !== expected) begin
      fail($sformatf("register %02h reads %04h after its alias read, expected %04h", address, after, expected));
    end

    case (address)
      REG_STATUS: begin
        total = int'((first & ~16'h000C) | alias_sticky);
        note($sformatf("%0d STATUS alias reads, sticky bits %04b, %0d tag errors, %0d overrun cycles",
                       sticky_value.size(), alias_sticky[3:0], tag_error_edges.size(), overrun_edges.size()));
      end
      REG_ITERATION_CYCLES: total = alias_longest;
      default:              total = alias_total[address - REG_STATUS];
    endcase
  endtask

  // ===========================================================================
  // Alias reads under traffic
  // ===========================================================================
  task automatic alias_poll();
    logic [7:0]  address;
    logic [15:0] value;
    longint      serve_from;
    longint      serve_to;

    alias_polled = 1;
    address      = ALIAS_STATUS + 8'($urandom_range(5, 0));
    while (!poll_stop) begin
      wait_cycles($urandom_range(300, 20));
      if (poll_stop) begin
        break;
      end
      alias_read(address, value, serve_from, serve_to);
      if (address == ALIAS_STATUS && (value[ST_ENABLED] !== 1'b1 || value[15:6] !== 10'h0)) begin
        fail($sformatf("STATUS alias reads %04h while enabled", value));
      end
      alias_account(address, value, serve_from, serve_to);
      address = (address == ALIAS_BACKPRESSURE) ? ALIAS_STATUS : address + 8'd1;
    end
  endtask

  // The end of the run is taken before the last poll completes.
  real wait_done_time;

  task automatic case_wait_polled();
    if (!alias_polling) begin
      case_wait_done();
      wait_done_time = $realtime;
      return;
    end
    poll_stop = 0;
    fork
      alias_poll();
      begin
        case_wait_done();
        wait_done_time = $realtime;
        poll_stop      = 1;
      end
    join
  endtask

  // ===========================================================================
  // Reads on the event
  // ===========================================================================
  // The bench cannot see the cycle in which the core serves a read, but with
  // both clocks at fixed periods that cycle lies at a fixed offset from the
  // ring edge of the header. A sweep moves the event one core cycle at a time
  // against a read sent at the same ring phase, so the first point at which the
  // read no longer holds the event is the one at which both meet. There the
  // event must show in the read that follows, and the two reads together must
  // always hold it once.

  // Plans a header 'lead' ring cycles ahead and returns the first core edge
  // of its serving window.
  task automatic sweep_plan(input int lead, output longint header, output longint base);
    ring_drain();
    @(negedge ring_clk);
    #(0.1);
    header = ring_cycle + lead;
    base   = serve_first(header);
  endtask

  task automatic sweep_send(input logic [7:0] address, input longint header, output int id);
    ring_wait_edge(header - 1);
    reg_post(0, CMD_READ, address, 16'hA55A, ACCEPT, 0, id);
  endtask

  task automatic sweep_answer(input int id, input longint header, output logic [15:0] value);
    ring_wait(id);
    if (packet_header[id] != header) begin
      fail($sformatf("swept read sent in ring cycle %0d, planned for %0d", packet_header[id], header));
    end
    value = packet_value[id];
  endtask

  task automatic wait_wt_valid();
    longint limit;

    limit = core_cycle + 5000;
    while (wt_valid !== 1'b1 && core_cycle < limit) begin
      @(negedge clk);
    end
    if (wt_valid !== 1'b1) begin
      fail("no weight beat waiting for the swept read");
    end
  endtask

  // Rounds 0 to 8 stream in, round 9 is taken at edge 'edge_taken', and rounds
  // up to 'last' follow it.
  task automatic feed_first_nine();
    case_enable(FEED_OFF, 0);
    feed_total = 9;
    feed_due   = 0;
    feed_mode  = FEED_STREAM;
    wait_rounds(9);
    wait_cycles(priming_bound + 20);
  endtask

  task automatic feed_round_at(input longint edge_taken, input int last);
    feed_due   = edge_taken - 1;
    feed_total = last + 1;
  endtask

  // One point of a single-event sweep. Returns the swept read and the alias
  // read that follows once the event has passed.
  task automatic sweep_point(input int kind, input int offset, input int lead, output logic [15:0] read,
                             output logic [15:0] next);
    logic [7:0]  address;
    logic [15:0] scrap;
    longint      header;
    longint      base;
    longint      event_edge;
    longint      serve_from;
    longint      serve_to;
    int          id;

    case (kind)
      SWEEP_STEPS:      address = ALIAS_STEPS;
      SWEEP_TAG_ERRORS: address = ALIAS_TAG_ERRORS;
      SWEEP_ITERATION:  address = ALIAS_ITERATION_CYCLES;
      default:          address = ALIAS_STATUS;
    endcase

    // up to the event
    case (kind)
      SWEEP_STEPS: begin
        ready_low_until = 64'h7fff_ffff_ffff_ffff;
        case_enable(FEED_STREAM, 0);
        wait_wt_valid();
      end
      SWEEP_TAG_ERRORS, SWEEP_TAG_ERROR: begin
        case_enable(FEED_OFF, 0);
        feed_total = 1;
        feed_due   = 0;
        feed_mode  = FEED_PERIODIC;
        wait_rounds(1);
        feed_round[1][31:24] = 8'h80;
      end
      SWEEP_OVERRUN: begin
        ready_low_until = 64'h7fff_ffff_ffff_ffff;
        case_enable(FEED_OFF, 0);
        feed_total  = 19;
        feed_period = 10;
        feed_base   = core_cycle + 2;
        feed_due    = feed_base;
        feed_mode   = FEED_PERIODIC;
        wait_rounds(19);
        wait_cycles(10);
        if (overrun_cycles != 0) begin
          fail("syn_valid waited on syn_ready before the single-cycle syn_valid");
        end
      end
      default: begin
        feed_first_nine();
        alias_read(ALIAS_ITERATION_CYCLES, scrap, serve_from, serve_to);
      end
    endcase

    // event placed against the read
    sweep_plan(lead, header, base);
    event_edge = base + offset;
    case (kind)
      SWEEP_STEPS: begin
        ready_low_until = event_edge - 1;
        long_low_beat   = 1;
        long_low_cycles = 1_000_000;
      end
      SWEEP_TAG_ERRORS, SWEEP_TAG_ERROR: begin
        feed_due   = event_edge - 1;
        feed_total = 2;
      end
      SWEEP_OVERRUN: poke_edge = event_edge - 1;
      default:       feed_round_at(event_edge, 9);
    endcase
    sweep_send(address, header, id);
    sweep_answer(id, header, read);

    // after the event
    case (kind)
      SWEEP_STEPS: begin
        wait_beats(1);
        if (last_beat_edge[0] != event_edge) begin
          fail($sformatf("last beat taken at edge %0d, planned for %0d", last_beat_edge[0], event_edge));
        end
      end
      SWEEP_TAG_ERRORS, SWEEP_TAG_ERROR: begin
        wait_rounds(2);
        if (round_accept_edge[1] != event_edge) begin
          fail($sformatf("round 1 taken at edge %0d, planned for %0d", round_accept_edge[1], event_edge));
        end
      end
      SWEEP_OVERRUN: begin
        wait_cycles(4);
        poke_edge = -1;
      end
      default: begin
        wait_rounds(10);
        if (round_accept_edge[9] != event_edge) begin
          fail($sformatf("round 9 taken at edge %0d, planned for %0d", round_accept_edge[9], event_edge));
        end
        wait_beats(case_beats_per_step);
      end
    endcase
    wait_cycles(20);
    reg_read(address, next);
    engine_disable();
    ready_low_until = 0;
    long_low_beat   = -1;
  endtask

  // Moves the event in steps of eight cycles until it passes the read, then
  // back one step and on in single cycles. Returns the offset of the meeting.
  task automatic sweep_single(input int kind, input int start, input int limit, input int lead,
                              output int meeting);
    logic [15:0] read;
    logic [15:0] next;
    logic [15:0] mask;
    logic [15:0] one;
    int          offset;
    int          stride;
    int          length;
    bit          late;
    string       name;

    case (kind)
      SWEEP_STEPS:      name = "STEPS";
      SWEEP_TAG_ERRORS: name = "TAG_ERRORS";
      SWEEP_TAG_ERROR:  name = "STATUS.TAG_ERROR";
      SWEEP_OVERRUN:    name = "STATUS.OVERRUN";
      default:          name = "ITERATION_CYCLES";
    endcase
    case (kind)
      SWEEP_TAG_ERROR: mask = 16'h0004;
      SWEEP_OVERRUN:   mask = 16'h0008;
      default:         mask = 16'hFFFF;
    endcase
    one     = (kind == SWEEP_TAG_ERROR || kind == SWEEP_OVERRUN) ? mask : 16'd1;
    offset  = start;
    stride  = 8;
    length  = -1;
    meeting = 0;
    while (1) begin
      stage = $sformatf("%s event %0d cycles after the read's first serving edge", name, offset);
      sweep_point(kind, offset, lead, read, next);
      read = read & mask;
      next = next & mask;

      // the event is in exactly one of the two reads
      if (kind == SWEEP_ITERATION) begin
        if (length < 0) begin
          length = int'(read | next);
          if (length < case_records + 6) begin
            fail($sformatf("ITERATION_CYCLES %0d below RECORDS + 6", length));
          end
        end
        if (!((read == 16'(length) && next == 0) || (read == 0 && next == 16'(length)))) begin
          fail($sformatf("ITERATION_CYCLES alias reads %0d, then %0d, around one iteration of %0d cycles",
                         read, next, length));
        end
      end else if (!((read == one && next == 0) || (read == 0 && next == one))) begin
        fail($sformatf("%s alias reads %0h, then %0h, around one event", name, read, next));
      end
      late = (read == 0);
      if (offset == start && late) begin
        fail($sformatf("%s sweep starts after the read was served", name));
      end
      if (late) begin
        if (stride == 1) begin
          meeting = offset;
          note($sformatf("%s alias read met its event %0d cycles after its first serving edge, next read %0h",
                         name, offset, next));
          return;
        end
        offset = offset - stride;
        stride = 1;
      end
      offset = offset + stride;
      if (offset > limit) begin
        fail($sformatf("%s event never met the read up to %0d cycles after its first serving edge", name, limit));
      end
    end
  endtask

  // ITERATION_CYCLES holds an iteration that ends in the serving cycle even
  // when the value cleared there is as long. Step 1 follows step 0 here, so
  // its first iteration ends a step period after that of step 0, and the
  // period is taken from the first beats of the two steps.
  task automatic sweep_iteration_repeat(input int meeting, input int lead);
    logic [15:0] read;
    logic [15:0] next;
    logic [15:0] scrap;
    longint      header;
    longint      base;
    longint      period;
    longint      serve_from;
    longint      serve_to;
    int          id;
    longint      planned;
    int          ahead;

    period = 0;
    ahead  = lead;
    for (int point = 0; point < 3; point++) begin
      feed_first_nine();
      alias_read(ALIAS_ITERATION_CYCLES, scrap, serve_from, serve_to);
      sweep_plan(ahead, header, base);
      planned = base + meeting - period - ((point == 1) ? 1 : 0);
      feed_round_at(planned, 14);
      sweep_send(ALIAS_ITERATION_CYCLES, header, id);
      sweep_answer(id, header, read);
      wait_beats(2 * case_beats_per_step);
      if (round_accept_edge[9] != planned) begin
        fail($sformatf("round 9 taken at edge %0d, planned for %0d", round_accept_edge[9], planned));
      end
      wait_cycles(20);
      reg_read(ALIAS_ITERATION_CYCLES, next);
      engine_disable();
      if (point == 0) begin
        period = first_beat_edge[1] - first_beat_edge[0];
        ahead  = lead + int'(real'(period) * 2.0 * clk_half / ring_period) + 2;
        stage  = "ITERATION_CYCLES alias read on an iteration as long as the value cleared";
      end else begin
        if (read == 0) begin
          fail("ITERATION_CYCLES alias read did not hold the first iteration of step 0");
        end
        if (next != ((point == 1) ? 16'd0 : read)) begin
          fail($sformatf("ITERATION_CYCLES alias reads %0d, then %0d, with the first iteration of step 1 ending %s the serving cycle",
                         read, next, (point == 1) ? "one cycle before" : "in"));
        end
      end
    end
  endtask

  // CONFLICT_CYCLES: the pass runs over the read one cycle later at every
  // point, so the swept read loses at most one stall cycle per point, and at
  // each such point a stall cycle met the read.
  task automatic sweep_conflicts(input int points, input int lead);
    logic [15:0] read;
    logic [15:0] next;
    logic [15:0] scrap;
    longint      header;
    longint      base;
    longint      serve_from;
    longint      serve_to;
    int          id;
    int          total;
    int          previous;
    int          meetings;

    total    = -1;
    previous = -1;
    meetings = 0;
    for (int offset = 0; offset < points; offset++) begin
      stage = $sformatf("CONFLICT_CYCLES sweep, round 9 at %0d cycles", offset - 20);
      feed_first_nine();
      alias_read(ALIAS_CONFLICT_CYCLES, scrap, serve_from, serve_to);
      sweep_plan(lead, header, base);
      feed_round_at(base + offset - 20, 9);
      sweep_send(ALIAS_CONFLICT_CYCLES, header, id);
      sweep_answer(id, header, read);
      wait_beats(case_beats_per_step);
      wait_cycles(40);
      reg_read(ALIAS_CONFLICT_CYCLES, next);
      engine_disable();
      if (total < 0) begin
        total = int'(read) + int'(next);
        if (total < case_iterations * case_stall_per_pass || total > 2 * case_iterations * case_stall_per_pass) begin
          fail($sformatf("CONFLICT_CYCLES %0d over one step of %0d passes of %0d", total, case_iterations,
                         case_stall_per_pass));
        end
      end
      if (int'(read) + int'(next) != total) begin
        fail($sformatf("CONFLICT_CYCLES alias reads %0d, then %0d, where one step gives %0d", read, next, total));
      end
      if (previous >= 0 && (int'(read) > previous || previous - int'(read) > 1)) begin
        fail($sformatf("CONFLICT_CYCLES alias read went from %0d to %0d with the pass one cycle later", previous,
                       read));
      end
      if (previous >= 0 && int'(read) < previous) begin
        meetings++;
      end
      previous = int'(read);
    end
    if (meetings == 0) begin
      fail("no stall cycle met the CONFLICT_CYCLES alias read");
    end
    note($sformatf("CONFLICT_CYCLES alias read met a stall cycle at %0d of %0d points, %0d stall cycles a step",
                   meetings, points, total));
  endtask

  // BACKPRESSURE_CYCLES: wt_ready is low from a fixed edge to one a cycle
  // later at every point, so the two reads together grow by exactly one, and
  // the second read shows 1 where the last stall cycle met the read.
  task automatic sweep_backpressure(input int start, input int limit, input int lead);
    logic [15:0] read;
    logic [15:0] next;
    longint      header;
    longint      base;
    int          id;
    int          total;
    int          previous;
    bit          met;

    previous = -1;
    met      = 0;
    for (int offset = start; offset <= limit; offset++) begin
      stage = $sformatf("BACKPRESSURE_CYCLES sweep, wt_ready high at %0d cycles", offset);
      case_enable(FEED_OFF, 0);
      feed_total = 10;
      feed_due   = 0;
      feed_mode  = FEED_STREAM;
      wait_beats(16);
      sweep_plan(lead, header, base);
      ready_low_from  = base - 20;
      ready_low_until = base + offset;
      sweep_send(ALIAS_BACKPRESSURE, header, id);
      sweep_answer(id, header, read);
      wait_beats(case_beats_per_step);
      wait_cycles(20);
      reg_read(ALIAS_BACKPRESSURE, next);
      engine_disable();
      ready_low_from  = 0;
      ready_low_until = 0;

      total = int'(read) + int'(next);
      if (offset == start && next != 0) begin
        fail("BACKPRESSURE_CYCLES sweep starts after the read was served");
      end
      if (previous >= 0 && total != previous + 1) begin
        fail($sformatf("BACKPRESSURE_CYCLES alias reads %0d, then %0d, with wt_ready low one cycle longer than for %0d",
                       read, next, previous));
      end
      if (next > 1 && !met) begin
        fail($sformatf("BACKPRESSURE_CYCLES reads %0d after the alias read, no point left exactly the stall cycle of the serve",
                       next));
      end
      if (next == 1 && !met) begin
        met = 1;
        note($sformatf("BACKPRESSURE_CYCLES alias read met the last stall cycle with wt_ready high at %0d cycles",
                       offset));
      end
      previous = total;
      if (met && next >= 3) begin
        return;
      end
    end
    fail("the last BACKPRESSURE_CYCLES stall never met the alias read");
  endtask

  task automatic test_alias_sweeps();
    int meeting;

    case_load("limits_small");
    case_configure();
    sweep_single(SWEEP_STEPS, -12, 80, 2, meeting);
    sweep_single(SWEEP_TAG_ERRORS, -12, 80, 2, meeting);
    sweep_single(SWEEP_TAG_ERROR, -12, 80, 2, meeting);

    case_load("iterations_one");
    case_configure();
    sweep_single(SWEEP_OVERRUN, -12, 80, 2, meeting);

    case_load("conflicts");
    case_configure();
    sweep_conflicts(24, 2);
    sweep_single(SWEEP_ITERATION, -(case_records + 6 + 2 * case_stall_per_pass) - 60, 200, 100, meeting);
    sweep_iteration_repeat(meeting, 100);

    case_load("limits_full");
    case_configure();
    sweep_backpressure(-12, 80, 2);
  endtask
