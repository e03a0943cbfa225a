// -----------------------------------------------------------------------------
// bpd_check_bank.v    check state of sixteen detectors
// -----------------------------------------------------------------------------
module bpd_check_bank (
  input  wire        clk,
  input  wire        core_rst_n,
  input  wire        cfg_enable,
  input  wire        scan_en,

  input  wire        stall,
  input  wire        swap,
  input  wire        clear,
  input  wire        load,
  input  wire [14:0] syndrome,

  input  wire        gather_valid,
  input  wire [3:0]  gather_entry,
  output wire [10:0] gather_data,

  input  wire        merge_valid,
  input  wire [3:0]  merge_entry,
  input  wire [5:0]  merge_message
);

  localparam [10:0] CLEARED = {1'b0, 5'd31, 5'd31};

  // A state word is {parity, min1, min2}
  reg  [175:0] cur_state_q;
  reg  [14:0]  syndrome_q;
  reg  [10:0]  g1_gather_q;
  reg          s1_valid_q;
  reg  [15:0]  s1_entry_q;
  reg          s1_sign_q;
  reg  [4:0]   s1_magnitude_q;

  wire [175:0] nxt_state;
  wire [15:0]  syndrome_bits;
  wire         cur_clk;
  wire         syndrome_clk;
  wire         gather_clk;

  reg  [15:0]  gather_select;
  reg  [11:0]  gather_word;
  reg  [10:0]  merge_read;
  reg  [15:0]  merge_select;

  wire         replace;
  wire         below_min1;
  wire         below_min2;
  wire [10:0]  merged;
  wire [10:0]  nxt_write;

  // Detectors 240 to 255 never carry a syndrome
  assign syndrome_bits = {1'b0, syndrome_q};

  // ---------------------------------------------------------------------------
  // Current state and syndrome
  // ---------------------------------------------------------------------------

  bpd_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (swap | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  always @(posedge cur_clk) begin
    cur_state_q <= nxt_state;
  end

  bpd_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always @(posedge syndrome_clk) begin
    syndrome_q <= syndrome;
  end

  // ---------------------------------------------------------------------------
  // G1 gather port
  // ---------------------------------------------------------------------------

  always @(*) begin
    gather_select = 16'd1 << gather_entry;
  end

  always @(*) begin : gather_read
    integer entry;
    gather_word = 12'd0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      gather_word = gather_word | ({12{gather_select[entry]}} & {syndrome_bits[entry], cur_state_q[entry*11 +: 11]});
    end
  end

  bpd_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      ((gather_valid & ~stall) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  // Syndrome and parity fold into one sign bit
  always @(posedge gather_clk) begin
    g1_gather_q <= {gather_word[11] ^ gather_word[10], gather_word[9:0]};
  end

  assign gather_data = g1_gather_q;

  // ---------------------------------------------------------------------------
  // S1 merge register
  // ---------------------------------------------------------------------------

  always @(*) begin
    merge_select = 16'd1 << merge_entry;
  end

  always @(posedge clk) begin
    if (!core_rst_n || !cfg_enable) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= merge_valid;
    end
  end

  always @(posedge clk) begin
    s1_entry_q     <= merge_select;
    s1_sign_q      <= merge_message[5];
    s1_magnitude_q <= merge_message[4:0];
  end

  // ---------------------------------------------------------------------------
  // M1 read-merge-write of the next state
  // ---------------------------------------------------------------------------

  always @(*) begin : nxt_read
    integer entry;
    merge_read = 11'd0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      merge_read = merge_read | ({11{s1_entry_q[entry]}} & nxt_state[entry*11 +: 11]);
    end
  end

  assign below_min1 = (s1_magnitude_q < merge_read[9:5]);
  assign below_min2 = (s1_magnitude_q < merge_read[4:0]);

  assign merged[10]  = merge_read[10] ^ s1_sign_q;
  assign merged[9:5] = below_min1 ? s1_magnitude_q : merge_read[9:5];
  assign merged[4:0] = below_min1 ? merge_read[9:5] : (below_min2 ? s1_magnitude_q : merge_read[4:0]);

  // Swap and clear never meet a merge, so one shared write word serves every entry
  assign replace   = swap | clear;
  assign nxt_write = replace ? CLEARED : merged;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      reg  [10:0] nxt_state_q;
      wire        nxt_clk;

      bpd_clock_gate u_nxt_gate (
        .clk         (clk),
        .enable      ((s1_valid_q & s1_entry_q[i]) | replace | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (nxt_clk)
      );

      always @(posedge nxt_clk) begin
        nxt_state_q <= nxt_write;
      end

      assign nxt_state[i*11 +: 11] = nxt_state_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(s1_valid_q && replace));
    end
  end

endmodule
