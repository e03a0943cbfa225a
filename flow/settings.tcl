# -----------------------------------------------------------------------------
# settings.tcl    flow settings for konini_bpd, by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Design and run
# =============================================================================
set design_name        konini_bpd
set lanes              4
set flow_dir           build/flow
set thread_count       12

# Functional clk period in ps that the block is built and repaired at, the
# 1.1 GHz grade. The constraints read it from the environment, where a report
# of the same database at 1.0 GHz sets 1000 instead.
set clk_period_ps      909
if {![info exists ::env(CLK_PERIOD_PS)]} {
  set ::env(CLK_PERIOD_PS) $clk_period_ps
}

# =============================================================================
# Platform
# =============================================================================
set platform_dir       $::env(FLOW_HOME)/platforms/asap7
set lib_dir            $platform_dir/lib/NLDM
set lef_dir            $platform_dir/lef

set tech_lef           $lef_dir/asap7_tech_1x_201209.lef
set cell_lef           $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
set macro_lef          $lef_dir/fakeram_256x64.lef
set macro_lib          $lib_dir/fakeram_256x64.lib
set macro_master       fakeram_256x64

# LVT is the working flavour at SS, 0.63 V, 100 C
set slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set seq_lib            $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The port driver of the constraints is an RVT buffer. Its library is read for
# the driver alone, and every RVT cell stays out of the netlist.
set driver_lib         $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# =============================================================================
# Synthesis
# =============================================================================
# Cells that neither synthesis nor repair may use. DFFHQx4 has no scan twin,
# scan flops and clock gates come only from the scan step and the RTL, and
# latches and flops with a clear or a falling edge have no scan flop at all.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
  *_ASAP7_75t_R
}

set tie_high           {TIEHIx1_ASAP7_75t_L H}
set tie_low            {TIELOx1_ASAP7_75t_L L}
set min_buffer         {BUFx2_ASAP7_75t_L A Y}
set hold_buffer_cells  {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set abc_driver         BUFx2_ASAP7_75t_L
set abc_load_ff        3.898

# =============================================================================
# Floorplan
# =============================================================================
# Outline frozen at RTL freeze (specification, section 11). It was sized
# from the synthesized area for 48% utilization at a ratio of 1.4.
set die_width          184.120
set die_height         131.520
set target_utilization 0.48
set max_utilization    0.52
set aspect_ratio       1.4
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054

# Macro pairs, one per lane and corner. The outer macro of a pair is flush
# with both die edges and the inner one sits across a channel from it.
set macro_channel      12.0
set macro_halo         2.0
set macro_grid_x       0.108
set macro_grid_y       0.048
set lane_corners       {0 north-west 1 north-east 2 south-west 3 south-east}

# Pins by edge and layer, at release 1.2's places as its LEF gives them
set west_pins          {syn_valid syn_ready syn_data*}
set east_pins          {wt_valid wt_ready wt_data*}
set south_pins         {clk rst_n ring_* scan_* test_mode}
set side_pin_layer     M4
set south_pin_layer    M5
set pin_lef            views_eco1/konini_bpd.lef

# Routing layers, and the two M7 channels that the top keeps for its buses
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4
set channel_layer      M7
set channel_fraction   [expr {1.0 / 6.0}]

# Taps
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set tap_halo           2.0

# =============================================================================
# Power grid
# =============================================================================
set power_net          VDD
set ground_net         VSS
set supply_pin_layer   M9

# Straps, with the M7 offset as a fallback for the one that the power grid
# script fits between the channels. Over the channels M8 cannot reach down,
# so the SRAMs below them are fed sideways on M6 from the nearest M7 straps:
# M6 runs at half the M5 pitch for that. At 5.4 um the routed block dropped
# 2.3% on VDD and 2.6% on VSS at the north SRAMs' clock taps.
#
# The SRAMs draw most of the worst drop, and it reaches them on M7 from the
# M8 crossings beside the channels. M8 carries no signal, so it runs at half
# the M9 pitch, which halves that M7 run and puts a crossing within 8 um of
# the north edge.
# layer  width  spacing  pitch  offset
set grid_straps {
  M5     0.120  0.072    5.400  0.300
  M6     0.288  0.096    2.700  0.513
  M7     0.544  0.544   10.800  2.000
  M8     1.600  1.600   10.800  4.000
  M9     1.600  1.600   21.600  4.000
}

# Via arrays that keep the deck's cut spacing
set m6_m7_cut_pitch    0.078
set m8_m9_cut_pitch    0.114

# Resistance of the upper layers, from the extraction rules
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# =============================================================================
# Scan
# =============================================================================
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set core_chains        16
set ring_chain         16
set core_clock_port    clk
set ring_clock_port    ring_clk

# Flop masters and their scan twins
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Once the flops are scan flops, repair may size them. SDF* stays out of
# synthesis, and without this a scan flop kept its synthesized x1 drive at
# a fanout of 9 (149 ps at SS on the worst path of release 1.2).
set scan_flop_sizes {
  SDFHx1_ASAP7_75t_L
  SDFHx2_ASAP7_75t_L
  SDFHx3_ASAP7_75t_L
  SDFHx4_ASAP7_75t_L
}

# Synchronizer and reset flops stay out of the chains
set non_scan_flops     {*u_stage1 *u_stage2 *u_assert1 *u_assert2 *u_release1 *u_release2}

# =============================================================================
# Placement
# =============================================================================
set place_density      0.62

# Regions of the units whose clock gate enables come from a port, in the
# band between the macro pairs of their edge. The intake's region also holds
# the core reset's copy that gates syn_ready (port_rst_n[0]).
set port_regions {
  intake {u_intake.* u_core_reset.g_gate*0*.u_assert2} west
}
set port_region_width     40.0
set port_region_clearance 6.0
set setup_margin_ps    0

# =============================================================================
# Reports
# =============================================================================
# Registers that end each pipeline stage, by name. M1 writes the next check
# state and the swap loads the current one.
set pipeline_stages {
  f1     {(^|\.)f1_}
  f2     {(^|\.)f2_}
  f3     {(^|\.)f3_}
  g1     {(^|\.)g1_}
  g2     {(^|\.)g2_}
  c1     {(^|\.)c1_}
  c2     {(^|\.)c2_}
  s1     {(^|\.)s1_}
  m1     {(^|\.)(m1_|nxt_state_q)}
  swap   {(^|\.)cur_state_q}
}
