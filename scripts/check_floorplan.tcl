# -----------------------------------------------------------------------------
# check_floorplan.tcl    floorplan and scan targets on the placed design
# -----------------------------------------------------------------------------

source flow/settings.tcl

set checked   $::env(CHECKED)
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$flow_dir/2_1_floorplan.odb"}]
set failures  0

proc result {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Boxes as {xmin ymin xmax ymax}
proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Utilization is judged where the outline was placed, before scan, buffers
# and repair added area. The outline is frozen, so a larger netlist raises it.
# =============================================================================
# Utilization at the floorplan
# =============================================================================
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDefUnits]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
result utilization [expr {$utilization <= 100.0 * $max_utilization}] \
  [format "%.2f%% at the floorplan, sized for %.0f%%, at most %.0f%%" $utilization [expr {100.0 * $target_utilization}] [expr {100.0 * $max_utilization}]]

# =============================================================================
# Placed design
# =============================================================================
read_db $checked
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

# Outline, equal to the frozen one to the database unit
set ratio [expr {$width / $height}]
set core  [$block getCoreArea]
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($die_width * $dbu) && [$die yMax] == round($die_height * $dbu)}]
result outline $frozen \
  [format "%.3f x %.3f um (%.1f um2), ratio %.4f, frozen %.3f x %.3f um" $width $height [expr {$width * $height}] $ratio $die_width $die_height]

# =============================================================================
# Macro pairs
# =============================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}

# The side of a macro that holds its signal pins, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach item [$iterm getGeometries] {
      set geometry [lindex $item 1]
      if {[$geometry xMin] - [$box xMin] < [$box xMax] - [$geometry xMax]} {
        incr left
      } else {
        incr right
      }
    }
  }
  return [expr {$left > 0 && $right == 0 ? "west" : ($right > 0 && $left == 0 ? "east" : "both")}]
}

set placement_problems   {}
set orientation_problems {}
set lanes_found {}
foreach {lane corner} $lane_corners {
  set pair {}
  foreach inst $macros {
    if {[regexp {(\d+)} [$inst getName] -> index] && $index == $lane} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    lappend placement_problems "lane $lane has [llength $pair] macros"
    continue
  }
  lappend lanes_found $lane
  lassign [split $corner -] vertical horizontal
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
  lassign $pair west east
  set outer [expr {$horizontal eq "west" ? $west : $east}]
  foreach inst $pair {
    set box [$inst getBBox]
    set flush_y [expr {$vertical eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$flush_y} {
      lappend placement_problems "[$inst getName] is not flush with the $vertical edge"
    }
  }
  set outer_box [$outer getBBox]
  if {($horizontal eq "west" && [$outer_box xMin] != [$die xMin]) || ($horizontal eq "east" && [$outer_box xMax] != [$die xMax])} {
    lappend placement_problems "[$outer getName] is not flush with the $horizontal edge"
  }
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < $macro_channel || $channel > $macro_channel + $macro_grid_x} {
    lappend placement_problems [format "lane %d channel %.3f um" $lane $channel]
  }
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    lappend orientation_problems "lane $lane pins face [pin_side $west] and [pin_side $east]"
  }
}
result macro_pairs [expr {[llength $macros] == 2 * $lanes && [llength $placement_problems] == 0}] \
  [expr {[llength $placement_problems] ? [join $placement_problems "; "] : "[llength $macros] macros in lane corners, flush, ${macro_channel} um channels"}]
result macro_orientation [expr {[llength $lanes_found] == $lanes && [llength $orientation_problems] == 0}] \
  [expr {[llength $orientation_problems] ? [join $orientation_problems "; "] : "both pin edges of every pair face its channel"}]

# Keep-outs: no row and no standard cell within the halo of a macro
set keepout_problems {}
set halo [expr {round($macro_halo * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
foreach row [$block getRows] {
  foreach zone $zones {
    if {[overlaps [box_of [$row getBBox]] $zone]} {
      lappend keepout_problems "row [$row getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach zone $zones {
    if {[overlaps [box_of [$inst getBBox]] $zone]} {
      lappend keepout_problems [$inst getName]
    }
  }
}
result macro_keepouts [expr {[llength $keepout_problems] == 0}] \
  [expr {[llength $keepout_problems] ? "[llength $keepout_problems] inside a ${macro_halo} um halo: [lrange $keepout_problems 0 4]" : "no row or cell within ${macro_halo} um of a macro"}]

# =============================================================================
# Pins
# =============================================================================
# Each group lies on its edge, on its layer, between the macro pairs
set side_low   [$die yMin]
set side_high  [$die yMax]
set south_low  [$die xMin]
set south_high [$die xMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side_low [expr {max($side_low, [$box yMax])}]
    if {[$box xMax] < [$die xMax] / 2} {
      set south_low [expr {max($south_low, [$box xMax])}]
    } else {
      set south_high [expr {min($south_high, [$box xMin])}]
    }
  } else {
    set side_high [expr {min($side_high, [$box yMin])}]
  }
}

set pin_problems {}
set pin_count 0
foreach {edge patterns layer} [list west $west_pins $side_pin_layer east $east_pins $side_pin_layer south $south_pins $south_pin_layer] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr pin_count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_edge [dict get [dict create \
          west  [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $side_low && [$box yMax] <= $side_high}] \
          east  [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $side_low && [$box yMax] <= $side_high}] \
          south [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_low && [$box xMax] <= $south_high}]] $edge]
        if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
          lappend pin_problems "$name at ([microns [$box xMin]], [microns [$box yMin]]) on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$pin_count != $signal_ports} {
  lappend pin_problems "$pin_count of $signal_ports signal ports belong to an edge group"
}
result pin_sides [expr {[llength $pin_problems] == 0}] \
  [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 5] "; "] : "$pin_count pins on their edges and layers"}]

# =============================================================================
# Routing layers
# =============================================================================
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layer_problems {}
if {$max_routing_layer ne "M7" || [[$tech findLayer $min_routing_layer] getRoutingLevel] < 1} {
  lappend layer_problems "flow routes $min_routing_layer to $max_routing_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_problems "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne $supply_pin_layer)} {
        lappend layer_problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result routing_layers [expr {[llength $layer_problems] == 0}] \
  [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 5] "; "] : "signals on M1 to $max_routing_layer, supply pins on $supply_pin_layer"}]

# =============================================================================
# M7 channels
# =============================================================================
set layer  [$tech findLayer $channel_layer]
set grid   [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend channels $box
  }
}
set channel_problems {}
set blocked 0
foreach box $channels {
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    lappend channel_problems "channel at [microns [$box xMin]] is not full height"
  }
  set share [expr {[$box getDX] / double([$die dx])}]
  if {abs($share - $channel_fraction) > 0.01} {
    lappend channel_problems [format "channel at %.3f um is %.1f%% of the width" [microns [$box xMin]] [expr {100 * $share}]]
  }
  foreach x $tracks {
    if {$x > [$box xMin] && $x < [$box xMax]} {
      incr blocked
    }
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set over_pair 0
  foreach inst $macros {
    set macro [$inst getBBox]
    if {$center >= [$macro xMin] - round($macro_channel * $dbu) && $center <= [$macro xMax] + round($macro_channel * $dbu)} {
      set over_pair 1
    }
  }
  if {!$over_pair} {
    lappend channel_problems [format "channel at %.3f um is not over a macro pair" [microns [$box xMin]]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] eq $layer && [overlaps [box_of $shape] [box_of $box]]} {
          lappend channel_problems "[$net getName] strap at [microns [$shape xMin]] um"
        }
      }
    }
  }
}
set track_share [expr {[llength $tracks] ? $blocked / double([llength $tracks]) : 0}]
if {[llength $channels] != 2} {
  lappend channel_problems "[llength $channels] channels"
}
if {$track_share < 1.0 / 3.0 - 0.005} {
  lappend channel_problems [format "%.1f%% of the tracks blocked" [expr {100 * $track_share}]]
}
result m7_channels [expr {[llength $channel_problems] == 0}] \
  [expr {[llength $channel_problems] ? [join [lrange $channel_problems 0 5] "; "] : [format "2 channels, %d of %d tracks (%.1f%%), no strap inside" $blocked [llength $tracks] [expr {100 * $track_share}]]}]

# =============================================================================
# Scan chains
# =============================================================================
# A chain is traced from its scan input through buffers and inverters to each
# scan flop's SI, and from the flop's QN on to the next, until it reaches its
# scan output.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set next ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set chain_problems {}
set lengths {}
set chain_count [expr {$core_chains + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $ring_chain ? $ring_clock_port : $core_clock_port}]
  set out_name "$scan_out_port\[$chain\]"
  set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
  set length 0
  set ended 0
  set last ""
  while {$net ne "NULL"} {
    set loads [loads_through_buffers $net]
    set next_net "NULL"
    set successors 0
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "port" && $object eq $out_name} {
        set ended 1
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        incr successors
        set flop [$object getInst]
        set last [$flop getName]
        if {![dict exists $scan_flops $last] || [dict get $scan_flops $last]} {
          lappend chain_problems "chain $chain reaches $last twice or off the scan flops"
          set next_net "NULL"
          break
        }
        dict set scan_flops $last 1
        incr length
        if {[clock_port [$flop findITerm CLK]] ne $clock} {
          lappend chain_problems "chain $chain flop $last is not on $clock"
        }
        set next_net [[$flop findITerm QN] getNet]
      }
    }
    if {$ended || $successors != 1} {
      break
    }
    set net $next_net
  }
  if {!$ended} {
    lappend chain_problems "chain $chain does not reach $out_name after $length flops"
  }
  if {[string match *u_stage1 $last]} {
    lappend chain_problems "chain $chain ends on a synchronizer first stage"
  }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained} {
  lappend chain_problems "$unchained scan flops in no chain"
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  lappend chain_problems "clk chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
result scan_chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] "; "] : "$chain_count chains, lengths $lengths"}]

# Scan enable on every scan flop and clock gate
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enabled {}
foreach load [loads_through_buffers $enable_net] {
  lassign $load kind object
  if {$kind eq "pin"} {
    dict set enabled [[$object getInst] getName]/[[$object getMTerm] getName] 1
  }
}
set enable_problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match SDFH* $master] || [string match ICG* $master]) && ![dict exists $enabled [$inst getName]/SE]} {
    lappend enable_problems [$inst getName]
  }
  if {[string match DFFHQN* $master] && ![string match *u_stage? [$inst getName]] && ![string match *u_assert? [$inst getName]]} {
    lappend enable_problems "[$inst getName] is a plain flop"
  }
}
result scan_enable [expr {[llength $enable_problems] == 0}] \
  [expr {[llength $enable_problems] ? "[llength $enable_problems] cells: [lrange $enable_problems 0 4]" : "every scan flop and clock gate has SE on $scan_enable_port"}]

puts "floorplan checks failed: $failures"
if {$failures} {
  exit 1
}
