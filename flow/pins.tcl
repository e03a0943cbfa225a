# -----------------------------------------------------------------------------
# pins.tcl    pin regions by edge and layer
# -----------------------------------------------------------------------------

# Intake between lanes 0 and 2, weights between lanes 1 and 3, and the ring,
# clocks, resets and scan between lanes 2 and 3. The regions follow the
# placed macros.
set pin_block  [ord::get_db_block]
set pin_dbu    [$pin_block getDefUnits]
set die        [$pin_block getDieArea]
set middle_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y   [expr {([$die yMin] + [$die yMax]) / 2}]
set side_low   [$die yMin]
set side_high  [$die yMax]
set south_low  [$die xMin]
set south_high [$die xMax]
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set side_low [expr {max($side_low, [$box yMax])}]
    if {[$box xMax] < $middle_x} {
      set south_low [expr {max($south_low, [$box xMax])}]
    } else {
      set south_high [expr {min($south_high, [$box xMin])}]
    }
  } else {
    set side_high [expr {min($side_high, [$box yMin])}]
  }
}
set side_low   [expr {$side_low   / double($pin_dbu) + $macro_halo}]
set side_high  [expr {$side_high  / double($pin_dbu) - $macro_halo}]
set south_low  [expr {$south_low  / double($pin_dbu) + $macro_halo}]
set south_high [expr {$south_high / double($pin_dbu) - $macro_halo}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

clear_io_pin_constraints
set_io_pin_constraint -pin_names [port_names $west_pins]  -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [port_names $east_pins]  -region right:$side_low-$side_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_low-$south_high
place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer
