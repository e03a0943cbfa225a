# -----------------------------------------------------------------------------
# floorplan.tcl    outline, macro pairs, pins, taps and M7 channels
# -----------------------------------------------------------------------------

source flow/load.tcl

# Netlist
read_physical_views
read_timing_views
read_verilog $flow_dir/1_synth.v
link_design $design_name
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# =============================================================================
# Outline
# =============================================================================
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro_master} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 2 * $lanes} {
  error "found [llength $macros] $macro_master macros, expected [expr {2 * $lanes}]"
}

set macro_master_obj [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master_obj getWidth]  / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]

# The rows start one row above the die edge. A VSS rail on the south edge
# would lose its vias to the straps, which would reach outside the die.
set utilization [expr {($cell_area + $macro_area) / ($die_width * ($die_height - $row_height))}]

puts [format "standard cells   %10.2f um2  %d instances" $cell_area [expr {[llength [$block getInsts]] - [llength $macros]}]]
puts [format "macros           %10.2f um2  %d x %.2f um2" $macro_area [llength $macros] [expr {$macro_area / [llength $macros]}]]
puts [format "die              %10.3f x %.3f um  ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "utilization      %10.2f %%" [expr {100 * $utilization}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Macro pairs
# =============================================================================
# Pins lie on the left edge in R0, so the macro left of the channel is
# mirrored (MY) and both pin edges face the channel. MX would move the pins
# off the M4 tracks.
proc macro_lane {inst} {
  if {![regexp {(\d+)} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}

set pairs [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  dict lappend pairs [macro_lane $inst] $inst
}

set inner_offset [expr {ceil(($macro_width + $macro_channel) / $macro_grid_x) * $macro_grid_x}]
set pair_width   [expr {$inner_offset + $macro_width}]
foreach {lane corner} $lane_corners {
  if {![dict exists $pairs $lane] || [llength [dict get $pairs $lane]] != 2} {
    error "lane $lane has no macro pair"
  }
  lassign [dict get $pairs $lane] outer inner
  lassign [split $corner -] vertical horizontal
  set y [expr {$vertical eq "north" ? $die_height - $macro_height : 0.0}]
  if {$horizontal eq "west"} {
    set placement [list $outer 0.0 MY $inner $inner_offset R0]
  } else {
    set placement [list $outer [expr {$die_width - $macro_width}] R0 $inner [expr {$die_width - $macro_width - $inner_offset}] MY]
  }
  foreach {inst x orient} $placement {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "lane %d  %-40s %-6s %8.3f %8.3f" $lane [$inst getName] $orient $x $y]
  }
}

# =============================================================================
# Rows, taps and tie cells
# =============================================================================
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $tap_halo \
  -halo_width_y $tap_halo

repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# =============================================================================
# Pins
# =============================================================================
source flow/pins.tcl

# =============================================================================
# M7 channels
# =============================================================================
# Two full-height channels, each a sixth of the die width, over the macro pair
# columns. They are routing obstructions on M7 and hold no M7 strap.
set channel_track [$block findTrackGrid [[ord::get_db_tech] findLayer $channel_layer]]
set track_origin  [expr {[lindex [$channel_track getGridX] 0] / double($dbu)}]
set track_pitch   [expr {([lindex [$channel_track getGridX] 1] - [lindex [$channel_track getGridX] 0]) / double($dbu)}]
set track_count   [llength [$channel_track getGridX]]
set channel_tracks [expr {int(ceil($track_count * $channel_fraction))}]

foreach center [list [expr {$pair_width / 2.0}] [expr {$die_width - $pair_width / 2.0}]] {
  set first [expr {int(round(($center - $track_origin) / $track_pitch - ($channel_tracks - 1) / 2.0))}]
  set first [expr {max(0, min($first, $track_count - $channel_tracks))}]
  set x_low  [expr {$track_origin + ($first - 0.5) * $track_pitch}]
  set x_high [expr {$track_origin + ($first + $channel_tracks - 0.5) * $track_pitch}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $channel_layer] \
    [expr {round(max(0.0, $x_low) * $dbu)}] 0 \
    [expr {round(min($die_width, $x_high) * $dbu)}] [expr {round($die_height * $dbu)}]
  puts [format "M7 channel       %8.3f to %8.3f um  %d of %d tracks" $x_low $x_high $channel_tracks $track_count]
}

# =============================================================================
# Checkpoint
# =============================================================================
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "cell_area_um2      %.2f" $cell_area]
puts $report [format "macro_area_um2     %.2f" $macro_area]
puts $report [format "die_width_um       %.3f" $die_width]
puts $report [format "die_height_um      %.3f" $die_height]
puts $report [format "utilization_pct    %.2f" [expr {100 * $utilization}]]
close $report

write_checkpoint 2_1_floorplan.odb
