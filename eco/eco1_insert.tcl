# -----------------------------------------------------------------------------
# eco1_insert.tcl    read-and-clear aliases patched into the released layout
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set start_odb $::env(ECO_START)
set work_dir  $::env(ECO_DIR)
set report_dir $work_dir/reports
file mkdir $report_dir

read_db $start_odb
source flow/backend_common.tcl
source_constraints 1

set block [ord::get_db_block]
set db    [ord::get_db]
set log   [open $report_dir/eco1_insert.txt w]

# =============================================================================
# Fillers out, start cells held
# =============================================================================
# The released rows are full of fillers, so every filler is taken out while
# the new cells are placed and routed, and put back afterwards wherever no
# new cell sits. The start cells are locked so that only new cells move.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
foreach record $fillers {
  odb::dbInst_destroy [$block findInst [lindex $record 0]]
}
puts "ECO1: [llength $fillers] fillers taken out"

set held_status {}
set file [open $report_dir/eco1_start_cells.txt w]
foreach inst [$block getInsts] {
  dict set held_status [$inst getName] [$inst getPlacementStatus]
  puts $file [$inst getName]
}
close $file

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer reserve} {M2 0.45 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $reserve
}
set_macro_extension 2
global_route -start_incremental

# =============================================================================
# Queries
# =============================================================================
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO1: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 951 "ECO1: no net $name"
  }
  return $net
}

# Registers keep their RTL names with the bus index escaped
proc register {name} {
  return [find_inst [string map {[ \\[ ] \\]} $name]_reg]
}

# Every register is a scan flop with an inverted output only
proc inverted {name} {
  set iterm [[register $name] findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 952 "ECO1: $name has no QN net"
  }
  return [$iterm getNet]
}

# =============================================================================
# Cell and net builders
# =============================================================================
set new_insts {}
set new_nets  {}
set touched_nets {}

proc touch {net} {
  set name [$net getName]
  if {$name ni $::touched_nets} {
    lappend ::touched_nets $name
  }
}

# A gate named after its output net; pins are given as pin and net pairs
proc gate {name master pins {output Y}} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 953 "ECO1: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell eco1_${name}_cell]
  set net [odb::dbNet_create $::block eco1_$name]
  [$inst findITerm $output] connect $net
  foreach {pin input} $pins {
    [$inst findITerm $pin] connect $input
    touch $input
  }
  lappend ::new_insts $inst
  lappend ::new_nets $net
  return $net
}

proc inv {name input} {
  return [gate $name INVx1_ASAP7_75t_L [list A $input]]
}

# Puts a gate between the register's D pin and its old driver, which joins
# the gate on pin A or A1
proc patch_d {reg name master pins} {
  set d_pin [[register $reg] findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  touch $old
  set first [expr {[string match AO* $master] ? "A1" : "A"}]
  set net [gate $name $master [concat [list $first $old] $pins]]
  $d_pin connect $net
  puts $::log "patch $reg D: [$old getName] -> [$net getName] ($master)"
  return $net
}

# =============================================================================
# Request decode
# =============================================================================
# The bridge's request registers, the core reset and the registered enable
# pulse. The clear is qualified by the reset and the pulse, which take
# precedence in the RTL and already zero the old next state.
set valid_n  [inverted u_ring_bridge.xfer_valid]
set cmd0_n   [inverted u_ring_bridge.xfer_cmd[0]]
set cmd1_n   [inverted u_ring_bridge.xfer_cmd[1]]
foreach bit {0 1 2 3 4 5 6 7} {
  set select_n($bit) [inverted u_ring_bridge.xfer_select[$bit]]
}
set rise_n     [inverted u_config.cfg_enable_rise]
set core_rst_n [find_net core_rst_n]

set valid [inv valid $valid_n]
set cmd0  [inv cmd0 $cmd0_n]
foreach bit {0 1 2 3 4} {
  set select($bit) [inv select$bit $select_n($bit)]
}

set is_read     [gate is_read AND2x2_ASAP7_75t_L [list A $cmd1_n B $cmd0]]
set serve_read  [gate serve_read AND2x2_ASAP7_75t_L [list A $is_read B $valid]]
set alias_page  [gate alias_page AND4x1_ASAP7_75t_L [list A $select_n(7) B $select_n(6) C $select_n(5) D $select(4)]]
set clear_ready [gate clear_ready AND2x2_ASAP7_75t_L [list A $core_rst_n B $rise_n]]
set clear_any   [gate clear_any AND3x1_ASAP7_75t_L [list A $serve_read B $alias_page C $clear_ready]]

# Low nibble of each alias, 3 to 8
set nibble(3) [gate nibble3 AND4x1_ASAP7_75t_L [list A $select_n(3) B $select_n(2) C $select(1) D $select(0)]]
set nibble(4) [gate nibble4 AND4x1_ASAP7_75t_L [list A $select_n(3) B $select(2) C $select_n(1) D $select_n(0)]]
set nibble(5) [gate nibble5 AND4x1_ASAP7_75t_L [list A $select_n(3) B $select(2) C $select_n(1) D $select(0)]]
set nibble(6) [gate nibble6 AND4x1_ASAP7_75t_L [list A $select_n(3) B $select(2) C $select(1) D $select_n(0)]]
set nibble(7) [gate nibble7 AND4x1_ASAP7_75t_L [list A $select_n(3) B $select(2) C $select(1) D $select(0)]]
set nibble(8) [gate nibble8 AND4x1_ASAP7_75t_L [list A $select(3) B $select_n(2) C $select_n(1) D $select_n(0)]]

# Each clear drives its register's bits inverted. ITERATION_CYCLES also
# takes the clear itself, for the length of an iteration ending in its cycle.
foreach {address register} {3 status 4 tag_errors 5 steps 6 conflict_cycles 7 iteration_cycles 8 backpressure_cycles} {
  set clear_n($register) [gate clear_${register}_n NAND2x2_ASAP7_75t_L [list A $clear_any B $nibble($address)]]
}
set clear(iteration_cycles) [gate clear_iteration_cycles AND2x2_ASAP7_75t_L [list A $clear_any B $nibble(7)]]

# =============================================================================
# Alias reads
# =============================================================================
# A read of 0x13 to 0x18 is a read of 0x03 to 0x08: select bit 4 is forced
# low for reads of the aliases on its decode loads. The scan input and the
# register's own hold path keep the flop's output.
set alias_mid   [gate alias_mid AND2x2_ASAP7_75t_L [list A $select_n(3) B $select(2)]]
set alias_low   [gate alias_low OR3x1_ASAP7_75t_L [list A $nibble(3) B $alias_mid C $nibble(8)]]
set alias_read  [gate alias_read AND3x1_ASAP7_75t_L [list A $is_read B $alias_page C $alias_low]]
set read_page_n [gate read_select4_n OR2x2_ASAP7_75t_L [list A $select_n(4) B $alias_read]]

# Cells between a register's outputs and its own D pin, back to the next
# registers
proc fanin_cells {reg} {
  set cells {}
  set pending [list [[register $reg] findITerm D]]
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $cells [$inst getName]]} continue
      if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
      dict set cells [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $cells
}

# The register's own hold path keeps the flop's output as well
set hold_path [fanin_cells u_ring_bridge.xfer_select[4]]
set moved 0
foreach iterm [$select_n(4) getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SI"} continue
  if {[dict exists $hold_path [[$iterm getInst] getName]]} continue
  if {[$iterm getInst] in $new_insts} continue
  puts $log "select bit 4 load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved"
  $iterm disconnect
  $iterm connect $read_page_n
  incr moved
}
touch $select_n(4)
puts "ECO1: $moved loads of select bit 4 moved to the alias decode"

# IDENT revision 1 in bit 4
set ident_high  [gate ident_high AND5x1_ASAP7_75t_L [list A $select_n(7) B $select_n(6) C $select_n(5) D $select_n(4) E $valid]]
set ident_low   [gate ident_low AND4x1_ASAP7_75t_L [list A $select(3) B $select(2) C $select(1) D $select(0)]]
set ident_read  [gate ident_read AND2x2_ASAP7_75t_L [list A $ident_high B $ident_low]]
patch_d u_config.xfer_read_data[4] revision OR2x2_ASAP7_75t_L [list B $ident_read]

# =============================================================================
# Events of the serving cycle
# =============================================================================
set tag_error_n [inverted u_intake.ev_tag_error_q]
set overrun_n   [inverted u_intake.ev_overrun_q]
set step_done_n [inverted u_output.ev_step_done_q]
set conflict_n  [inverted u_sequencer.conflict_q]
set stall_n     [inverted u_sequencer.backpressure_q]

# A cleared register loads its event of the same cycle
set keep(status_tag_error) [gate keep_status_tag_error NOR2x1_ASAP7_75t_L [list A $clear_n(status) B $tag_error_n]]
set keep(status_overrun)   [gate keep_status_overrun NOR2x1_ASAP7_75t_L [list A $clear_n(status) B $overrun_n]]
set keep(tag_errors)       [gate keep_tag_errors NOR2x1_ASAP7_75t_L [list A $clear_n(tag_errors) B $tag_error_n]]
set keep(steps)            [gate keep_steps NOR2x1_ASAP7_75t_L [list A $clear_n(steps) B $step_done_n]]
set keep(conflict_cycles)  [gate keep_conflict_cycles NOR2x1_ASAP7_75t_L [list A $clear_n(conflict_cycles) B $conflict_n]]
set conflict [inv conflict $conflict_n]
set keep(backpressure_cycles) [gate keep_backpressure_cycles NOR3x1_ASAP7_75t_L \
  [list A $clear_n(backpressure_cycles) B $stall_n C $conflict]]

# The iteration that ends in the serving cycle: the first read of a pass
# that is neither the priming pass nor the first pass
set pass_zero_high [gate pass_zero_high AND5x1_ASAP7_75t_L [list \
  A [inverted u_sequencer.pass_cycle_q[8]] B [inverted u_sequencer.pass_cycle_q[7]] \
  C [inverted u_sequencer.pass_cycle_q[6]] D [inverted u_sequencer.pass_cycle_q[5]] \
  E [inverted u_sequencer.pass_cycle_q[4]]]]
set pass_zero_low [gate pass_zero_low AND4x1_ASAP7_75t_L [list \
  A [inverted u_sequencer.pass_cycle_q[3]] B [inverted u_sequencer.pass_cycle_q[2]] \
  C [inverted u_sequencer.pass_cycle_q[1]] D [inverted u_sequencer.pass_cycle_q[0]]]]
set first_read_q [inv first_read_q [inverted u_sequencer.f1_read_q]]
set iteration_start [gate iteration_start AND5x1_ASAP7_75t_L [list \
  A $first_read_q B [find_net u_sequencer.front_advance] C $pass_zero_high D $pass_zero_low \
  E [inverted u_sequencer.prime_q]]]
set iteration_end [gate iteration_end AND3x1_ASAP7_75t_L [list \
  A $iteration_start B [inverted u_sequencer.first_q] C $clear(iteration_cycles)]]

# =============================================================================
# Register next states
# =============================================================================
# Bit 0 of a counter and the sticky bits take the event on a clear, the
# other counter bits take zero, and ITERATION_CYCLES takes the length of an
# iteration that ends in the serving cycle.
patch_d u_config.tag_error_q keep_tag_error_d AO21x1_ASAP7_75t_L [list A2 $clear_n(status) B $keep(status_tag_error)]
patch_d u_config.overrun_q keep_overrun_d AO21x1_ASAP7_75t_L [list A2 $clear_n(status) B $keep(status_overrun)]

foreach register {tag_errors steps conflict_cycles backpressure_cycles} {
  patch_d u_config.${register}_q[0] ${register}_d0 AO21x1_ASAP7_75t_L [list A2 $clear_n($register) B $keep($register)]
  for {set bit 1} {$bit < 16} {incr bit} {
    patch_d u_config.${register}_q[$bit] ${register}_d$bit AND2x2_ASAP7_75t_L [list B $clear_n($register)]
  }
}

for {set bit 0} {$bit < 16} {incr bit} {
  set length [inv iteration_length$bit [inverted u_sequencer.iteration_count_q[$bit]]]
  patch_d u_config.iteration_cycles_q[$bit] iteration_cycles_d$bit AO22x1_ASAP7_75t_L \
    [list A2 $clear_n(iteration_cycles) B1 $iteration_end B2 $length]
}

set unloaded {}
foreach net $new_nets {
  if {[llength [$net getITerms]] < 2} {
    lappend unloaded [$net getName]
  }
}
if {[llength $unloaded]} {
  utl::error FLW 959 "ECO1: new nets without a load: $unloaded"
}
puts "ECO1: [llength $new_insts] cells and [llength $new_nets] nets added, [llength $touched_nets] start nets changed"

# =============================================================================
# Placement of new cells
# =============================================================================
# Each new cell starts at the mean of the start cells that it connects, and
# a cell that connects only new cells at the mean of their places, and the
# legalizer moves only new cells.
proc mean_place {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $placed [$other_inst getName]] || $other_inst ni $::new_insts} {
        set box [$other_inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} continue
    set place [mean_place $inst $placed]
    if {![llength $place]} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  utl::error FLW 954 "ECO1: [expr {[llength $new_insts] - [dict size $placed]}] new cells have no place"
}

proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    if {$inst ni $::new_insts && [$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::held_status $name]} {
      $inst setPlacementStatus [dict get $::held_status $name]
    }
  }
}

hold_start_cells
detailed_placement
release_start_cells
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $log "place [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

# =============================================================================
# Global routes of the changed nets
# =============================================================================
foreach name $touched_nets {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
estimate_parasitics -global_routing

# =============================================================================
# Hold on the patched registers
# =============================================================================
# Only new cells may repair, so hold is mended with delay cells in front of
# the patched registers' D pins, to the base's margin for data pins.
set hold_margin  15.0
set setup_margin 30.0
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_config\.(tag_error_q|overrun_q|(tag_errors|steps|conflict_cycles|backpressure_cycles|iteration_cycles)_q\\\[\d+\\\]|xfer_read_data\\\[4\\\])_reg$} $name]} continue
  lappend endpoints $inst
}
puts "ECO1: [llength $endpoints] patched registers"

set hold_added 0
for {set round 0} {$round < 4} {incr round} {
  set loads {}
  foreach inst $endpoints {
    set pin [get_pins [$inst getName]/D]
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $hold eq "INF" || $hold >= $hold_margin} continue
    set cell [hold_delay_cell [expr {$hold_margin - $hold}] [expr {$setup - $setup_margin}]]
    puts $log [format "hold round %d %s hold %.1f setup %.1f cell %s" $round [$inst getName] $hold $setup $cell]
    if {$cell eq ""} continue
    lappend loads $pin $cell
  }
  if {![llength $loads]} break
  global_route -start_incremental
  foreach {pin cell} $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set before [llength [$block getInsts]]
    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco1_hold -net_name eco1_hold \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach inst [$block getInsts] {
      if {[string match eco1_hold* [$inst getName]] && $inst ni $new_insts} {
        lappend new_insts $inst
        incr hold_added
      }
    }
  }
  hold_start_cells
  detailed_placement
  release_start_cells
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "ECO1: $hold_added hold delay cells added"

set worst_hold 1e30
set worst_setup 1e30
foreach inst $endpoints {
  set pin [get_pins [$inst getName]/D]
  set worst_hold  [expr {min($worst_hold, [get_property $pin slack_min])}]
  set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
}
puts [format "ECO1: patched registers on global routes: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
report_stage_slack eco1_global

# =============================================================================
# Records for the route stage
# =============================================================================
# The router runs with the rows free of fillers, as the base's router did,
# and the route stage puts the fillers back.
set file [open $report_dir/eco1_fillers.txt w]
foreach record $fillers {
  puts $file $record
}
close $file
set file [open $report_dir/eco1_new_cells.txt w]
foreach inst $new_insts {
  puts $file [$inst getName]
}
close $file

close $log
write_db $work_dir/7_1_placed.odb
