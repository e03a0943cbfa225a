# -----------------------------------------------------------------------------
# eco1_route.tcl    detailed routing of the ECO's changed nets
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   $::env(ECO_DIR)
set report_dir $work_dir/reports

read_db $work_dir/7_1_placed.odb
if {![grt::have_routes]} {
  utl::error FLW 955 "ECO1: the placed database holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The router can stop on a pin of the released layout that it finds no
# access point for (DRT-1231) while it mends a region away from the ECO.
# eco/eco1_route.sh then lists the pin, and its net is routed again.
set access_file $report_dir/eco1_access_pins.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin_name [split [string trim [read $file]] "\n"] {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 958 "ECO1: no instance $inst_name"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO1: wires of [$net getName] taken out for the access of $pin_name"
  }
  close $file
}

# The router keeps the released wires and routes the nets without any
detailed_route \
  -output_drc $report_dir/eco1_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set antenna_rounds 0
while {[check_antennas -report_file $report_dir/eco1_antenna.rpt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route \
    -output_drc $report_dir/eco1_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  incr antenna_rounds
}
if {![design_is_routed -verbose]} {
  utl::error FLW 956 "ECO1: nets are left unrouted"
}
report_wire_length -detailed_route -summary

# =============================================================================
# Fillers back
# =============================================================================
# Each filler goes back to its place unless a new cell overlaps it. Those
# that stay out are the only start cells removed, and the finish stage fills
# the gaps that they leave around the new cells.
set block [ord::get_db_block]
set db    [ord::get_db]
set start_cells {}
set file [open $report_dir/eco1_start_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set start_cells $name 1
}
close $file

set new_rows {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
}

set removed  [open $report_dir/eco1_removed_fillers.txt w]
set restored 0
set file [open $report_dir/eco1_fillers.txt]
while {[gets $file record] >= 0} {
  lassign $record name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlaps 0
  if {[dict exists $new_rows $y]} {
    foreach span [dict get $new_rows $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x_max} {
        set overlaps 1
        break
      }
    }
  }
  if {$overlaps} {
    puts $removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
close $file
close $removed
puts "ECO1: $restored fillers restored, [exec wc -l < $report_dir/eco1_removed_fillers.txt] removed under new cells"

write_db $work_dir/7_2_routed.odb
