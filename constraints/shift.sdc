# -----------------------------------------------------------------------------
# shift.sdc    scan shift mode constraints of konini_bpd
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# =============================================================================
# Core clock period
# =============================================================================
# The grade sets the functional period of clk in ps (1000 at 1.0 GHz, 909 at
# 1.1 GHz). The port budgets are shares of it, as the neighbours run on clk.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "CLK_PERIOD_PS is not set"
}
set core_period $::env(CLK_PERIOD_PS)

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Shift mode holds the scan enable and the test mode high, so the reset
# synchronizers are bypassed and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% on both sides
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# =============================================================================
# Port drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# =============================================================================
# clk: west, syndrome intake
# =============================================================================
set syndrome_inputs [get_ports {syn_valid syn_data[*]}]
set_input_delay  {*}$core_clock -max [expr {0.45 * $core_period}] $syndrome_inputs
set_input_delay  {*}$core_clock -min 0   $syndrome_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports syn_ready]
set_output_delay {*}$core_clock -min 0   [get_ports syn_ready]

# =============================================================================
# clk: east, weights to the matcher
# =============================================================================
set_input_delay  {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports wt_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports wt_ready]

set weight_outputs [get_ports {wt_valid wt_data[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $weight_outputs
set_output_delay {*}$core_clock -min 0   $weight_outputs

# =============================================================================
# clk: scan chains 0 to 15
# =============================================================================
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 5000 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0    $core_scan_inputs
set_output_delay {*}$core_clock -max 5000 $core_scan_outputs
set_output_delay {*}$core_clock -min 0    $core_scan_outputs

# =============================================================================
# ring_clk: south, configuration ring and scan chain 16
# =============================================================================
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_clock -max 5000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

set_input_delay  {*}$ring_clock -max 5000 [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[16]}]

# =============================================================================
# Resets
# =============================================================================
# In test mode both resets bypass their synchronizers, and the tester drives
# them like any other input of their clock. Their budget is 3 ns, because the
# bypass also reaches the gated output valids, which keep the 5 ns ring budget.
set_input_delay  {*}$core_clock -max 3000 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0    [get_ports rst_n]
set_input_delay  {*}$ring_clock -max 3000 [get_ports ring_rst_n]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_rst_n]

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================
# The clocks are asynchronous. Bridge requests and acknowledges end on
# two-flop synchronizers and the bridge data is held stable by the four-phase
# handshake, so each crossing is bounded to one core period without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
