diff --git a/tb/konini_bpd_tb_alias.svh b/tb/konini_bpd_tb_alias.svh
new file mode 100644
index 0000000..4d7c333
--- /dev/null
+++ b/tb/konini_bpd_tb_alias.svh
@@ -0,0 +1,662 @@
+// -----------------------------------------------------------------------------
+// konini_bpd_tb_alias.svh    read-and-clear alias reads and sweeps
+// -----------------------------------------------------------------------------
+
+  // ===========================================================================
+  // State
+  // ===========================================================================
+  // Margin in core cycles between a port event and its register update
+  localparam int EVENT_LATENCY = 8;
+
+  localparam int SWEEP_STEPS      = 0;
+  localparam int SWEEP_TAG_ERRORS = 1;
+  localparam int SWEEP_TAG_ERROR  = 2;
+  localparam int SWEEP_OVERRUN    = 3;
+  localparam int SWEEP_ITERATION  = 4;
+
+  bit          alias_polling;
+  bit          alias_polled;
+  bit          poll_stop;
+  int          alias_total [0:5];
+  int          alias_longest;
+  logic [15:0] alias_sticky;
+
+  // STATUS alias reads since the enable, with their serving windows
+  longint      sticky_first [$];
+  longint      sticky_last [$];
+  logic [15:0] sticky_value [$];
+
+  longint      first_beat_edge [0:63];
+
+  // ===========================================================================
+  // Serving window
+  // ===========================================================================
+  // A read whose header is driven in ring cycle 'header' is served between
+  // the core edge at which its end is seen and the one at which its response
+  // header leaves.
+  function automatic longint core_edge_at(input real time_ns);
+    return longint'($floor((time_ns / clk_half + 1.0) / 2.0));
+  endfunction
+
+  function automatic longint serve_first(input longint header);
+    return core_edge_at(ring_edge_time(header + 5));
+  endfunction
+
+  function automatic longint serve_last(input longint header);
+    return core_edge_at(ring_edge_time(header + RING_DELAY));
+  endfunction
+
+  task automatic alias_read(input logic [7:0] address, output logic [15:0] value, output longint first,
+                            output longint last);
+    int id;
+
+    reg_post(0, CMD_READ, address, 16'hA55A, ACCEPT, -1, id);
+    ring_wait(id);
+    value = packet_value[id];
+    first = serve_first(packet_header[id]);
+    last  = serve_last(packet_header[id]);
+  endtask
+
+  // ===========================================================================
+  // Totals since the enable
+  // ===========================================================================
+  task automatic alias_clear_totals();
+    foreach (alias_total[index]) begin
+      alias_total[index] = 0;
+    end
+    alias_longest = 0;
+    alias_sticky  = 16'h0000;
+    alias_polled  = 0;
+    sticky_first.delete();
+    sticky_last.delete();
+    sticky_value.delete();
+    tag_error_edges.delete();
+    overrun_edges.delete();
+  endtask
+
+  task automatic alias_account(input logic [7:0] address, input logic [15:0] value, input longint first,
+                               input longint last);
+    case (address)
+      ALIAS_STATUS: begin
+        sticky_first.push_back(first);
+        sticky_last.push_back(last);
+        sticky_value.push_back(value);
+        alias_sticky = alias_sticky | (value & 16'h000C);
+      end
+      ALIAS_ITERATION_CYCLES: begin
+        if (int'(value) > alias_longest) begin
+          alias_longest = int'(value);
+        end
+      end
+      default: alias_total[address - ALIAS_STATUS] += int'(value);
+    endcase
+  endtask
+
+  function automatic bit sticky_event_in(input int bit_index, input longint from, input longint to);
+    if (bit_index == ST_TAG_ERROR) begin
+      foreach (tag_error_edges[index]) begin
+        if (tag_error_edges[index] >= from && tag_error_edges[index] <= to) begin
+          return 1;
+        end
+      end
+    end else begin
+      foreach (overrun_edges[index]) begin
+        if (overrun_edges[index] >= from && overrun_edges[index] <= to) begin
+          return 1;
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  // Each STATUS alias read that shows a sticky bit must follow an event that
+  // no earlier read can have taken, and one that shows it clear must follow
+  // none that surely came after the previous read.
+  task automatic sticky_check();
+    longint earliest;
+    longint after;
+    string  name;
+
+    foreach (sticky_value[read]) begin
+      earliest = (read == 0) ? -1 : sticky_first[read - 1] - EVENT_LATENCY;
+      after    = (read == 0) ? -1 : sticky_last[read - 1] + 1;
+      for (int bit_index = ST_TAG_ERROR; bit_index <= ST_OVERRUN; bit_index++) begin
+        name = (bit_index == ST_TAG_ERROR) ? "TAG_ERROR" : "OVERRUN";
+        if (sticky_value[read][bit_index] && !sticky_event_in(bit_index, earliest, sticky_last[read])) begin
+          fail($sformatf("STATUS alias read %0d shows %s with no event since the read before", read, name));
+        end
+        if (!sticky_value[read][bit_index] && sticky_event_in(bit_index, after, sticky_first[read] - EVENT_LATENCY)) begin
+          fail($sformatf("STATUS alias read %0d misses %s set between core edges %0d and %0d", read, name,
+                         after, sticky_first[read] - EVENT_LATENCY));
+        end
+      end
+    end
+  endtask
+
+  // Value of a register since the enable. After alias reads it is read twice,
+  // then through its alias, which must return the same value and clear it.
+  task automatic register_total(input logic [7:0] address, output int total);
+    logic [15:0] first;
+    logic [15:0] second;
+    logic [15:0] cleared;
+    logic [15:0] after;
+    logic [15:0] expected;
+    longint      serve_from;
+    longint      serve_to;
+
+    reg_read(address, first);
+    total = int'(first);
+    if (!alias_polled) begin
+      return;
+    end
+
+    // no side effect of 0x03 to 0x08
+    reg_read(address, second);
+    if (second !== first) begin
+      fail($sformatf("register %02h reads %04h, then %04h with the engine quiet", address, first, second));
+    end
+    alias_read(address | ALIAS_OFFSET, cleared, serve_from, serve_to);
+    if (cleared !== first) begin
+      fail($sformatf("alias %02h reads %04h after register %02h read %04h twice", address | ALIAS_OFFSET,
+                     cleared, address, first));
+    end
+    alias_account(address | ALIAS_OFFSET, cleared, serve_from, serve_to);
+
+    // Judge the alias reads before the read-back, so that a sticky bit left
+    // set is reported against the read that showed it.
+    if (address == REG_STATUS) begin
+      sticky_check();
+    end
+    reg_read(address, after);
+    expected = (address == REG_STATUS) ? (first & ~16'h000C) : 16'h0000;
+    if (after !== expected) begin
+      fail($sformatf("register %02h reads %04h after its alias read, expected %04h", address, after, expected));
+    end
+
+    case (address)
+      REG_STATUS: begin
+        total = int'((first & ~16'h000C) | alias_sticky);
+        note($sformatf("%0d STATUS alias reads, sticky bits %04b, %0d tag errors, %0d overrun cycles",
+                       sticky_value.size(), alias_sticky[3:0], tag_error_edges.size(), overrun_edges.size()));
+      end
+      REG_ITERATION_CYCLES: total = alias_longest;
+      default:              total = alias_total[address - REG_STATUS];
+    endcase
+  endtask
+
+  // ===========================================================================
+  // Alias reads under traffic
+  // ===========================================================================
+  task automatic alias_poll();
+    logic [7:0]  address;
+    logic [15:0] value;
+    longint      serve_from;
+    longint      serve_to;
+
+    alias_polled = 1;
+    address      = ALIAS_STATUS + 8'($urandom_range(5, 0));
+    while (!poll_stop) begin
+      wait_cycles($urandom_range(300, 20));
+      if (poll_stop) begin
+        break;
+      end
+      alias_read(address, value, serve_from, serve_to);
+      if (address == ALIAS_STATUS && (value[ST_ENABLED] !== 1'b1 || value[15:6] !== 10'h0)) begin
+        fail($sformatf("STATUS alias reads %04h while enabled", value));
+      end
+      alias_account(address, value, serve_from, serve_to);
+      address = (address == ALIAS_BACKPRESSURE) ? ALIAS_STATUS : address + 8'd1;
+    end
+  endtask
+
+  // The end of the run is taken before the last poll completes.
+  real wait_done_time;
+
+  task automatic case_wait_polled();
+    if (!alias_polling) begin
+      case_wait_done();
+      wait_done_time = $realtime;
+      return;
+    end
+    poll_stop = 0;
+    fork
+      alias_poll();
+      begin
+        case_wait_done();
+        wait_done_time = $realtime;
+        poll_stop      = 1;
+      end
+    join
+  endtask
+
+  // ===========================================================================
+  // Reads on the event
+  // ===========================================================================
+  // The bench cannot see the cycle in which the core serves a read, but with
+  // both clocks at fixed periods that cycle lies at a fixed offset from the
+  // ring edge of the header. A sweep moves the event one core cycle at a time
+  // against a read sent at the same ring phase, so the first point at which the
+  // read no longer holds the event is the one at which both meet. There the
+  // event must show in the read that follows, and the two reads together must
+  // always hold it once.
+
+  // Plans a header 'lead' ring cycles ahead and returns the first core edge
+  // of its serving window.
+  task automatic sweep_plan(input int lead, output longint header, output longint base);
+    ring_drain();
+    @(negedge ring_clk);
+    #(0.1);
+    header = ring_cycle + lead;
+    base   = serve_first(header);
+  endtask
+
+  task automatic sweep_send(input logic [7:0] address, input longint header, output int id);
+    ring_wait_edge(header - 1);
+    reg_post(0, CMD_READ, address, 16'hA55A, ACCEPT, 0, id);
+  endtask
+
+  task automatic sweep_answer(input int id, input longint header, output logic [15:0] value);
+    ring_wait(id);
+    if (packet_header[id] != header) begin
+      fail($sformatf("swept read sent in ring cycle %0d, planned for %0d", packet_header[id], header));
+    end
+    value = packet_value[id];
+  endtask
+
+  task automatic wait_wt_valid();
+    longint limit;
+
+    limit = core_cycle + 5000;
+    while (wt_valid !== 1'b1 && core_cycle < limit) begin
+      @(negedge clk);
+    end
+    if (wt_valid !== 1'b1) begin
+      fail("no weight beat waiting for the swept read");
+    end
+  endtask
+
+  // Rounds 0 to 8 stream in, round 9 is taken at edge 'edge_taken', and rounds
+  // up to 'last' follow it.
+  task automatic feed_first_nine();
+    case_enable(FEED_OFF, 0);
+    feed_total = 9;
+    feed_due   = 0;
+    feed_mode  = FEED_STREAM;
+    wait_rounds(9);
+    wait_cycles(priming_bound + 20);
+  endtask
+
+  task automatic feed_round_at(input longint edge_taken, input int last);
+    feed_due   = edge_taken - 1;
+    feed_total = last + 1;
+  endtask
+
+  // One point of a single-event sweep. Returns the swept read and the alias
+  // read that follows once the event has passed.
+  task automatic sweep_point(input int kind, input int offset, input int lead, output logic [15:0] read,
+                             output logic [15:0] next);
+    logic [7:0]  address;
+    logic [15:0] scrap;
+    longint      header;
+    longint      base;
+    longint      event_edge;
+    longint      serve_from;
+    longint      serve_to;
+    int          id;
+
+    case (kind)
+      SWEEP_STEPS:      address = ALIAS_STEPS;
+      SWEEP_TAG_ERRORS: address = ALIAS_TAG_ERRORS;
+      SWEEP_ITERATION:  address = ALIAS_ITERATION_CYCLES;
+      default:          address = ALIAS_STATUS;
+    endcase
+
+    // up to the event
+    case (kind)
+      SWEEP_STEPS: begin
+        ready_low_until = 64'h7fff_ffff_ffff_ffff;
+        case_enable(FEED_STREAM, 0);
+        wait_wt_valid();
+      end
+      SWEEP_TAG_ERRORS, SWEEP_TAG_ERROR: begin
+        case_enable(FEED_OFF, 0);
+        feed_total = 1;
+        feed_due   = 0;
+        feed_mode  = FEED_PERIODIC;
+        wait_rounds(1);
+        feed_round[1][31:24] = 8'h80;
+      end
+      SWEEP_OVERRUN: begin
+        ready_low_until = 64'h7fff_ffff_ffff_ffff;
+        case_enable(FEED_OFF, 0);
+        feed_total  = 19;
+        feed_period = 10;
+        feed_base   = core_cycle + 2;
+        feed_due    = feed_base;
+        feed_mode   = FEED_PERIODIC;
+        wait_rounds(19);
+        wait_cycles(10);
+        if (overrun_cycles != 0) begin
+          fail("syn_valid waited on syn_ready before the single-cycle syn_valid");
+        end
+      end
+      default: begin
+        feed_first_nine();
+        alias_read(ALIAS_ITERATION_CYCLES, scrap, serve_from, serve_to);
+      end
+    endcase
+
+    // event placed against the read
+    sweep_plan(lead, header, base);
+    event_edge = base + offset;
+    case (kind)
+      SWEEP_STEPS: begin
+        ready_low_until = event_edge - 1;
+        long_low_beat   = 1;
+        long_low_cycles = 1_000_000;
+      end
+      SWEEP_TAG_ERRORS, SWEEP_TAG_ERROR: begin
+        feed_due   = event_edge - 1;
+        feed_total = 2;
+      end
+      SWEEP_OVERRUN: poke_edge = event_edge - 1;
+      default:       feed_round_at(event_edge, 9);
+    endcase
+    sweep_send(address, header, id);
+    sweep_answer(id, header, read);
+
+    // after the event
+    case (kind)
+      SWEEP_STEPS: begin
+        wait_beats(1);
+        if (last_beat_edge[0] != event_edge) begin
+          fail($sformatf("last beat taken at edge %0d, planned for %0d", last_beat_edge[0], event_edge));
+        end
+      end
+      SWEEP_TAG_ERRORS, SWEEP_TAG_ERROR: begin
+        wait_rounds(2);
+        if (round_accept_edge[1] != event_edge) begin
+          fail($sformatf("round 1 taken at edge %0d, planned for %0d", round_accept_edge[1], event_edge));
+        end
+      end
+      SWEEP_OVERRUN: begin
+        wait_cycles(4);
+        poke_edge = -1;
+      end
+      default: begin
+        wait_rounds(10);
+        if (round_accept_edge[9] != event_edge) begin
+          fail($sformatf("round 9 taken at edge %0d, planned for %0d", round_accept_edge[9], event_edge));
+        end
+        wait_beats(case_beats_per_step);
+      end
+    endcase
+    wait_cycles(20);
+    reg_read(address, next);
+    engine_disable();
+    ready_low_until = 0;
+    long_low_beat   = -1;
+  endtask
+
+  // Moves the event in steps of eight cycles until it passes the read, then
+  // back one step and on in single cycles. Returns the offset of the meeting.
+  task automatic sweep_single(input int kind, input int start, input int limit, input int lead,
+                              output int meeting);
+    logic [15:0] read;
+    logic [15:0] next;
+    logic [15:0] mask;
+    logic [15:0] one;
+    int          offset;
+    int          stride;
+    int          length;
+    bit          late;
+    string       name;
+
+    case (kind)
+      SWEEP_STEPS:      name = "STEPS";
+      SWEEP_TAG_ERRORS: name = "TAG_ERRORS";
+      SWEEP_TAG_ERROR:  name = "STATUS.TAG_ERROR";
+      SWEEP_OVERRUN:    name = "STATUS.OVERRUN";
+      default:          name = "ITERATION_CYCLES";
+    endcase
+    case (kind)
+      SWEEP_TAG_ERROR: mask = 16'h0004;
+      SWEEP_OVERRUN:   mask = 16'h0008;
+      default:         mask = 16'hFFFF;
+    endcase
+    one     = (kind == SWEEP_TAG_ERROR || kind == SWEEP_OVERRUN) ? mask : 16'd1;
+    offset  = start;
+    stride  = 8;
+    length  = -1;
+    meeting = 0;
+    while (1) begin
+      stage = $sformatf("%s event %0d cycles after the read's first serving edge", name, offset);
+      sweep_point(kind, offset, lead, read, next);
+      read = read & mask;
+      next = next & mask;
+
+      // the event is in exactly one of the two reads
+      if (kind == SWEEP_ITERATION) begin
+        if (length < 0) begin
+          length = int'(read | next);
+          if (length < case_records + 6) begin
+            fail($sformatf("ITERATION_CYCLES %0d below RECORDS + 6", length));
+          end
+        end
+        if (!((read == 16'(length) && next == 0) || (read == 0 && next == 16'(length)))) begin
+          fail($sformatf("ITERATION_CYCLES alias reads %0d, then %0d, around one iteration of %0d cycles",
+                         read, next, length));
+        end
+      end else if (!((read == one && next == 0) || (read == 0 && next == one))) begin
+        fail($sformatf("%s alias reads %0h, then %0h, around one event", name, read, next));
+      end
+      late = (read == 0);
+      if (offset == start && late) begin
+        fail($sformatf("%s sweep starts after the read was served", name));
+      end
+      if (late) begin
+        if (stride == 1) begin
+          meeting = offset;
+          note($sformatf("%s alias read met its event %0d cycles after its first serving edge, next read %0h",
+                         name, offset, next));
+          return;
+        end
+        offset = offset - stride;
+        stride = 1;
+      end
+      offset = offset + stride;
+      if (offset > limit) begin
+        fail($sformatf("%s event never met the read up to %0d cycles after its first serving edge", name, limit));
+      end
+    end
+  endtask
+
+  // ITERATION_CYCLES holds an iteration that ends in the serving cycle even
+  // when the value cleared there is as long. Step 1 follows step 0 here, so
+  // its first iteration ends a step period after that of step 0, and the
+  // period is taken from the first beats of the two steps.
+  task automatic sweep_iteration_repeat(input int meeting, input int lead);
+    logic [15:0] read;
+    logic [15:0] next;
+    logic [15:0] scrap;
+    longint      header;
+    longint      base;
+    longint      period;
+    longint      serve_from;
+    longint      serve_to;
+    int          id;
+    longint      planned;
+    int          ahead;
+
+    period = 0;
+    ahead  = lead;
+    for (int point = 0; point < 3; point++) begin
+      feed_first_nine();
+      alias_read(ALIAS_ITERATION_CYCLES, scrap, serve_from, serve_to);
+      sweep_plan(ahead, header, base);
+      planned = base + meeting - period - ((point == 1) ? 1 : 0);
+      feed_round_at(planned, 14);
+      sweep_send(ALIAS_ITERATION_CYCLES, header, id);
+      sweep_answer(id, header, read);
+      wait_beats(2 * case_beats_per_step);
+      if (round_accept_edge[9] != planned) begin
+        fail($sformatf("round 9 taken at edge %0d, planned for %0d", round_accept_edge[9], planned));
+      end
+      wait_cycles(20);
+      reg_read(ALIAS_ITERATION_CYCLES, next);
+      engine_disable();
+      if (point == 0) begin
+        period = first_beat_edge[1] - first_beat_edge[0];
+        ahead  = lead + int'(real'(period) * 2.0 * clk_half / ring_period) + 2;
+        stage  = "ITERATION_CYCLES alias read on an iteration as long as the value cleared";
+      end else begin
+        if (read == 0) begin
+          fail("ITERATION_CYCLES alias read did not hold the first iteration of step 0");
+        end
+        if (next != ((point == 1) ? 16'd0 : read)) begin
+          fail($sformatf("ITERATION_CYCLES alias reads %0d, then %0d, with the first iteration of step 1 ending %s the serving cycle",
+                         read, next, (point == 1) ? "one cycle before" : "in"));
+        end
+      end
+    end
+  endtask
+
+  // CONFLICT_CYCLES: the pass runs over the read one cycle later at every
+  // point, so the swept read loses at most one stall cycle per point, and at
+  // each such point a stall cycle met the read.
+  task automatic sweep_conflicts(input int points, input int lead);
+    logic [15:0] read;
+    logic [15:0] next;
+    logic [15:0] scrap;
+    longint      header;
+    longint      base;
+    longint      serve_from;
+    longint      serve_to;
+    int          id;
+    int          total;
+    int          previous;
+    int          meetings;
+
+    total    = -1;
+    previous = -1;
+    meetings = 0;
+    for (int offset = 0; offset < points; offset++) begin
+      stage = $sformatf("CONFLICT_CYCLES sweep, round 9 at %0d cycles", offset - 20);
+      feed_first_nine();
+      alias_read(ALIAS_CONFLICT_CYCLES, scrap, serve_from, serve_to);
+      sweep_plan(lead, header, base);
+      feed_round_at(base + offset - 20, 9);
+      sweep_send(ALIAS_CONFLICT_CYCLES, header, id);
+      sweep_answer(id, header, read);
+      wait_beats(case_beats_per_step);
+      wait_cycles(40);
+      reg_read(ALIAS_CONFLICT_CYCLES, next);
+      engine_disable();
+      if (total < 0) begin
+        total = int'(read) + int'(next);
+        if (total < case_iterations * case_stall_per_pass || total > 2 * case_iterations * case_stall_per_pass) begin
+          fail($sformatf("CONFLICT_CYCLES %0d over one step of %0d passes of %0d", total, case_iterations,
+                         case_stall_per_pass));
+        end
+      end
+      if (int'(read) + int'(next) != total) begin
+        fail($sformatf("CONFLICT_CYCLES alias reads %0d, then %0d, where one step gives %0d", read, next, total));
+      end
+      if (previous >= 0 && (int'(read) > previous || previous - int'(read) > 1)) begin
+        fail($sformatf("CONFLICT_CYCLES alias read went from %0d to %0d with the pass one cycle later", previous,
+                       read));
+      end
+      if (previous >= 0 && int'(read) < previous) begin
+        meetings++;
+      end
+      previous = int'(read);
+    end
+    if (meetings == 0) begin
+      fail("no stall cycle met the CONFLICT_CYCLES alias read");
+    end
+    note($sformatf("CONFLICT_CYCLES alias read met a stall cycle at %0d of %0d points, %0d stall cycles a step",
+                   meetings, points, total));
+  endtask
+
+  // BACKPRESSURE_CYCLES: wt_ready is low from a fixed edge to one a cycle
+  // later at every point, so the two reads together grow by exactly one, and
+  // the second read shows 1 where the last stall cycle met the read.
+  task automatic sweep_backpressure(input int start, input int limit, input int lead);
+    logic [15:0] read;
+    logic [15:0] next;
+    longint      header;
+    longint      base;
+    int          id;
+    int          total;
+    int          previous;
+    bit          met;
+
+    previous = -1;
+    met      = 0;
+    for (int offset = start; offset <= limit; offset++) begin
+      stage = $sformatf("BACKPRESSURE_CYCLES sweep, wt_ready high at %0d cycles", offset);
+      case_enable(FEED_OFF, 0);
+      feed_total = 10;
+      feed_due   = 0;
+      feed_mode  = FEED_STREAM;
+      wait_beats(16);
+      sweep_plan(lead, header, base);
+      ready_low_from  = base - 20;
+      ready_low_until = base + offset;
+      sweep_send(ALIAS_BACKPRESSURE, header, id);
+      sweep_answer(id, header, read);
+      wait_beats(case_beats_per_step);
+      wait_cycles(20);
+      reg_read(ALIAS_BACKPRESSURE, next);
+      engine_disable();
+      ready_low_from  = 0;
+      ready_low_until = 0;
+
+      total = int'(read) + int'(next);
+      if (offset == start && next != 0) begin
+        fail("BACKPRESSURE_CYCLES sweep starts after the read was served");
+      end
+      if (previous >= 0 && total != previous + 1) begin
+        fail($sformatf("BACKPRESSURE_CYCLES alias reads %0d, then %0d, with wt_ready low one cycle longer than for %0d",
+                       read, next, previous));
+      end
+      if (next > 1 && !met) begin
+        fail($sformatf("BACKPRESSURE_CYCLES reads %0d after the alias read, no point left exactly the stall cycle of the serve",
+                       next));
+      end
+      if (next == 1 && !met) begin
+        met = 1;
+        note($sformatf("BACKPRESSURE_CYCLES alias read met the last stall cycle with wt_ready high at %0d cycles",
+                       offset));
+      end
+      previous = total;
+      if (met && next >= 3) begin
+        return;
+      end
+    end
+    fail("the last BACKPRESSURE_CYCLES stall never met the alias read");
+  endtask
+
+  task automatic test_alias_sweeps();
+    int meeting;
+
+    case_load("limits_small");
+    case_configure();
+    sweep_single(SWEEP_STEPS, -12, 80, 2, meeting);
+    sweep_single(SWEEP_TAG_ERRORS, -12, 80, 2, meeting);
+    sweep_single(SWEEP_TAG_ERROR, -12, 80, 2, meeting);
+
+    case_load("iterations_one");
+    case_configure();
+    sweep_single(SWEEP_OVERRUN, -12, 80, 2, meeting);
+
+    case_load("conflicts");
+    case_configure();
+    sweep_conflicts(24, 2);
+    sweep_single(SWEEP_ITERATION, -(case_records + 6 + 2 * case_stall_per_pass) - 60, 200, 100, meeting);
+    sweep_iteration_repeat(meeting, 100);
+
+    case_load("limits_full");
+    case_configure();
+    sweep_backpressure(-12, 80, 2);
+  endtask
diff --git a/tb/konini_bpd_tb_case.svh b/tb/konini_bpd_tb_case.svh
index 31e5ed2..5a0979d 100644
--- a/tb/konini_bpd_tb_case.svh
+++ b/tb/konini_bpd_tb_case.svh
@@ -306,6 +306,7 @@
     wt_must_idle      = 0;
     beat_open         = 1;
     priming_bound     = case_records + 16 + 2 * case_stall_per_pass;
+    alias_clear_totals();
     reg_set(REG_CONTROL, 16'h0001);
     enable_edge  = core_cycle;
     engine_state = ENGINE_ENABLED;
@@ -343,16 +344,25 @@
     int          passes;
 
     stage = {"end of ", case_name};
-    reg_expect(REG_STEPS, 16'(case_steps));
-    reg_expect(REG_TAG_ERRORS, 16'(case_tag_errors));
+    register_total(REG_STEPS, value);
+    if (value != case_steps) begin
+      fail($sformatf("STEPS %0d at the end of %0d steps", value, case_steps));
+    end
+    register_total(REG_TAG_ERRORS, value);
+    if (value != case_tag_errors) begin
+      fail($sformatf("TAG_ERRORS %0d, expected %0d", value, case_tag_errors));
+    end
     status = 16'h0000;
     status[ST_ENABLED]   = 1'b1;
     status[ST_PRIMED]    = 1'b1;
     status[ST_TAG_ERROR] = case_tag_errors > 0;
     status[ST_OVERRUN]   = overrun_cycles > 0;
-    reg_expect(REG_STATUS, status);
+    register_total(REG_STATUS, value);
+    if (16'(value) !== status) begin
+      fail($sformatf("STATUS %04h at the end of the case, expected %04h", value, status));
+    end
 
-    read_register(REG_ITERATION_CYCLES, value);
+    register_total(REG_ITERATION_CYCLES, value);
     iteration_cycles = value;
     if (case_iterations == 1) begin
       if (value != 0) begin
@@ -367,7 +377,7 @@
                      value, case_records + 6 + case_stall_per_pass));
     end
 
-    read_register(REG_CONFLICT_CYCLES, value);
+    register_total(REG_CONFLICT_CYCLES, value);
     conflict_cycles = value;
     passes = 1 + case_iterations * case_steps;
     if (case_conflict_free) begin
@@ -386,7 +396,7 @@
 
     // At five lanes an address gives more posteriors than a beat holds, so the
     // output holds the last iteration for at least the surplus beats of a step.
-    read_register(REG_BACKPRESSURE_CYCLES, value);
+    register_total(REG_BACKPRESSURE_CYCLES, value);
     if (ready_was_high && (value < case_steps * (case_beats_per_step - case_records) ||
                            value > 2 * case_steps * (case_beats_per_step - case_records))) begin
       fail($sformatf("BACKPRESSURE_CYCLES %0d with wt_ready high throughout, %0d surplus beats per step",
@@ -403,7 +413,7 @@
     ready_mode    = ready;
     ready_percent = percent;
     case_enable(mode, period);
-    case_wait_done();
+    case_wait_polled();
     ready_mode = READY_HIGH;
     case_check_end(ready == READY_HIGH);
   endtask
diff --git a/tb/konini_bpd_tb_core.svh b/tb/konini_bpd_tb_core.svh
index 1f8ea5c..c17f29f 100644
--- a/tb/konini_bpd_tb_core.svh
+++ b/tb/konini_bpd_tb_core.svh
@@ -82,6 +82,7 @@
   // matcher readiness
   int          ready_mode;
   int          ready_percent;
+  longint      ready_low_from;
   longint      ready_low_until;
   int          long_low_beat;
   int          long_low_cycles;
@@ -91,6 +92,11 @@
   bit          sweep_low;
   int          ready_low_cycles;
 
+  // sticky events and single-cycle syn_valid
+  longint      tag_error_edges [$];
+  longint      overrun_edges [$];
+  longint      poke_edge;
+
   // ===========================================================================
   // Edge counters
   // ===========================================================================
@@ -185,7 +191,7 @@
   function automatic bit ready_decide(input longint edge_now);
     bit decision;
 
-    if (edge_now < ready_low_until) begin
+    if (edge_now >= ready_low_from && edge_now < ready_low_until) begin
       return 1'b0;
     end
     case (ready_mode)
@@ -285,6 +291,9 @@
                      beat_count, step, index, beat_expect[beat_count][55:0], data));
       return;
     end
+    if (index == 0) begin
+      first_beat_edge[step] = edge_now;
+    end
     if (data[55]) begin
       last_beat_edge[step] = edge_now;
       steps_done           = step + 1;
@@ -388,10 +397,23 @@
       syn_data = $urandom;
     end
     syn_rule(edge_now, ready_seen);
+
+    // A poke raises syn_valid for one cycle against a low syn_ready, which
+    // sets OVERRUN at a known edge and takes no round.
+    if (edge_now == poke_edge && !feed_waiting && !probe_waiting) begin
+      if (ready_seen !== 1'b0) begin
+        fail("syn_ready not low at the single-cycle syn_valid");
+      end
+      syn_valid = 1'b1;
+      syn_data  = feed_round[feed_next];
+      overrun_cycles = overrun_cycles + 1;
+      overrun_edges.push_back(edge_now + 1);
+    end
     if (feed_waiting && ready_seen !== 1'b1) begin
       round_wait_cycles = round_wait_cycles + 1;
       if (engine_state == ENGINE_ENABLED) begin
         overrun_cycles = overrun_cycles + 1;
+        overrun_edges.push_back(edge_now + 1);
       end
     end
     round_taken = feed_waiting && ready_seen === 1'b1;
@@ -399,6 +421,10 @@
     if (round_taken || probe_taken) begin
       syn_accept_edge = edge_now + 1;
     end
+    if (round_taken && engine_state == ENGINE_ENABLED && feed_next > 0 &&
+        feed_round[feed_next][31:24] != feed_round[feed_next - 1][31:24] + 8'd1) begin
+      tag_error_edges.push_back(edge_now + 1);
+    end
     if (round_taken) begin
       round_accept_edge[feed_next] = edge_now + 1;
       feed_next       = feed_next + 1;
diff --git a/tb/konini_bpd_tb_main.svh b/tb/konini_bpd_tb_main.svh
index f330270..7bc1b88 100644
--- a/tb/konini_bpd_tb_main.svh
+++ b/tb/konini_bpd_tb_main.svh
@@ -55,6 +55,7 @@
   `include "konini_bpd_tb_ring.svh"
   `include "konini_bpd_tb_case.svh"
   `include "konini_bpd_tb_tests.svh"
+  `include "konini_bpd_tb_alias.svh"
 
   // ===========================================================================
   // Clocks
diff --git a/tb/konini_bpd_tb_ring.svh b/tb/konini_bpd_tb_ring.svh
index 3680b5a..5820e62 100644
--- a/tb/konini_bpd_tb_ring.svh
+++ b/tb/konini_bpd_tb_ring.svh
@@ -16,6 +16,17 @@
   localparam logic [7:0] REG_BACKPRESSURE_CYCLES = 8'h08;
   localparam logic [7:0] REG_IDENT               = 8'h0F;
 
+  // read-and-clear aliases of 0x03 to 0x08
+  localparam logic [7:0] ALIAS_OFFSET            = 8'h10;
+  localparam logic [7:0] ALIAS_STATUS            = 8'h13;
+  localparam logic [7:0] ALIAS_TAG_ERRORS        = 8'h14;
+  localparam logic [7:0] ALIAS_STEPS             = 8'h15;
+  localparam logic [7:0] ALIAS_CONFLICT_CYCLES   = 8'h16;
+  localparam logic [7:0] ALIAS_ITERATION_CYCLES  = 8'h17;
+  localparam logic [7:0] ALIAS_BACKPRESSURE      = 8'h18;
+
+  localparam logic [3:0] IDENT_REVISION          = 4'd1;
+
   localparam int CMD_WRITE    = 0;
   localparam int CMD_READ     = 1;
   localparam int CMD_STORE    = 2;
@@ -430,7 +441,7 @@
 
     stage = "IDENT";
     reg_read(REG_IDENT, value);
-    if (value[15:8] !== 8'h4B || value[7:4] !== 4'h0 || (value[3:0] !== 4'd4 && value[3:0] !== 4'd5)) begin
+    if (value[15:8] !== 8'h4B || value[7:4] !== IDENT_REVISION || (value[3:0] !== 4'd4 && value[3:0] !== 4'd5)) begin
       fail($sformatf("IDENT reads %04h", value));
     end
     dut_lanes = int'(value[3:0]);
diff --git a/tb/konini_bpd_tb_tests.svh b/tb/konini_bpd_tb_tests.svh
index cc8deca..d712b31 100644
--- a/tb/konini_bpd_tb_tests.svh
+++ b/tb/konini_bpd_tb_tests.svh
@@ -14,7 +14,7 @@
       "resets":       return 250_000.0;
       "bridge":       return 400_000.0;
       "ring":         return 150_000.0;
-      "limits":       return 200_000.0;
+      "limits":       return 450_000.0;
       "reenable":     return 300_000.0;
       "random":       return 200_000.0;
       "stepfull":     return 250_000.0;
@@ -82,7 +82,9 @@
 
     ready_mode        = READY_HIGH;
     ready_percent     = 100;
+    ready_low_from    = 0;
     ready_low_until   = 0;
+    poke_edge         = -1;
     long_low_beat     = -1;
     long_low_cycles   = 0;
     sweep_index       = 0;
@@ -110,6 +112,9 @@
     set_records     = 256;
     case_tag_errors = 0;
     tag_pattern     = 0;
+    alias_polling   = 0;
+    poll_stop       = 0;
+    alias_clear_totals();
   endtask
 
   // Both resets are held from time zero for the minimum length and released
@@ -161,7 +166,7 @@
     reg_expect(REG_CONFLICT_CYCLES, 16'h0000);
     reg_expect(REG_ITERATION_CYCLES, 16'h0000);
     reg_expect(REG_BACKPRESSURE_CYCLES, 16'h0000);
-    reg_expect(REG_IDENT, 16'h4B00 | 16'(dut_lanes));
+    reg_expect(REG_IDENT, {8'h4B, IDENT_REVISION, 4'(dut_lanes)});
     set_iterations = 16;
     set_records    = 256;
   endtask
@@ -206,11 +211,12 @@
 
     case_load("workload");
     case_configure();
-    ready_mode = READY_HIGH;
+    ready_mode    = READY_HIGH;
+    alias_polling = 1;
     $display("FIGURE active_start_ns %0d", longint'($realtime));
     case_enable(FEED_PERIODIC, 1000);
-    case_wait_done();
-    $display("FIGURE active_end_ns %0d", longint'($realtime));
+    case_wait_polled();
+    $display("FIGURE active_end_ns %0d", longint'(wait_done_time));
 
     stage = "workload figures";
     if (round_wait_cycles != 0) begin
@@ -225,9 +231,9 @@
       end
     end
     $display("FIGURE step_cycles %0d", worst);
-    read_register(REG_ITERATION_CYCLES, value);
+    register_total(REG_ITERATION_CYCLES, value);
     $display("FIGURE iteration_cycles %0d", value);
-    read_register(REG_CONFLICT_CYCLES, value);
+    register_total(REG_CONFLICT_CYCLES, value);
     $display("FIGURE conflict_cycles %0d", value);
     case_check_end(1);
   endtask
@@ -236,6 +242,7 @@
   // conflicts
   // ===========================================================================
   task automatic test_conflicts();
+    alias_polling = 1;
     case_load("conflicts");
     if (case_stall_per_pass == 0) begin
       fail("case conflicts has no bank conflict");
@@ -298,6 +305,7 @@
     // Lows of one to three cycles over every phase of the beat stream. The
     // conflict-free full store gives one beat per cycle, which is what fills
     // the skid buffer, so every pass there must set the stall.
+    alias_polling = 1;
     case_load("limits_full");
     for (int pass = 0; pass < 3; pass++) begin
       stage      = $sformatf("wt_ready sweep on limits_full, %0d", pass);
@@ -372,7 +380,8 @@
   // Core reset of minimum length at a random phase, with a round waiting on
   // syn_ready, a request refused and one forwarded while it lasts, and a
   // register read in the first ring packet that can see the release.
-  task automatic core_reset_checked();
+  task automatic core_reset_checked(input logic [7:0] refused_address, input logic [7:0] first_address,
+                                    input logic [15:0] first_value);
     int     refused_id;
     int     forward_id;
     int     first_id;
@@ -399,7 +408,7 @@
 
     // ring traffic while the core is in reset
     ring_wait_edge(fall_ring + 1);
-    reg_post(0, CMD_READ, REG_STATUS, 16'hA55A, REFUSE, 1, refused_id);
+    reg_post(0, CMD_READ, refused_address, 16'hA55A, REFUSE, 1, refused_id);
     reg_post(2, CMD_WRITE, REG_ITERATIONS, 16'd5, EITHER, 1, forward_id);
     #(fall_time + 100.0 - $realtime);
     core_reset_release();
@@ -410,7 +419,7 @@
       @(negedge clk);
     end
     #(0.1);
-    reg_post(0, CMD_READ, REG_IDENT, 16'hA55A, ACCEPT, 1, first_id);
+    reg_post(0, CMD_READ, first_address, 16'hA55A, ACCEPT, 1, first_id);
     core_reset_settle();
     wait_cycles(2);
     if (syn_accept_edge < release_edge + 5 || syn_accept_edge > release_edge + 8) begin
@@ -420,8 +429,9 @@
     ring_wait(first_id);
     ring_wait(refused_id);
     ring_wait(forward_id);
-    if (packet_value[first_id] !== (16'h4B00 | 16'(dut_lanes))) begin
-      fail($sformatf("IDENT reads %04h in the first packet after the core reset", packet_value[first_id]));
+    if (packet_value[first_id] !== first_value) begin
+      fail($sformatf("register %02h reads %04h in the first packet after the core reset, expected %04h",
+                     first_address, packet_value[first_id], first_value));
     end
     check_register_defaults();
   endtask
@@ -516,6 +526,52 @@
     reg_expect(REG_RECORDS, 16'(set_records));
   endtask
 
+  // Ring reset that takes effect after the core has served an alias read of
+  // STEPS and before its response leaves, so the value is lost. An alias read
+  // sent inside the reset is dropped and clears nothing, and one in the first
+  // packet after the release finds STEPS clear.
+  task automatic ring_reset_alias_cut();
+    int          cut_id;
+    int          inside_id;
+    int          first_id;
+    int          conflicts;
+    real         fall_time;
+
+    ring_drain();
+    reg_expect(REG_STEPS, 16'(case_steps));
+    read_register(REG_CONFLICT_CYCLES, conflicts);
+    if (conflicts == 0) begin
+      fail("no CONFLICT_CYCLES to keep through the ring reset");
+    end
+    reg_post(0, CMD_READ, ALIAS_STEPS, 16'hA55A, EITHER, 1, cut_id);
+    ring_wait_sent(cut_id);
+
+    // served within eight ring cycles after the packet ends
+    ring_wait_edge(packet_header[cut_id] + 12);
+    fall_time = $realtime;
+    ring_reset_assert();
+    reg_post(0, CMD_READ, ALIAS_CONFLICT_CYCLES, 16'hA55A, EITHER, 3, inside_id);
+    packet_absent[inside_id] = 1;
+    #(fall_time + 100.0 - $realtime);
+    ring_reset_release();
+
+    ring_wait_edge(ring_rise_edge + 4);
+    reg_post(0, CMD_READ, ALIAS_STEPS, 16'hA55A, ACCEPT, 0, first_id);
+    ring_wait(first_id);
+    if (packet_header[first_id] != ring_rise_edge + 5) begin
+      fail($sformatf("first packet after the ring reset driven in ring cycle %0d, release after %0d",
+                     packet_header[first_id], ring_rise_edge));
+    end
+    if (packet_state[cut_id] != PACKET_ABSENT || packet_state[inside_id] != PACKET_ABSENT) begin
+      fail("a read cut by the ring reset left the engine");
+    end
+    if (packet_value[first_id] !== 16'h0000) begin
+      fail($sformatf("STEPS reads %0d after a served alias read whose response the ring reset dropped",
+                     packet_value[first_id]));
+    end
+    reg_expect(REG_CONFLICT_CYCLES, 16'(conflicts));
+  endtask
+
   // Both resets of minimum length, a few ns apart in either order, from
   // wherever the engine happens to be.
   task automatic both_resets_random(input int first_store_id);
@@ -570,14 +626,16 @@
     ready_percent = 70;
     case_enable(FEED_RANDOM, 30);
     wait_beats(case_beats_per_step + case_beats_per_step / 2);
-    core_reset_checked();
+    core_reset_checked(ALIAS_STEPS, REG_IDENT, {8'h4B, IDENT_REVISION, 4'(dut_lanes)});
     stage = "run after the core reset";
     case_run(FEED_STREAM, 0, READY_HIGH, 100);
 
     // core reset alone while idle and disabled
+    // The counters hold the run here, and the core reset clears them, so the
+    // alias read in the first packet after it must find them clear.
     stage = "core reset while disabled";
     engine_disable();
-    core_reset_checked();
+    core_reset_checked(ALIAS_TAG_ERRORS, ALIAS_STEPS, 16'h0000);
 
     // ring reset alone, cores running
     stage = "ring reset in mid-traffic";
@@ -599,6 +657,8 @@
     case_check_end(0);
     reg_expect(REG_CONTROL, 16'h0001);
     reg_expect(REG_RECORDS, 16'(case_records));
+    stage = "ring reset after an alias read was served";
+    ring_reset_alias_cut();
 
     // both resets from random points of a run
     for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
@@ -1016,6 +1076,44 @@
     status_expect(16'b1111_1111_1110_1101, {12'h0, overrun_cycles > 0, 3'b100});
     reg_expect(REG_STEPS, 16'(case_steps));
     reg_expect(REG_TAG_ERRORS, 16'(case_tag_errors));
+
+    // the aliases take no write and no store
+    stage = "alias writes";
+    for (logic [7:0] address = ALIAS_STATUS; address <= ALIAS_BACKPRESSURE; address++) begin
+      reg_refused(address, 16'h0000);
+      reg_refused(address, 16'hFFFF);
+      store_post(0, int'(address), int'(address), garbage, REFUSE, -1, id);
+    end
+    ring_drain();
+    test_alias_disabled();
+  endtask
+
+  // Alias reads while disabled return the counts of the last run and clear
+  // them. PRIMED stays set until the next enable.
+  task automatic test_alias_disabled();
+    logic [15:0] value;
+    logic [15:0] status;
+    logic [15:0] counts [0:5];
+
+    stage = "alias reads while disabled";
+    reg_read(REG_STATUS, status);
+    if (status[ST_TAG_ERROR] !== 1'b1 || status[ST_ENABLED] !== 1'b0) begin
+      fail($sformatf("STATUS reads %04h after a disabled run with tag errors", status));
+    end
+    for (int index = 1; index < 6; index++) begin
+      reg_read(REG_STATUS + 8'(index), counts[index]);
+    end
+    if (counts[1] != 16'(case_tag_errors) || counts[2] != 16'(case_steps) || counts[4] == 0) begin
+      fail("counters changed by refused alias writes and stores");
+    end
+    reg_expect(ALIAS_STATUS, status);
+    reg_expect(REG_STATUS, status & ~16'h000C);
+    for (int index = 1; index < 6; index++) begin
+      reg_expect(ALIAS_STATUS + 8'(index), counts[index]);
+      reg_expect(REG_STATUS + 8'(index), 16'h0000);
+      reg_expect(ALIAS_STATUS + 8'(index), 16'h0000);
+    end
+    reg_expect(ALIAS_STATUS, status & ~16'h000C);
   endtask
 
   // ===========================================================================
@@ -1030,6 +1128,7 @@
     case_load("iterations_one");
     case_run(FEED_STREAM, 0, READY_HIGH, 100);
     case_run(FEED_RANDOM, 20, READY_SWEEP, 0);
+    test_alias_sweeps();
   endtask
 
   // ===========================================================================
