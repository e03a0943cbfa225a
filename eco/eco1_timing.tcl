# -----------------------------------------------------------------------------
# eco1_timing.tcl    ECO layout timing at one corner, both modes
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   $::env(ECO_DIR)
set corner     $::env(CORNER)
set report_dir $work_dir/reports

read_db $work_dir/7_eco.odb
set corner_names [list $corner]
source flow/backend_common.tcl
source_constraints 1
foreach scene $scene_names {
  read_spef -corner $scene $work_dir/7_eco_timing.spef
}

# Design margins of the specification and release 1.1's sign-off slack; the
# ECO may lose at most 1 ps against the latter
set design_margin   [dict create SS 20.0 FF 10.0]
set release_slack   [dict create SS 38.3 FF 11.3]
set path_delay      [dict create SS max FF min]
set kind            [dict create SS setup FF hold]

set failed 0
foreach scene $scene_names {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] [dict get $path_delay $corner]]]
  set aim [expr {[dict get $release_slack $corner] - 1.0}]
  set verdict PASS
  if {$slack < [dict get $design_margin $corner]} {
    set verdict FAIL
    set failed 1
  } elseif {$slack < $aim} {
    set verdict "UNDER AIM"
  }
  puts [format "ECO1 TIMING %-8s %s %.1f ps (design margin %.1f, aim %.1f) %s" \
    $scene [dict get $kind $corner] $slack [dict get $design_margin $corner] $aim $verdict]
}
report_stage_slack eco1_$corner
report_checks -path_delay [dict get $path_delay $corner] -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco1_[dict get $kind $corner]_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco1_electrical_$corner.rpt
if {$failed} {
  utl::error FLW 957 "ECO1: slack under the design margin at $corner"
}
