// -----------------------------------------------------------------------------
// bpd_config.v    control and status registers, store load port
// -----------------------------------------------------------------------------
module bpd_config #(
  parameter integer LANES = 4
) (
  input  wire        clk,
  input  wire        core_rst_n,

  input  wire        xfer_valid,
  input  wire [1:0]  xfer_cmd,
  input  wire [7:0]  xfer_select,
  input  wire [7:0]  xfer_address,
  input  wire [63:0] xfer_data,
  output reg         xfer_done,
  output reg         xfer_accepted,
  output reg  [15:0] xfer_read_data,

  output reg         cfg_enable,
  output reg         cfg_enable_rise,
  output reg  [4:0]  cfg_iterations,
  output reg  [8:0]  cfg_records,
  output reg         load_valid,
  output wire [2:0]  load_lane,
  output wire [7:0]  load_addr,
  output wire [63:0] load_data,

  input  wire        st_primed,
  input  wire        st_step_busy,
  input  wire        st_window_pending,
  input  wire        ev_tag_error,
  input  wire        ev_overrun,
  input  wire        ev_step_done,
  input  wire        ev_conflict_stall,
  input  wire        ev_backpressure_stall,
  input  wire        ev_iteration,
  input  wire [15:0] iteration_length
);

  localparam [1:0] CMD_WRITE = 2'd0;
  localparam [1:0] CMD_READ  = 2'd1;
  localparam [1:0] CMD_STORE = 2'd2;

  localparam [7:0] ADDRESS_CONTROL             = 8'h00;
  localparam [7:0] ADDRESS_ITERATIONS          = 8'h01;
  localparam [7:0] ADDRESS_RECORDS             = 8'h02;
  localparam [7:0] ADDRESS_STATUS              = 8'h03;
  localparam [7:0] ADDRESS_TAG_ERRORS          = 8'h04;
  localparam [7:0] ADDRESS_STEPS               = 8'h05;
  localparam [7:0] ADDRESS_CONFLICT_CYCLES     = 8'h06;
  localparam [7:0] ADDRESS_ITERATION_CYCLES    = 8'h07;
  localparam [7:0] ADDRESS_BACKPRESSURE_CYCLES = 8'h08;
  localparam [7:0] ADDRESS_IDENT               = 8'h0F;

  localparam [7:0] ALIAS_STATUS                = 8'h13;
  localparam [7:0] ALIAS_TAG_ERRORS            = 8'h14;
  localparam [7:0] ALIAS_STEPS                 = 8'h15;
  localparam [7:0] ALIAS_CONFLICT_CYCLES       = 8'h16;
  localparam [7:0] ALIAS_ITERATION_CYCLES      = 8'h17;
  localparam [7:0] ALIAS_BACKPRESSURE_CYCLES   = 8'h18;
  localparam [7:0] ALIAS_OFFSET                = 8'h10;

  localparam [3:0] REVISION = 4'd1;

  localparam integer RECORDS_MAX = (1024 / LANES < 256) ? 1024 / LANES : 256;

  localparam [15:0] ITERATIONS_LIMIT = 16'd16;
  localparam [15:0] RECORDS_LIMIT    = RECORDS_MAX[15:0];
  localparam [15:0] IDENT_VALUE      = {8'h4B, REVISION, LANES[3:0]};
  localparam [7:0]  LANES_LIMIT      = LANES[7:0];

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  reg         tag_error_q;
  reg         overrun_q;
  reg  [15:0] tag_errors_q;
  reg  [15:0] steps_q;
  reg  [15:0] conflict_cycles_q;
  reg  [15:0] iteration_cycles_q;
  reg  [15:0] backpressure_cycles_q;
  reg  [15:0] read_value;
  wire [7:0]  read_select;

  wire [15:0] write_value;
  wire        is_write;
  wire        is_read;
  wire        is_store;
  wire        hit_control;
  wire        hit_iterations;
  wire        hit_records;
  wire        hit_known;
  wire        hit_alias;
  wire        serve_read;
  wire        clear_status;
  wire        clear_tag_errors;
  wire        clear_steps;
  wire        clear_conflict_cycles;
  wire        clear_iteration_cycles;
  wire        clear_backpressure_cycles;
  wire        iterations_valid;
  wire        records_valid;
  wire        write_allowed;
  wire        store_allowed;
  wire        accept;
  wire        enable_set;

  assign write_value = xfer_data[15:0];

  assign is_write = (xfer_cmd == CMD_WRITE);
  assign is_read  = (xfer_cmd == CMD_READ);
  assign is_store = (xfer_cmd == CMD_STORE);

  assign hit_control    = (xfer_select == ADDRESS_CONTROL);
  assign hit_iterations = (xfer_select == ADDRESS_ITERATIONS);
  assign hit_records    = (xfer_select == ADDRESS_RECORDS);

  // Read-and-clear aliases read as their registers
  assign hit_alias   = is_read & (xfer_select >= ALIAS_STATUS) & (xfer_select <= ALIAS_BACKPRESSURE_CYCLES);
  assign read_select = hit_alias ? (xfer_select & ~ALIAS_OFFSET) : xfer_select;

  assign hit_known = (read_select <= ADDRESS_BACKPRESSURE_CYCLES) | (read_select == ADDRESS_IDENT);

  // Value ranges
  assign iterations_valid = (write_value != 16'd0) & (write_value <= ITERATIONS_LIMIT);
  assign records_valid    = (write_value != 16'd0) & (write_value <= RECORDS_LIMIT);

  // Configuration and store only while disabled
  assign write_allowed = hit_control | (~cfg_enable & ((hit_iterations & iterations_valid) | (hit_records & records_valid)));
  assign store_allowed = ~cfg_enable & (xfer_select < LANES_LIMIT);

  assign accept = (is_write & write_allowed) | (is_read & hit_known) | (is_store & store_allowed);

  assign enable_set = xfer_valid & is_write & hit_control & write_value[0] & ~cfg_enable;

  // Read multiplexer
  always @(*) begin
    case (read_select)
      ADDRESS_CONTROL:             read_value = {15'd0, cfg_enable};
      ADDRESS_ITERATIONS:          read_value = {11'd0, cfg_iterations};
      ADDRESS_RECORDS:             read_value = {7'd0, cfg_records};
      ADDRESS_STATUS:              read_value = {10'd0, st_window_pending, st_step_busy, overrun_q, tag_error_q, st_primed, cfg_enable};
      ADDRESS_TAG_ERRORS:          read_value = tag_errors_q;
      ADDRESS_STEPS:               read_value = steps_q;
      ADDRESS_CONFLICT_CYCLES:     read_value = conflict_cycles_q;
      ADDRESS_ITERATION_CYCLES:    read_value = iteration_cycles_q;
      ADDRESS_BACKPRESSURE_CYCLES: read_value = backpressure_cycles_q;
      ADDRESS_IDENT:               read_value = IDENT_VALUE;
      default:                     read_value = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Result and store load
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n) begin
      xfer_done     <= 1'b0;
      xfer_accepted <= 1'b0;
      load_valid    <= 1'b0;
    end else begin
      xfer_done  <= xfer_valid;
      load_valid <= xfer_valid & is_store & store_allowed;
      if (xfer_valid) begin
        xfer_accepted <= accept;
      end
    end
  end

  always @(posedge clk) begin
    if (xfer_valid) begin
      xfer_read_data <= read_value;
    end
  end

  // The bridge holds the word until its next transfer
  assign load_lane = xfer_select[2:0];
  assign load_addr = xfer_address;
  assign load_data = xfer_data;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_enable_rise <= 1'b0;
      cfg_iterations  <= 5'd16;
      cfg_records     <= RECORDS_MAX[8:0];
    end else begin
      cfg_enable_rise <= enable_set;
      if (xfer_valid & is_write & hit_control) begin
        cfg_enable <= write_value[0];
      end
      if (xfer_valid & is_write & hit_iterations & iterations_valid & ~cfg_enable) begin
        cfg_iterations <= write_value[4:0];
      end
      if (xfer_valid & is_write & hit_records & records_valid & ~cfg_enable) begin
        cfg_records <= write_value[8:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------

  // The rising enable clears one cycle late, from the registered pulse, and
  // the core raises no event in that cycle. A served alias read clears in its
  // own cycle and keeps an event of that cycle.

  // Alias read clears
  assign serve_read = xfer_valid & is_read;

  assign clear_status              = serve_read & (xfer_select == ALIAS_STATUS);
  assign clear_tag_errors          = serve_read & (xfer_select == ALIAS_TAG_ERRORS);
  assign clear_steps               = serve_read & (xfer_select == ALIAS_STEPS);
  assign clear_conflict_cycles     = serve_read & (xfer_select == ALIAS_CONFLICT_CYCLES);
  assign clear_iteration_cycles    = serve_read & (xfer_select == ALIAS_ITERATION_CYCLES);
  assign clear_backpressure_cycles = serve_read & (xfer_select == ALIAS_BACKPRESSURE_CYCLES);

  // Sticky bits
  always @(posedge clk) begin
    if (!core_rst_n) begin
      tag_error_q <= 1'b0;
      overrun_q   <= 1'b0;
    end else if (cfg_enable_rise) begin
      tag_error_q <= 1'b0;
      overrun_q   <= 1'b0;
    end else if (clear_status) begin
      tag_error_q <= ev_tag_error;
      overrun_q   <= ev_overrun;
    end else begin
      if (ev_tag_error) begin
        tag_error_q <= 1'b1;
      end
      if (ev_overrun) begin
        overrun_q <= 1'b1;
      end
    end
  end

  // Event counters, saturating
  always @(posedge clk) begin
    if (!core_rst_n) begin
      tag_errors_q          <= 16'd0;
      steps_q               <= 16'd0;
      conflict_cycles_q     <= 16'd0;
      backpressure_cycles_q <= 16'd0;
    end else if (cfg_enable_rise) begin
      tag_errors_q          <= 16'd0;
      steps_q               <= 16'd0;
      conflict_cycles_q     <= 16'd0;
      backpressure_cycles_q <= 16'd0;
    end else begin
      if (clear_tag_errors) begin
        tag_errors_q <= {15'd0, ev_tag_error};
      end else if (ev_tag_error & ~&tag_errors_q) begin
        tag_errors_q <= tag_errors_q + 16'd1;
      end
      if (clear_steps) begin
        steps_q <= {15'd0, ev_step_done};
      end else if (ev_step_done & ~&steps_q) begin
        steps_q <= steps_q + 16'd1;
      end
      if (clear_conflict_cycles) begin
        conflict_cycles_q <= {15'd0, ev_conflict_stall};
      end else if (ev_conflict_stall & ~&conflict_cycles_q) begin
        conflict_cycles_q <= conflict_cycles_q + 16'd1;
      end
      if (clear_backpressure_cycles) begin
        backpressure_cycles_q <= {15'd0, ev_backpressure_stall};
      end else if (ev_backpressure_stall & ~&backpressure_cycles_q) begin
        backpressure_cycles_q <= backpressure_cycles_q + 16'd1;
      end
    end
  end

  // Longest iteration
  always @(posedge clk) begin
    if (!core_rst_n) begin
      iteration_cycles_q <= 16'd0;
    end else if (cfg_enable_rise) begin
      iteration_cycles_q <= 16'd0;
    end else if (clear_iteration_cycles) begin
      iteration_cycles_q <= ev_iteration ? iteration_length : 16'd0;
    end else if (ev_iteration & (iteration_length > iteration_cycles_q)) begin
      iteration_cycles_q <= iteration_length;
    end
  end

endmodule
