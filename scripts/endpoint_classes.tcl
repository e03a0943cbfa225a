# -----------------------------------------------------------------------------
# endpoint_classes.tcl    setup endpoints by path class at SS
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

# =============================================================================
# Inputs
# =============================================================================
# CHECKED is a database, TREE is 1 once the clock tree is built, and SPEF is
# an extracted file or empty, in which case the database's global routes or
# else its placement give the estimate. MARGIN is the design margin in ps.
foreach name {CHECKED TREE SPEF OUT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 970 "$name is not set"
  }
}
set checked $::env(CHECKED)
set spef    $::env(SPEF)
set out     $::env(OUT)
set margin  [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 20.0}]
if {![file readable $checked]} {
  utl::error FLW 971 "cannot read database '$checked'"
}
if {$spef ne "" && ![file readable $spef]} {
  utl::error FLW 972 "cannot read parasitics '$spef'"
}
file mkdir [file dirname $out]
set work_dir [file dirname [file normalize $out]]

# =============================================================================
# Scenes and parasitics
# =============================================================================
# SS alone is loaded, as sign-off times one corner a session, so that the
# port budgets refer to the mean clock arrival at SS.
read_db $checked
set corner_names {SS}
set mode_files   {func constraints/func.sdc}
source flow/backend_common.tcl
source_constraints $::env(TREE)
if {$spef ne ""} {
  foreach scene $scene_names {
    read_spef -corner $scene $spef
  }
  set parasitics "extracted ($spef)"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set scene func_SS

# =============================================================================
# Classes
# =============================================================================
# A path's class comes from its start and end, in this order: a port at
# either end, the sequencer's registered stall and swap enables, an SRAM
# output, the conflict detector, the scatter crossbar, and the rest.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

proc path_class {start end} {
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return ports
  }
  set start_cell [get_full_name [$start instance]]
  set start_master [get_name [[$start instance] cell]]
  if {[regexp {u_sequencer\..*(stall|swap|clear_col|load_col)[a-z_]*_q} $start_cell]} {
    return enables
  }
  if {$start_master in $::macro_masters} {
    return sram_to_lane
  }
  if {[string match u_conflict.* $start_cell]} {
    return conflict_to_gather
  }
  if {[string match u_scatter.* $start_cell]} {
    return scatter_to_bank
  }
  return other
}

set classes {conflict_to_gather scatter_to_bank sram_to_lane enables ports other}
foreach class $classes {
  set failing($class) 0
  set marginal($class) 0
  set worst($class) ""
}

# =============================================================================
# Endpoints
# =============================================================================
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -scenes [list $scene]]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set class [path_class $start $end]
  incr marginal($class)
  if {$slack < 0.0} {
    incr failing($class)
  }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack [get_full_name $start] [get_full_name $end]]
  }
}

set report [open $out w]
puts $report [format "Setup endpoints by class, scene %s, clk period %s ps" $scene $::env(CLK_PERIOD_PS)]
puts $report [format "%-12s %s" database $checked]
puts $report [format "%-12s %s" parasitics $parasitics]
puts $report [format "%-12s %.1f ps" "worst slack" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]]
puts $report ""
puts $report [format "%-20s %8s %10s %10s  %s" class "< 0 ps" "< $margin ps" "worst ps" "worst path"]
set total_failing 0
set total_marginal 0
foreach class $classes {
  set slack ""
  set text ""
  if {$worst($class) ne ""} {
    lassign $worst($class) slack from to
    set slack [format %.1f $slack]
    set text "$from -> $to"
  }
  puts $report [format "%-20s %8d %10d %10s  %s" $class $failing($class) $marginal($class) $slack $text]
  incr total_failing $failing($class)
  incr total_marginal $marginal($class)
}
puts $report [format "%-20s %8d %10d" total $total_failing $total_marginal]
close $report

# Worst path of each class in full
foreach class $classes {
  if {$worst($class) eq ""} continue
  lassign $worst($class) slack from to
  set from_pin [get_pins -quiet $from]
  if {![llength $from_pin]} {
    set from_pin [get_ports $from]
  }
  set to_pin [get_pins -quiet $to]
  if {![llength $to_pin]} {
    set to_pin [get_ports $to]
  }
  set file [open $out a]
  puts $file "\n=== $class"
  close $file
  report_checks -path_delay max -from $from_pin -to $to_pin -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -scenes [list $scene] >> $out
}

puts "ENDPOINTS $total_failing failing, $total_marginal under $margin ps"
puts "wrote $out"
