# -----------------------------------------------------------------------------
# cts.tcl    clock trees, SRAM clock taps and post-tree repair
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set report_dir $work_dir/reports
file mkdir $report_dir

read_db $work_dir/3_place.odb
source flow/backend_common.tcl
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
report_clock_tree cts
report_stage_slack cts
write_db $work_dir/4_1_tree.odb

# =============================================================================
# Post-tree repair
# =============================================================================
# Both corners are loaded, so setup is repaired at SS and hold at FF. The
# setup margin covers what global routing and extraction took from run 8's
# slack. Hold buffers keep clear of paths within that margin.
set setup_margin 30
set hold_margin  15

repair_design
repair_timing -setup \
  -setup_margin $setup_margin \
  -repair_tns 100 \
  -max_buffer_percent 30 \
  -verbose
detailed_placement
estimate_parasitics -placement
repair_hold_at_loads $hold_margin $setup_margin -placement
check_placement -verbose

report_clock_tree cts_repaired
report_stage_slack cts_repaired
report_flavours cts
report_hold_buffers cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_design_area

write_db $work_dir/4_cts.odb
