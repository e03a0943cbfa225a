--- a/rtl/bpd_config.v
+++ b/rtl/bpd_config.v
@@ -52,11 +52,21 @@
   localparam [7:0] ADDRESS_BACKPRESSURE_CYCLES = 8'h08;
   localparam [7:0] ADDRESS_IDENT               = 8'h0F;
 
+  localparam [7:0] ALIAS_STATUS                = 8'h13;
+  localparam [7:0] ALIAS_TAG_ERRORS            = 8'h14;
+  localparam [7:0] ALIAS_STEPS                 = 8'h15;
+  localparam [7:0] ALIAS_CONFLICT_CYCLES       = 8'h16;
+  localparam [7:0] ALIAS_ITERATION_CYCLES      = 8'h17;
+  localparam [7:0] ALIAS_BACKPRESSURE_CYCLES   = 8'h18;
+  localparam [7:0] ALIAS_OFFSET                = 8'h10;
+
+  localparam [3:0] REVISION = 4'd1;
+
   localparam integer RECORDS_MAX = (1024 / LANES < 256) ? 1024 / LANES : 256;
 
   localparam [15:0] ITERATIONS_LIMIT = 16'd16;
   localparam [15:0] RECORDS_LIMIT    = RECORDS_MAX[15:0];
-  localparam [15:0] IDENT_VALUE      = {8'h4B, 4'h0, LANES[3:0]};
+  localparam [15:0] IDENT_VALUE      = {8'h4B, REVISION, LANES[3:0]};
   localparam [7:0]  LANES_LIMIT      = LANES[7:0];
 
   // ---------------------------------------------------------------------------
@@ -71,6 +81,7 @@
   reg  [15:0] iteration_cycles_q;
   reg  [15:0] backpressure_cycles_q;
   reg  [15:0] read_value;
+  wire [7:0]  read_select;
 
   wire [15:0] write_value;
   wire        is_write;
@@ -80,6 +91,14 @@
   wire        hit_iterations;
   wire        hit_records;
   wire        hit_known;
+  wire        hit_alias;
+  wire        serve_read;
+  wire        clear_status;
+  wire        clear_tag_errors;
+  wire        clear_steps;
+  wire        clear_conflict_cycles;
+  wire        clear_iteration_cycles;
+  wire        clear_backpressure_cycles;
   wire        iterations_valid;
   wire        records_valid;
   wire        write_allowed;
@@ -97,7 +116,11 @@
   assign hit_iterations = (xfer_select == ADDRESS_ITERATIONS);
   assign hit_records    = (xfer_select == ADDRESS_RECORDS);
 
-  assign hit_known = (xfer_select <= ADDRESS_BACKPRESSURE_CYCLES) | (xfer_select == ADDRESS_IDENT);
+  // Read-and-clear aliases read as their registers
+  assign hit_alias   = is_read & (xfer_select >= ALIAS_STATUS) & (xfer_select <= ALIAS_BACKPRESSURE_CYCLES);
+  assign read_select = hit_alias ? (xfer_select & ~ALIAS_OFFSET) : xfer_select;
+
+  assign hit_known = (read_select <= ADDRESS_BACKPRESSURE_CYCLES) | (read_select == ADDRESS_IDENT);
 
   // Value ranges
   assign iterations_valid = (write_value != 16'd0) & (write_value <= ITERATIONS_LIMIT);
@@ -113,7 +136,7 @@
 
   // Read multiplexer
   always @(*) begin
-    case (xfer_select)
+    case (read_select)
       ADDRESS_CONTROL:             read_value = {15'd0, cfg_enable};
       ADDRESS_ITERATIONS:          read_value = {11'd0, cfg_iterations};
       ADDRESS_RECORDS:             read_value = {7'd0, cfg_records};
@@ -185,8 +208,19 @@
   // Status and counters
   // ---------------------------------------------------------------------------
 
-  // Cleared one cycle after the enable, from the registered pulse, to keep the
-  // request decode off the counters. The core raises no event in that cycle.
+  // The rising enable clears one cycle late, from the registered pulse, and
+  // the core raises no event in that cycle. A served alias read clears in its
+  // own cycle and keeps an event of that cycle.
+
+  // Alias read clears
+  assign serve_read = xfer_valid & is_read;
+
+  assign clear_status              = serve_read & (xfer_select == ALIAS_STATUS);
+  assign clear_tag_errors          = serve_read & (xfer_select == ALIAS_TAG_ERRORS);
+  assign clear_steps               = serve_read & (xfer_select == ALIAS_STEPS);
+  assign clear_conflict_cycles     = serve_read & (xfer_select == ALIAS_CONFLICT_CYCLES);
+  assign clear_iteration_cycles    = serve_read & (xfer_select == ALIAS_ITERATION_CYCLES);
+  assign clear_backpressure_cycles = serve_read & (xfer_select == ALIAS_BACKPRESSURE_CYCLES);
 
   // Sticky bits
   always @(posedge clk) begin
@@ -196,6 +230,9 @@
     end else if (cfg_enable_rise) begin
       tag_error_q <= 1'b0;
       overrun_q   <= 1'b0;
+    end else if (clear_status) begin
+      tag_error_q <= ev_tag_error;
+      overrun_q   <= ev_overrun;
     end else begin
       if (ev_tag_error) begin
         tag_error_q <= 1'b1;
@@ -219,16 +256,24 @@
       conflict_cycles_q     <= 16'd0;
       backpressure_cycles_q <= 16'd0;
     end else begin
-      if (ev_tag_error & ~&tag_errors_q) begin
+      if (clear_tag_errors) begin
+        tag_errors_q <= {15'd0, ev_tag_error};
+      end else if (ev_tag_error & ~&tag_errors_q) begin
         tag_errors_q <= tag_errors_q + 16'd1;
       end
-      if (ev_step_done & ~&steps_q) begin
+      if (clear_steps) begin
+        steps_q <= {15'd0, ev_step_done};
+      end else if (ev_step_done & ~&steps_q) begin
         steps_q <= steps_q + 16'd1;
       end
-      if (ev_conflict_stall & ~&conflict_cycles_q) begin
+      if (clear_conflict_cycles) begin
+        conflict_cycles_q <= {15'd0, ev_conflict_stall};
+      end else if (ev_conflict_stall & ~&conflict_cycles_q) begin
         conflict_cycles_q <= conflict_cycles_q + 16'd1;
       end
-      if (ev_backpressure_stall & ~&backpressure_cycles_q) begin
+      if (clear_backpressure_cycles) begin
+        backpressure_cycles_q <= {15'd0, ev_backpressure_stall};
+      end else if (ev_backpressure_stall & ~&backpressure_cycles_q) begin
         backpressure_cycles_q <= backpressure_cycles_q + 16'd1;
       end
     end
@@ -240,6 +285,8 @@
       iteration_cycles_q <= 16'd0;
     end else if (cfg_enable_rise) begin
       iteration_cycles_q <= 16'd0;
+    end else if (clear_iteration_cycles) begin
+      iteration_cycles_q <= ev_iteration ? iteration_length : 16'd0;
     end else if (ev_iteration & (iteration_length > iteration_cycles_q)) begin
       iteration_cycles_q <= iteration_length;
     end
