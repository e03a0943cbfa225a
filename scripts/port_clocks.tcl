# -----------------------------------------------------------------------------
# port_clocks.tcl    clock insertion and skew at port registers
# -----------------------------------------------------------------------------

source flow/settings.tcl

# =============================================================================
# Inputs
# =============================================================================
foreach name {CHECKED SPEF VIEW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 940 "$name is not set"
  }
}
set checked $::env(CHECKED)
set spef    $::env(SPEF)
set view    $::env(VIEW)
if {$view ni {SS FF}} {
  utl::error FLW 941 "VIEW is $view, not SS or FF"
}
foreach file [list $checked $spef] {
  if {![file readable $file]} {
    utl::error FLW 942 "cannot read $file"
  }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set work_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]

# =============================================================================
# Corner, mode and parasitics
# =============================================================================
read_db $checked
set corner_names [list $view]
set mode_files   {func constraints/func.sdc}
source flow/backend_common.tcl
foreach scene $scene_names {
  read_spef -corner $scene $spef
}
source_constraints 1
set scene [lindex $scene_names 0]

# =============================================================================
# Port registers
# =============================================================================
# Only a flop's D and SI count as its data inputs. Fanout and fanin follow
# enabled arcs alone, so the mode's constants cut the test bypasses.
set register_inputs {D SI}
set macro_masters   [::clock_arrival::macros]

set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_name [[$pin instance] cell]] in $macro_masters} continue
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

proc ports_by_bus {ports} {
  set buses {}
  foreach port $ports {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
  }
  return $buses
}

# group {register {bus ...}}
set port_registers [dict create input {} output {}]

dict for {bus ports} [ports_by_bus [all_inputs -no_clocks]] {
  foreach pin [get_fanout -from $ports -flat -endpoints_only -trace_arcs enabled] {
    set register [get_full_name [$pin instance]]
    if {[get_name $pin] ni $register_inputs || ![dict exists $clock_pin_of $register]} continue
    dict update port_registers input registers {
      if {![dict exists $registers $register] || $bus ni [dict get $registers $register]} {
        dict lappend registers $register $bus
      }
    }
  }
}

dict for {bus ports} [ports_by_bus [all_outputs]] {
  foreach pin [get_fanin -to $ports -flat -startpoints_only -trace_arcs enabled] {
    if {[$pin is_top_level_port]} continue
    set register [get_full_name [$pin instance]]
    if {![dict exists $clock_pin_of $register]} continue
    dict update port_registers output registers {
      if {![dict exists $registers $register] || $bus ni [dict get $registers $register]} {
        dict lappend registers $register $bus
      }
    }
  }
}

# =============================================================================
# Clock arrivals
# =============================================================================
# Arrival is the mean of the early and late latency of the active edge, as
# the constraints' port budgets take it. The paths at a vertex exist only
# once timing has been updated.
sta::worst_slack_cmd max

# {clock {group/bus {{ps register} ...}}}
set arrivals {}
set missing  {}
dict for {group registers} $port_registers {
  dict for {register buses} $registers {
    set vertex [lindex [[dict get $clock_pin_of $register] vertices] 0]
    set edge   [::clock_arrival::active_edge $vertex]
    set found  0
    if {$edge ne ""} {
      dict for {clock scenes} [::clock_arrival::at_vertex $vertex $edge] {
        if {![dict exists $scenes $scene]} continue
        set item [list [sta::time_sta_ui [dict get $scenes $scene]] $register]
        foreach bus [concat $buses [list "(all)"]] {
          dict update arrivals $clock by_group {
            dict lappend by_group $group/$bus $item
          }
        }
        dict set arrivals $clock all/(all) $register $item
        set found 1
      }
    }
    if {!$found} {
      lappend missing $register
    }
  }
}
if {[llength $missing]} {
  utl::error FLW 943 "[llength $missing] port registers have no propagated clock arrival: [lrange $missing 0 4]"
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clocks $name
  foreach group {input output} {
    if {![dict exists $arrivals $name] || ![dict exists $arrivals $name $group/(all)]} {
      utl::error FLW 944 "found no $group-port register on $name in $scene"
    }
  }
  dict set arrivals $name all/(all) [dict values [dict get $arrivals $name all/(all)]]
}

# =============================================================================
# Report
# =============================================================================
puts "PORT CLOCKS $design_name $scene"
puts "  database  $checked"
puts "  spef      $spef"
puts ""
puts [format "%-10s %-8s %-16s %9s %9s %9s %9s %9s" clock group port registers "min ps" "mean ps" "max ps" "skew ps"]
foreach clock $clocks {
  set keys [lsort [dict keys [dict get $arrivals $clock]]]
  foreach group {input output all} {
    set buses [lsearch -all -inline -glob -not [lsearch -all -inline -glob $keys $group/*] */(all)]
    foreach key [concat $buses [list $group/(all)]] {
      set times [lsort -real -index 0 [dict get $arrivals $clock $key]]
      set low   [lindex $times 0 0]
      set high  [lindex $times end 0]
      set total 0.0
      foreach item $times {
        set total [expr {$total + [lindex $item 0]}]
      }
      puts [format "%-10s %-8s %-16s %9d %9.1f %9.1f %9.1f %9.1f" $clock $group [lindex [split $key /] 1] \
        [llength $times] $low [expr {$total / [llength $times]}] $high [expr {$high - $low}]]
    }
  }
}

# Earliest and latest of each clock
puts ""
foreach clock $clocks {
  set times [lsort -real -index 0 [dict get $arrivals $clock all/(all)]]
  puts [format "%-10s earliest %7.1f ps  %s" $clock {*}[lindex $times 0]]
  puts [format "%-10s latest   %7.1f ps  %s" $clock {*}[lindex $times end]]
}

# Every port register
puts ""
dict for {group registers} $port_registers {
  foreach register [lsort [dict keys $registers]] {
    dict for {clock by_group} $arrivals {
      set item [lsearch -inline -index 1 -exact [dict get $by_group $group/(all)] $register]
      if {$item ne ""} {
        puts [format "REGISTER %-10s %-7s %7.1f ps  %-55s %s" $clock $group [lindex $item 0] $register [dict get $registers $register]]
      }
    }
  }
}
