# -----------------------------------------------------------------------------
# backend_common.tcl    corners, constraints and reports of back-end stages
# -----------------------------------------------------------------------------

# =============================================================================
# Corners and modes
# =============================================================================
# Every back-end session times both modes at SS and FF together, so that one
# repair sees setup, hold and the shift paths at once. The macro has a typical
# view only, and the constraints derate it. The RVT buffer library is read for
# the port driver alone. A session that writes one corner's views narrows
# corner_names and mode_files first.
if {![info exists corner_names]} {
  set corner_names {SS FF}
}
if {![info exists mode_files]} {
  set mode_files {func constraints/func.sdc shift constraints/shift.sdc}
}

# LVT is the working flavour. SLVT and RVT join where the database holds
# their cells, as after the ECO, which swaps flavours in place.
set flavours {LVT}
foreach {flavour suffix} {SLVT SL RVT R} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] ne "NULL"} {
    lappend flavours $flavour
  }
}

# The first library read sets the units, so the ps and fF cell libraries come
# ahead of the SRAM view, which is in ns and pF. Scenes are defined before any
# parasitics are set, since the estimator sizes its tables by scene.
#
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, since the condition on its falling-only arc disables the default arc.
# The sequential libraries are read from run-time copies without that
# condition, so that shift mode times the gated registers as sign-off does.
proc gate_view {lib} {
  if {![string match *_SEQ_* $lib]} {
    return $lib
  }
  set copy $::work_dir/liberty/[file tail $lib]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

suppress_message STA 1212
suppress_message ORD 2056
set read_libs {}
foreach corner $corner_names {
  set corner_libs($corner) {}
  foreach flavour $flavours {
    foreach lib $slow_libs {
      set lib [string map [list _LVT_ _${flavour}_] $lib]
      lappend corner_libs($corner) [gate_view [string map [list _SS_ _${corner}_] $lib]]
    }
  }
  set corner_driver [string map [list _SS_ _${corner}_] $driver_lib]
  if {$corner_driver ni $corner_libs($corner)} {
    lappend corner_libs($corner) $corner_driver
  }
  lappend corner_libs($corner) $macro_lib
  foreach lib $corner_libs($corner) {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}
set_dont_use $dont_use_cells

# The kit's hold buffers HB1xp67 to HB4xp67 fall under the pattern that keeps
# weak cells out of synthesis. Hold repair may use them: one gives the delay
# of two or three BUFx2 on a short scan or register path, for less area.
unset_dont_use [get_lib_cells $hold_buffer_cells]
unset_dont_use [get_lib_cells [lmap cell $scan_flop_sizes {string cat */ $cell}]]

set scene_names {}
foreach {mode sdc_file} $mode_files {
  set_mode $mode
}
foreach {mode sdc_file} $mode_files {
  foreach corner $corner_names {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    lappend scene_names ${mode}_$corner
  }
}

# =============================================================================
# Wire parasitics before extraction
# =============================================================================
# Clock nets are estimated on M5, where the tree is meant to run, in place of
# the platform's mean of 51 ohm/um over all layers.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
set_wire_rc -clock -layer M5

# =============================================================================
# Constraints
# =============================================================================
# Each mode's constraints are read into a mode of their own, and each pair of
# mode and corner is a scene. The constraints are read again once the tree is
# built, so that the port budgets follow its mean arrival. Once scenes exist,
# set_mode no longer moves the command mode, so a scene of the mode is made
# the command scene instead.
#
# The arrival helper refuses a second input delay with a reference pin on one
# port, since replacing one crashes OpenSTA. Its record is kept for each mode,
# because the modes hold separate delays and one does not replace another.
set referenced_by_mode {}

proc source_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  foreach {mode sdc_file} $::mode_files {
    sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $::corner_names 0]]
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced [expr {[dict exists $::referenced_by_mode $mode] ? [dict get $::referenced_by_mode $mode] : {}}]
    }
    uplevel #0 [list source $sdc_file]
    dict set ::referenced_by_mode $mode $::clock_arrival::referenced
  }
}

# =============================================================================
# Reports
# =============================================================================
# One line of slack a scene, in the form the run table takes
proc report_stage_slack {stage} {
  foreach name $::scene_names {
    set scene     [sta::find_scene $name]
    set setup_wns [sta::worst_slack_scene $scene max]
    set hold_wns  [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns  [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "SLACK %-12s %-8s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f ps" \
      $stage $name \
      [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
  }
}

# Clock latency at every register and macro clock pin, by clock and corner.
# Skew here is the spread of arrivals, which is what port budgets and hold
# between neighbours see, rather than the worst related pair.
proc report_clock_tree {stage} {
  sta::worst_slack_cmd max
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set kind [expr {[get_name $cell] in $macro_masters ? "macro" : "register"}]
    set vertex [lindex [$pin vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock scene edge
      if {$edge ne "rise"} continue
      dict lappend arrivals [list $clock $scene $kind] [list $seconds [get_full_name $pin]]
    }
  }
  set worst_slew 0.0
  set worst_pin {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "CLOCK %-12s slowest clock pin slew %.1f ps at %s" $stage $worst_slew $worst_pin]
  dict for {key values} $arrivals {
    lassign $key clock scene kind
    set times [lsort -real -index 0 $values]
    set low   [lindex $times 0]
    set high  [lindex $times end]
    set total 0.0
    foreach item $times {
      set total [expr {$total + [lindex $item 0]}]
    }
    set mean [expr {$total / [llength $times]}]
    puts [format "CLOCK %-12s %-9s %-8s %-8s pins %5d latency min %6.1f mean %6.1f max %6.1f spread %6.1f ps" \
      $stage $clock $scene $kind [llength $times] \
      [sta::time_sta_ui [lindex $low 0]] [sta::time_sta_ui $mean] \
      [sta::time_sta_ui [lindex $high 0]] \
      [sta::time_sta_ui [expr {[lindex $high 0] - [lindex $low 0]}]]]
    if {$kind eq "register"} {
      puts "      earliest [lindex $low 1]"
      puts "      latest   [lindex $high 1]"
    }
  }
}

# Cells by threshold flavour
proc report_flavours {stage} {
  set counts [dict create LVT 0 SLVT 0 RVT 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    switch -regexp -- [$master getName] {
      {_SL$} { dict incr counts SLVT }
      {_L$}  { dict incr counts LVT }
      {_R$}  { dict incr counts RVT }
    }
  }
  puts [format "CELLS %-10s total %6d LVT %6d SLVT %6d RVT %6d" $stage $total \
    [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT]]
}

# Hold buffers, and those on a path with less than 50 ps of setup slack
proc report_hold_buffers {stage} {
  set total 0
  set critical 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set output [get_pins -quiet [$inst getName]/Y]
    if {![llength $output]} continue
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 50.0} {
      incr critical
    }
  }
  puts [format "HOLDBUF %-10s buffers %5d on paths under 50 ps of setup slack %4d" $stage $total $critical]
}

# =============================================================================
# Hold repair
# =============================================================================
# Hold repair at the short path's own end. A buffer goes in front of one
# load pin only, so that a scan hop or a short path is delayed and the other
# loads of its driver are not. The resizer's own hold repair buffers a driver
# for all of its failing loads and judges setup by the best of them, which put
# hold buffers on the most critical setup paths. The pin that takes the
# buffer is the endpoint, or the nearest pin back along the short path that
# has the setup slack to spare. Delays are FF at about 1.5 fF for the choice,
# and a pessimistic SS cost for the setup check (ps).
set hold_delay_cells {
  HB1xp67_ASAP7_75t_L 13 40
  HB2xp67_ASAP7_75t_L 19 55
  HB3xp67_ASAP7_75t_L 26 70
  HB4xp67_ASAP7_75t_L 33 90
}

# The smallest delay cell that covers the need and whose setup cost the pin
# can spare, or the largest it can spare.
proc hold_delay_cell {need spare} {
  set fitting ""
  foreach {cell delay cost} $::hold_delay_cells {
    if {$cost > $spare} break
    set fitting $cell
    if {$delay >= $need} {
      return $cell
    }
  }
  return $fitting
}

# Margins are given by endpoint class, since the classes lose different
# amounts from one stage's estimate to extraction: paths from a port, scan
# inputs (SI pins) and every other data pin.
proc endpoint_class {path} {
  if {[[get_property $path startpoint] is_top_level_port]} {
    return port
  }
  return [expr {[string match */SI [get_full_name [get_property $path endpoint]]] ? "scan" : "data"}]
}

proc repair_hold_at_loads {hold_margins setup_margin parasitics} {
  set hold_margin [tcl::mathfunc::max {*}[dict values $hold_margins]]
  set added 0
  set missed {}
  for {set round 0} {$round < 8} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      set slack [get_property $path slack]
      set margin [dict get $hold_margins [endpoint_class $path]]
      if {$slack >= $margin} continue
      lappend ends [get_full_name $pin] [expr {$margin - $slack}]
    }
    if {![llength $ends]} break

    set loads {}
    set chosen_pins {}
    set missed {}
    foreach {end need} $ends {
      set pin [get_pins $end]
      set chosen ""
      for {set depth 0} {$depth < 8} {incr depth} {
        set setup [get_property $pin slack_max]
        set spare [expr {$setup eq "" || $setup eq "INF" ? 1e30 : $setup - $setup_margin}]
        set cell [hold_delay_cell $need $spare]
        if {$cell ne ""} {
          set chosen [get_full_name $pin]
          break
        }

        # One step back, through the input with the least hold slack
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        if {[regexp {^(SDF|DFF|ICG|DLL|fakeram)} [get_name [$inst cell]]]} break
        set pin {}
        set least 1e30
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
          set input_slack [get_property $input slack_min]
          if {$input_slack ne "" && $input_slack ne "INF" && $input_slack < $least} {
            set least $input_slack
            set pin $input
          }
        }
        if {$pin eq ""} break
      }
      if {$chosen eq ""} {
        lappend missed $end
      } elseif {![dict exists $chosen_pins $chosen]} {
        dict set chosen_pins $chosen 1
        dict lappend loads [list [get_full_name [get_nets -of_objects [get_pins $chosen]]] $cell] $chosen
      }
    }
    if {![dict size $loads]} break

    # On global routes, each insertion would route again at once. The routes
    # catch up once a round instead, on placement estimates meanwhile.
    if {$parasitics eq "-global_routing"} {
      global_route -start_incremental
      estimate_parasitics -placement
    }

    # Pins of one net that take the same delay share a buffer
    dict for {key names} $loads {
      set cell [lindex $key 1]
      set pins [get_pins $names]
      lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
      insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name hold_load -net_name hold_load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr added
    }
    detailed_placement
    if {$parasitics eq "-global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics $parasitics
    puts [format "HOLD: round %d, %d endpoints within their margins (%s), %d buffers, %d without setup to spare" \
      $round [expr {[llength $ends] / 2}] $hold_margins [dict size $loads] [llength $missed]]
  }
  puts "HOLD: $added buffers in front of single loads, [llength $missed] endpoints left: [lrange $missed 0 9]"
}
