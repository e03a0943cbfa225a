# -----------------------------------------------------------------------------
# eco1_setup.tcl    setup round on the routed ECO layout, new cells only
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set routed_dir $::env(ECO_DIR)
set work_dir   $::env(SETUP_DIR)
set report_dir $work_dir/reports
file mkdir $report_dir

# Paths under release 1.1's setup slack at SS (+38.3 ps), with 1.7 ps to
# spare, are buffered. New wires beside a long net of such a path cost it up
# to 4 ps of coupling in run 18.
set setup_aim 40.0

read_db $routed_dir/7_2_routed.odb
set corner_names {SS}
set mode_files {func constraints/func.sdc}
source flow/backend_common.tcl
source_constraints 1
foreach scene $scene_names {
  read_spef -corner $scene $routed_dir/7_2_routed.spef
}
set block [ord::get_db_block]
set db    [ord::get_db]

# =============================================================================
# Nets to buffer
# =============================================================================
# On each path under the aim, the slowest gate's output net takes a buffer
# beside the gate, which then drives the buffer alone.
set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $setup_aim]
puts "SETUP: [llength $paths] endpoints under $setup_aim ps"
set chosen {}
foreach path $paths {
  set best_pin ""
  set best_delay 0
  set previous 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    if {[regexp {^(SDF|DFF|ICG|BUF|fakeram)} [get_name [[$pin instance] cell]]]} continue
    if {$delay > $best_delay} {
      set best_delay $delay
      set best_pin [get_full_name $pin]
    }
  }
  puts [format "SETUP: %s slack %.1f ps, slowest driver %s %.1f ps" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $best_pin $best_delay]
  if {$best_pin ne "" && ![dict exists $chosen $best_pin]} {
    dict set chosen $best_pin 1
  }
}
# =============================================================================
# Buffers, placed with every other cell held
# =============================================================================
# As in the insert stage, the fillers are taken out and the route stage puts
# back those that no new cell overlaps.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
foreach record $fillers {
  odb::dbInst_destroy [$block findInst [lindex $record 0]]
}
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

set touched {}
foreach pin_name [dict keys $chosen] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set before [get_full_name $net]
  insert_buffer -net $net -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name eco1_setup -net_name eco1_setup \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend touched $before
  puts "SETUP: buffered $before at $pin_name"
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $held_status [$inst getName]]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $held_status [$inst getName]]
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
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
puts "SETUP: [llength $new_insts] buffers added, nets [lsort -unique $touched]"
write_db $work_dir/7_1_placed.odb
