# -----------------------------------------------------------------------------
# floorplan_damage.tcl    placed design with floorplan and scan faults
# -----------------------------------------------------------------------------

source flow/settings.tcl
read_db $::env(CHECKED)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Lane 0 macro with its pins turned away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [regexp {(\d+)} [$inst getName] -> lane] && $lane == 0} {
    if {[$inst getOrient] eq "R0"} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      puts "turned [$inst getName]"
      break
    }
  }
}

# A weight pin moved to the north edge
set bterm [$block findBTerm {wt_data[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $bpin [$tech findLayer M5] $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "moved wt_data\[0\] north"

# One M7 channel left open
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $channel_layer} {
    odb::dbObstruction_destroy $obstruction
    puts "removed one M7 channel"
    break
  }
}

# A scan chain cut in its middle
set cut 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr cut] == 500} {
    [$inst findITerm SI] disconnect
    puts "cut the chain at [$inst getName]"
    break
  }
}

# A cell inside the halo of a macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    break
  }
}
foreach cell [$block getInsts] {
  if {[string match INVx1* [[$cell getMaster] getName]]} {
    $cell setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 2700}]
    puts "moved [$cell getName] into a halo"
    break
  }
}

# The outline 0.108 um wider than the frozen one
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 108}] [$die yMax]]
puts "widened the die"

write_db $::env(DAMAGED)
