# -----------------------------------------------------------------------------
# cts.tcl    clock trees, SRAM clock taps and scan restitch
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set report_dir $work_dir/reports
file mkdir $report_dir

read_db $work_dir/3_place.odb
source flow/backend_common.tcl
source flow/scan_nets.tcl
source_constraints 0
estimate_parasitics -placement
report_stage_slack place

# =============================================================================
# Scan controls
# =============================================================================
# Both modes hold the scan enable and test mode by case analysis, and repair
# leaves a constant net alone, so these reach their thousands of pins from one
# port buffer. They get their electrical repair here with the case analysis
# lifted, and the constraints are then read again.
foreach {mode sdc_file} $mode_files {
  sta::set_cmd_scene [sta::find_scene ${mode}_[lindex $corner_names 0]]
  unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
}
repair_design
source_constraints 0
estimate_parasitics -placement

# =============================================================================
# Clock entry
# =============================================================================
# Placement repair may treat the clocks as plain nets and buffer them. Such
# buffers come out, so that the tree builder sees every sink. Each clock
# enters through one strong buffer on its pin at the south edge, which drives
# the trunk to the tree's root: the port buffer of placement where there is
# one, or a new one. Its master is one that the tree builder does not use, or
# the builder would take the net for one that it had already built.
set entry_buffer BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]

# Buffers below a clock net, and below its clock gates if asked
proc clock_buffers_below {net through_gates} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend found $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

foreach port [list $core_clock_port $ring_clock_port] {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set entry {}
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set entry [[lindex $loads 0] getInst]
  } else {
    set inserted [insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $entry_buffer \
      -buffer_name ${port}_entry -location [list [ord::dbu_to_microns $pin_x] $row_height]]
    set entry [sta::sta_to_db_inst $inserted]
  }

  set repair_buffers {}
  foreach inst [clock_buffers_below [[$entry findITerm Y] getNet] 1] {
    lappend repair_buffers [$inst getName]
  }
  if {[llength $repair_buffers]} {
    remove_buffers {*}$repair_buffers
  }

  $entry swapMaster [[ord::get_db] findMaster $entry_buffer]
  $entry setLocation $pin_x [ord::microns_to_dbu $row_height]
  $entry setPlacementStatus PLACED
  puts "CTS: $port enters through [$entry getName], [llength $repair_buffers] placement buffers removed"
}
detailed_placement

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================
# The builder would give the macros a tree of their own, balanced to the
# registers. Their pins are hung on the register tree afterwards instead, at a
# point early enough to cover the macros' hold time.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "CTS: [llength $sram_clocks] SRAM clock pins taken off the tree"

# =============================================================================
# Clock gates at their registers
# =============================================================================
# Each gate sits at the centre of what it drives, so that every gated branch
# is as shallow as the ungated one. A gate of up to 24 registers drives them
# itself, on ICGx4: on ICGx2, eleven registers saw up to 108 ps of clock slew
# at SS and 73 ps at TT, over the 60 ps limit of sign-off. A larger gate is
# cloned, one copy for each cluster of about 16 registers, each copy on the
# gate's own enable and test enable and placed among its registers. The
# builder then sees every copy as a sink and balances it with the others.
# In run 13 such a gate drove leaf buffers over one long net instead: the
# leaves of the intake's pending gate spread by 35 ps on that net alone, and
# its port registers ended 63 ps before the mean. The builder leaves the
# gated nets alone: left to it, a gated branch got a tree of its own below
# the gate, and the other branches were then balanced to the deepest one with
# delay chains (eleven BUFx16f on the ungated registers of release 1.0).
set gate_direct_max  24
set gate_clone_size  16
set gate_masters {
  24 ICGx4_ASAP7_75t_L
  40 ICGx8DC_ASAP7_75t_L
}

# Plain k-means on the sink locations, seeded in order of x
proc cluster_sinks {points count} {
  set sorted [lsort -integer -index 1 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set seed [lindex $sorted [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    lappend centres [lrange $seed 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      lappend centres [centre_of $group]
    }
  }
  return [list $groups $centres]
}

proc centre_of {points} {
  if {![llength $points]} {
    return {0 0}
  }
  set total_x 0
  set total_y 0
  foreach point $points {
    incr total_x [lindex $point 1]
    incr total_y [lindex $point 2]
  }
  return [list [expr {$total_x / [llength $points]}] [expr {$total_y / [llength $points]}]]
}

# The scan enable net that reaches most of a cluster's registers. The scan
# controls were repaired above, before any copy existed, and both modes hold
# them by case analysis, so no later repair sees them. A copy hung on the
# gate's own scan enable net loaded that one repaired net with up to 15 far
# pins: in run 14 the pending gate's copies saw 356 ps of slew at SS on SE,
# against 320 ps. A copy takes its registers' own net instead, which the
# repair sized for pins in that place.
proc local_test_enable {group} {
  set counts [dict create]
  foreach point $group {
    set pin [[[lindex $point 0] getInst] findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr counts [[$pin getNet] getName]
  }
  set best ""
  set best_count 0
  dict for {name count} $counts {
    if {$count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  if {$best eq ""} {
    return ""
  }
  return [[ord::get_db_block] findNet $best]
}

proc gate_master {count} {
  foreach {limit master} $::gate_masters {
    if {$count <= $limit} {
      return [[ord::get_db] findMaster $master]
    }
  }
  utl::error FLW 902 "no clock gate master for $count registers"
}

set db [ord::get_db]
set built_nets {}
set clone_count 0
set cloned_gates 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  if {![llength $points]} continue
  lappend built_nets $gated_net

  if {[llength $points] <= $gate_direct_max} {
    $inst setLocation {*}[centre_of $points]
    $inst swapMaster [gate_master [llength $points]]
    continue
  }

  # The first cluster stays on the gate itself, the others get copies. The
  # clusters are not even, so one more is taken while any is over the
  # largest gate's load.
  set count [expr {([llength $points] + $gate_clone_size - 1) / $gate_clone_size}]
  set largest [lindex $gate_masters end-1]
  while 1 {
    lassign [cluster_sinks $points $count] groups centres
    if {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] <= $largest} break
    incr count
  }
  set inputs {}
  foreach pin {CLK ENA SE} {
    set input [[$inst findITerm $pin] getNet]
    if {$input eq "NULL"} {
      utl::error FLW 903 "[$inst getName]/$pin is not connected"
    }
    lappend inputs $pin $input
  }
  set copy 0
  foreach group $groups centre $centres {
    if {![llength $group]} continue
    if {$copy == 0} {
      set gate $inst
      set net $gated_net
      foreach point $points {
        [lindex $point 0] disconnect
      }
    } else {
      set gate [odb::dbInst_create $block [gate_master [llength $group]] [$inst getName]_clone$copy]
      set net [odb::dbNet_create $block [$gated_net getName]_clone$copy]
      $net setSigType CLOCK
      foreach {pin input} $inputs {
        [$gate findITerm $pin] connect $input
      }
      [$gate findITerm GCLK] connect $net
      set test_net [local_test_enable $group]
      if {$test_net ne ""} {
        [$gate findITerm SE] disconnect
        [$gate findITerm SE] connect $test_net
      }
      lappend built_nets $net
      incr clone_count
    }
    foreach point $group {
      [lindex $point 0] connect $net
    }
    $gate swapMaster [gate_master [llength $group]]
    $gate setLocation {*}$centre
    $gate setPlacementStatus PLACED
    incr copy
  }
  incr cloned_gates
}
global_connect
detailed_placement
foreach net $built_nets {
  cts::set_skip_clock_nets $net
}
puts "CTS: [llength $built_nets] gated nets built at their gates, $cloned_gates gates cloned into $clone_count more copies"

# =============================================================================
# Trees
# =============================================================================
# LVT buffers, with the root strong enough for the trunk from the south edge
# to the middle of the die. Leaf clusters stay small so that each leaf net
# spans a few rows of the bank array or one lane channel.
set root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers   {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_cluster   20
set leaf_diameter  25

repair_clock_inverters
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $leaf_cluster \
  -sink_clustering_max_diameter $leaf_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets
report_cts -out_file $report_dir/cts.rpt

set_placement_padding -global -left 0 -right 0
detailed_placement
source_constraints 1
estimate_parasitics -placement

# =============================================================================
# Gate sizes by clock slew
# =============================================================================
# A gate whose registers lie spread out sees a long net. Each gate whose
# registers see more than the limit of clock slew at SS on the placement
# estimate is sized up one step, for up to three rounds. In trials on this
# floorplan 60.8 ps at SS on the estimate became 47.2 ps at TT on the
# routed block, against sign-off's 60 ps at TT. A limit of 45 ps narrowed
# the spread at the tree stage from 43.8 to 40.3 ps in run 25, but gave 49.9
# ps in run 27, with 0.22 mW more clock power at 1.0 GHz than run 22, so the
# limit stays at 60 ps.
set gate_slew_limit 60.0
set gate_slew_scene func_SS
set gate_ladder {
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}

proc gated_slew_ps {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

sta::set_cmd_scene [sta::find_scene $gate_slew_scene]
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  set worst_slew 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    set slew [gated_slew_ps $inst]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew <= $gate_slew_limit} continue
    set step [lsearch -exact $gate_ladder $master]
    if {$step < 0 || $step == [llength $gate_ladder] - 1} continue
    $inst swapMaster [$db findMaster [lindex $gate_ladder [expr {$step + 1}]]]
    incr resized
  }
  puts [format "CTS: gate sizing round %d, worst clock slew %.1f ps at %s, %d gates sized up" \
    $round $worst_slew $gate_slew_scene $resized]
  if {!$resized} break
  detailed_placement
  estimate_parasitics -placement
}

# =============================================================================
# Branch balance
# =============================================================================
# The builder sees the gates as its sinks and cannot see the registers below
# them, so it balances the gates' clock pins rather than their registers, and
# it delays its tree of ungated registers to meet the gates' clock pins. The
# target is the mean arrival at SS of the registers of the gates, which all
# drive their registers directly. Each head (a gate of more registers than a
# gate drives directly, of which cloning leaves none, and each root of the
# builder's trees of ungated registers) whose registers arrive more than the
# tolerance off the target is fed again through a tap buffer beside it, from
# the tree net whose arrival puts its registers closest to the target. Later
# passes move the tap's input, since each tap loads the net it hangs on and
# shifts everything below that net. Nets further away cost 1.2 ps a micron,
# because a long tap wire comes out later than its estimate (at 0.3 ps a
# micron the registers spread by 106 ps at SS against 95 ps). Moving the
# small gates and the ungated leaves as well spread them by 166 ps.
set balance_tolerance 8.0
set balance_cost_um   1.2
set balance_scene     func_SS
set balance_buffer    BUFx12f_ASAP7_75t_L
set balance_delay     22.0
set balance_passes    3

proc clock_arrival_ps {pin_name scene} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_scene edge
    if {$key_scene eq $scene && $edge eq "rise"} {
      set found [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# Registers below a net, through buffers but not through gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc mean_arrival_ps {registers scene} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival_ps $register/CLK $scene]}]
  }
  return [expr {$total / [llength $registers]}]
}

set core_entry [[[$block findBTerm $core_clock_port] getNet] getITerms]
set core_root_net [[[[lindex $core_entry 0] getInst] findITerm Y] getNet]
set balance_master [$db findMaster $balance_buffer]
set balance_index 0

# Heads: the large gates, and the root of the builder's tree of ungated
# registers, which it delays to meet the gates' clock pins
proc balance_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $registers] <= $::gate_direct_max} continue
      lappend heads [list $inst [$inst findITerm CLK] $registers]
    } elseif {[string match clkbuf_regs_* [$inst getName]] && [clock_port [$inst findITerm A]] eq $::core_clock_port} {
      lappend heads [list $inst [$inst findITerm A] [registers_below [[$inst findITerm Y] getNet]]]
    }
  }
  return $heads
}

proc small_gate_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {![llength $registers] || [llength $registers] > $::gate_direct_max} continue
    set total [expr {$total + [mean_arrival_ps $registers $::balance_scene] * [llength $registers]}]
    incr count [llength $registers]
  }
  return [expr {$total / $count}]
}

for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set target [small_gate_mean]
  set sources {}
  foreach driver [clock_buffers_below $core_root_net 0] {
    if {[regexp {^(sram_clock_tap_|balance_tap_)} [$driver getName]]} continue
    set arrival [clock_arrival_ps [$driver getName]/Y $balance_scene]
    if {$arrival ne ""} {
      lappend sources [list $driver $arrival]
    }
  }

  set heads [balance_heads]
  set moved 0
  foreach head $heads {
    lassign $head inst head_pin registers
    set mean [mean_arrival_ps $registers $balance_scene]
    if {abs($mean - $target) <= $balance_tolerance} continue

    # A head already behind its tap moves the tap's input
    set tap ""
    foreach iterm [[$head_pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match balance_tap_* [[$iterm getInst] getName]]} {
        set tap [$iterm getInst]
      }
    }
    if {$tap ne ""} {
      set tap_arrival [clock_arrival_ps [$tap getName]/A $balance_scene]
      set wanted [expr {$tap_arrival - ($mean - $target)}]
      set delay 0.0
    } else {
      set wanted [expr {[clock_arrival_ps [$inst getName]/[[$head_pin getMTerm] getName] $balance_scene] - ($mean - $target)}]
      set delay $balance_delay
    }

    lassign [$inst getLocation] x y
    set best {}
    set best_cost 1e30
    foreach source $sources {
      lassign $source driver arrival
      if {$driver eq $inst} continue
      lassign [$driver getLocation] dx dy
      set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      set cost [expr {abs($arrival + $delay - $wanted) + $balance_cost_um * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $driver
      }
    }
    if {$best eq ""} continue
    set source_net [[$best findITerm Y] getNet]
    if {$tap ne ""} {
      set tap_input [$tap findITerm A]
      if {[$tap_input getNet] eq $source_net} continue
      $tap_input disconnect
      $tap_input connect $source_net
    } else {
      set tap_name balance_tap_$balance_index
      set buffer [odb::dbInst_create $block $balance_master $tap_name]
      set tap_net [odb::dbNet_create $block ${tap_name}_net]
      incr balance_index
      $tap_net setSigType CLOCK
      $head_pin disconnect
      [$buffer findITerm A] connect $source_net
      [$buffer findITerm Y] connect $tap_net
      $head_pin connect $tap_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr moved
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "CTS: balance pass %d, target %.1f ps at %s, %d of %d heads fed again, %d taps" \
    $pass $target $balance_scene $moved [llength $heads] $balance_index]
}
report_clock_tree balanced

# =============================================================================
# Stray registers
# =============================================================================
# The builder hangs a register that lies apart from the others on a net
# higher up its tree. On release 1.0's placement the core reset's first
# synchroniser stage, a port register, came out alone on a level-4 net,
# 46 ps before the mean at SS on the global-route estimate, against
# sign-off's 50 ps for port registers. An ungated register more than the
# limit off the target moves to the leaf net of ungated registers whose
# arrival, plus 1.2 ps a micron to its driver, lies closest to the target.
# The buffer left without a load comes out with the restitch below.
set stray_limit     30.0
set stray_leaf_min  4
set target [small_gate_mean]
set ungated [registers_below $core_root_net]
set leaf_registers [dict create]
foreach register $ungated {
  set net [[[$block findInst $register] findITerm CLK] getNet]
  dict lappend leaf_registers [$net getName] $register
}
set leaves {}
dict for {name registers} $leaf_registers {
  if {[llength $registers] < $stray_leaf_min} continue
  set net [$block findNet $name]
  lappend leaves [list $net [mean_arrival_ps $registers $balance_scene] [[[$net getFirstOutput] getInst] getLocation]]
}
set strays 0
foreach register $ungated {
  set arrival [clock_arrival_ps $register/CLK $balance_scene]
  set off [expr {abs($arrival - $target)}]
  if {$off <= $stray_limit} continue
  set inst [$block findInst $register]
  lassign [$inst getLocation] x y
  set best {}
  set best_cost $off
  foreach leaf $leaves {
    lassign $leaf net mean place
    lassign $place dx dy
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    set cost [expr {abs($mean - $target) + $balance_cost_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $leaf
    }
  }
  if {![llength $best]} {
    puts [format "CTS: stray register %s at %.1f ps, target %.1f ps, no nearer leaf" $register $arrival $target]
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  incr strays
  puts [format "CTS: stray register %s at %.1f ps moved from %s to %s (%.1f ps), target %.1f ps" \
    $register $arrival $old_net [[lindex $best 0] getName] [lindex $best 1] $target]
}
puts "CTS: $strays stray registers moved"
estimate_parasitics -placement

# =============================================================================
# SRAM clock taps
# =============================================================================
# Each macro gets its own buffer beside its clock pin, fed from the tree net
# whose arrival at FF, plus the buffer, lands closest to the register mean
# less the early offset. Nets further away cost a little per micron, so that
# a tap is near and a long wire does not eat the gain.
set tap_buffer       BUFx6f_ASAP7_75t_L
set tap_buffer_delay 12.0
set tap_early        35.0
set tap_cost_per_um  0.5
set tap_scene        func_FF


proc register_mean_ps {clock_name scene} {
  set total 0.0
  set count 0
  dict for {pin scenes} [dict get [::clock_arrival::latencies] $clock_name] {
    if {[dict exists $scenes $scene]} {
      set total [expr {$total + [dict get $scenes $scene]}]
      incr count
    }
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

set register_mean [register_mean_ps $core_clock_port $tap_scene]
set tap_target    [expr {$register_mean - $tap_early - $tap_buffer_delay}]
puts [format "CTS: register mean %.1f ps at %s, tap target %.1f ps" $register_mean $tap_scene $tap_target]

set tap_master [[ord::get_db] findMaster $tap_buffer]
set tap_index 0
foreach entry $sram_clocks {
  lassign $entry sram source_net
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best {}
  set best_cost 1e30
  # Only nets of the pin's own source, so that no tap lies behind a gate
  foreach driver [clock_buffers_below $source_net 0] {
    if {[string match sram_clock_tap_* [$driver getName]]} continue
    set net [[$driver findITerm Y] getNet]
    set arrival [clock_arrival_ps [$driver getName]/Y $tap_scene]
    if {$arrival eq ""} continue
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival - $tap_target) + $tap_cost_per_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  if {![llength $best]} {
    utl::error FLW 901 "no buffered tree net below [$source_net getName] for [$sram getName]"
  }
  lassign $best tap_net tap_arrival tap_distance

  set name sram_clock_tap_$tap_index
  incr tap_index
  set buffer [odb::dbInst_create $block $tap_master $name]
  set tap_output [odb::dbNet_create $block ${name}_net]
  $tap_output setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $tap_output
  $clock_pin connect $tap_output
  set macro_box [$sram getBBox]
  set gap [ord::microns_to_dbu $macro_halo]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set tap_x [expr {[$macro_box xMin] - $gap - [$tap_master getWidth]}]
  } else {
    set tap_x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $tap_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s clock from %s (%.1f ps at %s, %.1f um away) through %s" \
    [$sram getName] [$tap_net getName] $tap_arrival $tap_scene $tap_distance $name]
}
global_connect
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Scan chains by clock branch
# =============================================================================
source flow/restitch.tcl
detailed_placement
estimate_parasitics -placement
report_clock_tree cts
report_stage_slack cts
write_db $work_dir/4_1_tree.odb
