# -----------------------------------------------------------------------------
# route.tcl    global routing with repair, then detailed routing
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set route_step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set report_dir $work_dir/reports
file mkdir $report_dir

# =============================================================================
# Global routing
# =============================================================================
if {$route_step eq "global"} {
  read_db $work_dir/4_cts.odb
  source flow/backend_common.tcl
  source_constraints 1

  # Signals from M2 and clocks from M4, both up to M7. The two M7 channels
  # are routing blockages of the floorplan, so nothing here names them.
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

  # Track reserve by layer. M2 and M3 lose most to pin access on the dense
  # cell rows, so they keep more in reserve than the wide upper layers.
  set layer_reserve {
    M2  0.45
    M3  0.30
    M4  0.20
    M5  0.20
    M6  0.15
    M7  0.15
  }
  foreach {layer reserve} $layer_reserve {
    set_global_routing_layer_adjustment $layer $reserve
  }
  set_macro_extension 2

  pin_access
  global_route \
    -congestion_iterations 100 \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

  estimate_parasitics -global_routing
  report_stage_slack grt

  # Repair on routed wire estimates, each class of hold endpoint to the
  # design margin plus what that class lost from here to extraction on
  # release 1.0's layout (see cts.tcl). Setup came out close to these
  # estimates. Ports take 9 ps more: with both corners loaded, their budgets
  # refer to a register near the mean arrival at SS and FF together, and FF
  # hold on a port path reads that much above sign-off, which times FF alone.
  set setup_margin 30
  set hold_margins {scan 14 data 15 port 41}

  # Slews are repaired 15% inside the limit, since extraction read an INVx1
  # on 24 fF of wire at 326 ps where this estimate had it under 320 (run 27)
  repair_design -slew_margin 15
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup \
    -setup_margin $setup_margin \
    -repair_tns 100 \
    -max_buffer_percent 30 \
    -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

  estimate_parasitics -global_routing
  repair_hold_at_loads $hold_margins $setup_margin -global_routing

  estimate_parasitics -global_routing
  check_placement -verbose
  report_clock_tree grt
  report_stage_slack grt_repaired
  report_flavours grt
  report_hold_buffers grt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/grt_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/grt_hold.rpt
  report_wire_length -global_route -summary
  report_design_area

  write_guides $report_dir/route.guide
  write_db $work_dir/5_1_grt.odb
  exit
}

# =============================================================================
# Detailed routing
# =============================================================================
read_db $work_dir/5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 910 "the database holds no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -output_maze $report_dir/route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

# ASAP7 has no antenna rules, so this normally finds nothing. A find still
# gets diodes and another pass of the router.
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/antenna.rpt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr antenna_rounds
}

if {![design_is_routed -verbose]} {
  utl::error FLW 911 "nets are left unrouted"
}
report_wire_length -detailed_route -summary
write_db $work_dir/5_2_route.odb
