# -----------------------------------------------------------------------------
# worst_paths.tcl    worst setup or hold paths of one scene
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

# =============================================================================
# Inputs
# =============================================================================
foreach name {CHECKED SPEF CORNER MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set"
  }
}
set checked $::env(CHECKED)
set spef    $::env(SPEF)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set out     $::env(OUT)
if {$corner ni {SS FF}} {
  utl::error FLW 961 "CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
  utl::error FLW 962 "MODE is $mode, not func or shift"
}
foreach file [list $checked $spef] {
  if {![file readable $file]} {
    utl::error FLW 963 "cannot read $file"
  }
}
file mkdir [file dirname $out]
set work_dir [file dirname [file normalize $out]]

# =============================================================================
# Corner, mode and parasitics
# =============================================================================
# One corner and one mode a session, so that no other scene's delays or case
# analysis reach the report.
read_db $checked
set corner_names [list $corner]
set mode_files   [list $mode constraints/$mode.sdc]
source flow/backend_common.tcl
foreach scene $scene_names {
  read_spef -corner $scene $spef
}
source_constraints 1
set scene [lindex $scene_names 0]

# =============================================================================
# Report
# =============================================================================
# Setup is checked at the slow corner and hold at the fast one.
set delay_type [dict get {SS max FF min} $corner]
set check      [dict get {max setup min hold} $delay_type]
set worst      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $delay_type]]

set report [open $out w]
puts $report [format "Worst %s paths, scene %s" $check $scene]
puts $report [format "%-12s %s" database $checked]
puts $report [format "%-12s %s" parasitics $spef]
puts $report [format "%-12s %s" constraints constraints/$mode.sdc]
puts $report [format "%-12s %.1f ps" "worst slack" $worst]
puts $report ""
close $report

report_checks -path_delay $delay_type -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 -scenes [list $scene] >> $out

puts [format "WORST %s %s %s %.1f ps" $check $mode $corner $worst]
puts "wrote $out"
