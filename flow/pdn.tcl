# -----------------------------------------------------------------------------
# pdn.tcl    power grid, M1 rails to M9 supply pins
# -----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_2_scan.odb

set block [ord::get_db_block]

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# =============================================================================
# Core grid
# =============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 offset
# pdngen leaves the channel obstructions free of straps. The M7 offset is
# chosen so that a VDD and VSS pair also fits in each strip between a channel
# and the die edge, and feeds the outer macros from above.
set dbu        [$block getDefUnits]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set channels   {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $channel_layer} {
    lappend channels [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set channels [lsort -real -index 0 $channels]
set west_strip [lindex $channels 0 0]
set east_strip [lindex $channels end 1]

foreach {layer width spacing pitch offset} $grid_straps {
  if {$layer ne $channel_layer} {
    continue
  }
  set pair  [expr {2 * $width + $spacing}]
  set best  {}
  for {set left 0.0} {$left + $pair + $spacing <= $west_strip} {set left [expr {$left + $site_width}]} {
    set shift [expr {ceil(($east_strip + $spacing - $left) / $pitch) * $pitch}]
    if {$left + $shift + $pair > $die_width} {
      continue
    }
    set room [expr {min($west_strip - $spacing - $left - $pair, $die_width - $left - $shift - $pair)}]
    if {$best eq "" || $room > [lindex $best 1]} {
      set best [list $left $room]
    }
  }
  if {$best ne ""} {
    set m7_offset [expr {[lindex $best 0] + $width / 2.0}]
  } else {
    set m7_offset $offset
  }
  puts [format "M7 straps        offset %.3f um, pitch %.3f um" $m7_offset $pitch]
}

foreach {layer width spacing pitch offset} $grid_straps {
  if {$layer eq $channel_layer} {
    set offset $m7_offset
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_core_ring
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# =============================================================================
# SRAM grid
# =============================================================================
# The macros' supply pins are M4 bars across their full width. The core M5
# straps pass over them and take them down through a via array each.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Supply pins
# pdngen also makes pins of the rails and straps that meet the die edge,
# since the core fills the die. Only the M9 pins stay, so the block is fed
# from above alone.
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach net [list $power_net $ground_net] {
  set bterm [$block findBTerm $net]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach box $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer {*}$box
    $bpin setPlacementStatus FIRM
  }
  puts "$net pins on $supply_pin_layer: [llength $kept]"
}

write_checkpoint 2_3_pdn.odb
