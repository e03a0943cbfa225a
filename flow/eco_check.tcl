# -----------------------------------------------------------------------------
# eco_check.tcl    ECO endpoints under a slack, one corner a session
# -----------------------------------------------------------------------------
# With SS and FF in one session, a port whose input delay is referenced to a
# clock pin takes the slow corner's latency at FF too, which hides hold
# misses. This session loads one corner, as sign-off does.
#
#   ECO_CHECK   hold_ends    FF hold within the ECO's hold margin, for a round
#               final_setup  SS setup under the design margin
#               final_hold   FF hold under the design margin

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set report_dir $work_dir/reports
set check      $::env(ECO_CHECK)

# Margins in ps. The design margins are those of the specification
# (section 11); the hold margin of a round is that of flow/eco.tcl.
switch $check {
  hold_ends   { set corner FF; set delay min; set limit 11.0 }
  final_setup { set corner SS; set delay max; set limit 20.0 }
  final_hold  { set corner FF; set delay min; set limit 10.0 }
  default     { error "ECO CHECK: unknown check $check" }
}

# Database
if {[file exists $work_dir/5_3_eco.odb]} {
  read_db $work_dir/5_3_eco.odb
} else {
  read_db $work_dir/5_2_route.odb
}
set corner_names [list $corner]
source flow/backend_common.tcl
source_constraints 1
foreach scene $scene_names {
  read_spef -corner $scene $work_dir/5_3_eco.spef
}

# Endpoints
set paths [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max $limit]
set report [open $report_dir/eco_check_$check.txt w]
puts $report "# $check at $corner: endpoints under $limit ps, both modes; slack endpoint"
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%.1f %s" $slack $endpoint]
  if {$check ne "hold_ends"} {
    puts [format "ECO CHECK: %s %.1f ps %s" $check $slack $endpoint]
  }
  incr count
}
close $report
puts "ECO CHECK: $count endpoints under $limit ps ($check at $corner)"
