// -----------------------------------------------------------------------------
// bpd_edge_store.v    ping-pong hyperedge store with read skid
// -----------------------------------------------------------------------------
module bpd_edge_store #(
  parameter integer LANE = 0
) (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        cfg_enable,
  input  wire        scan_en,

  input  wire        front_stall,
  input  wire        f1_read,
  input  wire [7:0]  f1_address,
  input  wire        f1_side,

  input  wire        c2_write,
  input  wire [63:0] c2_word,

  input  wire        load_valid,
  input  wire [2:0]  load_lane,
  input  wire [7:0]  load_addr,
  input  wire [63:0] load_data,

  output wire        f2_valid,
  output wire [63:0] f2_record
);

  localparam [2:0] LANE_NUMBER = LANE[2:0];

  reg  [7:0]  write_address_q;
  reg         inflight_q;
  reg         inflight_side_q;
  reg         f2_head_valid_q;
  reg  [63:0] f2_head_q;
  reg         f2_spare_valid_q;
  reg  [63:0] f2_spare_q;

  wire        read_issue;
  wire        load_here;
  wire [1:0]  read_enable;
  wire [1:0]  write_enable;
  wire [7:0]  address0;
  wire [7:0]  address1;
  wire [63:0] write_data;
  wire [63:0] read_data0;
  wire [63:0] read_data1;
  wire [63:0] sram_word;
  wire        head_clk;
  wire        spare_clk;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  // One macro is read and the other written in a pass. The load port writes
  // both at once, and only while the engine is disabled.
  assign read_issue = f1_read & ~front_stall;
  assign load_here  = load_valid & (load_lane == LANE_NUMBER);

  assign read_enable[0]  = read_issue & ~f1_side;
  assign read_enable[1]  = read_issue & f1_side;
  assign write_enable[0] = (c2_write & f1_side) | load_here;
  assign write_enable[1] = (c2_write & ~f1_side) | load_here;

  assign address0   = load_here ? load_addr : (f1_side ? write_address_q : f1_address);
  assign address1   = load_here ? load_addr : (f1_side ? f1_address : write_address_q);
  assign write_data = load_here ? load_data : c2_word;

  bpd_sram_256x64 u_ram0 (
    .clk        (clk),
    .enable     (read_enable[0] | write_enable[0]),
    .write      (write_enable[0]),
    .address    (address0),
    .write_data (write_data),
    .read_data  (read_data0)
  );

  bpd_sram_256x64 u_ram1 (
    .clk        (clk),
    .enable     (read_enable[1] | write_enable[1]),
    .write      (write_enable[1]),
    .address    (address1),
    .write_data (write_data),
    .read_data  (read_data1)
  );

  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(read_enable[0] && write_enable[0]));
      assert (!(read_enable[1] && write_enable[1]));
    end
  end

  // ---------------------------------------------------------------------------
  // Write address
  // ---------------------------------------------------------------------------

  // Write-back follows the read order, and every pass starts at address 0
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      write_address_q <= 8'd0;
    end else if (read_issue && (f1_address == 8'd0)) begin
      write_address_q <= 8'd0;
    end else if (c2_write) begin
      write_address_q <= write_address_q + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // F2 read skid
  // ---------------------------------------------------------------------------

  // A disabled macro drops its output, so the word that is in flight when a
  // stall lands goes to the spare entry.
  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      inflight_q       <= 1'b0;
      inflight_side_q  <= 1'b0;
      f2_head_valid_q  <= 1'b0;
      f2_spare_valid_q <= 1'b0;
    end else begin
      inflight_q      <= read_issue;
      inflight_side_q <= f1_side;
      if (!front_stall) begin
        f2_head_valid_q  <= f2_spare_valid_q | inflight_q;
        f2_spare_valid_q <= 1'b0;
      end else if (inflight_q) begin
        f2_spare_valid_q <= 1'b1;
      end
    end
  end

  assign sram_word = inflight_side_q ? read_data1 : read_data0;

  bpd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((~front_stall & (f2_spare_valid_q | inflight_q)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    f2_head_q <= f2_spare_valid_q ? f2_spare_q : sram_word;
  end

  bpd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((front_stall & inflight_q) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    f2_spare_q <= sram_word;
  end

  assign f2_valid  = f2_head_valid_q;
  assign f2_record = f2_head_q;

endmodule
