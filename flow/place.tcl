# -----------------------------------------------------------------------------
# place.tcl    global placement with scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_3_pdn.odb

# =============================================================================
# Port regions
# =============================================================================
# The syndrome intake's clock gates take their enables from syn_valid, 45% of
# the period after the clock outside. Placed freely, the intake's 216 round
# flops spread over 130 um towards the banks, and the enable reached the 14
# copies of their gate through three repeaters, 11 to 13 ps short at 909 ps
# (run 21). The intake's registers are grouped in the band between the macro
# pairs at the west edge, and the logic between them follows. The group
# needs its region for the placers to keep its members inside. The reset
# copy that gates syn_ready joins them: placed by its clock leaf, it drove
# 80 um of wire to the pin (release build, run 27).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set band_low  [$die yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_low  [expr {$band_low + round($port_region_clearance * $dbu)}]
set band_high [expr {$band_high - round($port_region_clearance * $dbu)}]
set region_width [expr {round($port_region_width * $dbu)}]

foreach {name patterns edge} $port_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  if {$edge eq "west"} {
    odb::dbBox_create $region [$die xMin] $band_low [expr {[$die xMin] + $region_width}] $band_high
  } else {
    odb::dbBox_create $region [expr {[$die xMax] - $region_width}] $band_low [$die xMax] $band_high
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "PLACE: region %s on the %s edge, %.1f to %.1f um high, %d cells" $name $edge \
    [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] $members]
}

# =============================================================================
# First pass
# =============================================================================
# Places the cells without the pins, to stitch the chains by location and to
# move the pins next to the logic that they serve
global_placement -skip_io -density $place_density
source flow/stitch.tcl

# =============================================================================
# Port buffers
# =============================================================================
# buffer_ports skips the inputs held by case analysis, so the scan enable and
# test mode get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell [lindex $min_buffer 0]
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell [lindex $min_buffer 0] \
    -buffer_name ${port}_input
}
source flow/pins.tcl

# =============================================================================
# Timing-driven placement
# =============================================================================
global_placement -timing_driven -density $place_density

# =============================================================================
# Port buffers at their pins
# =============================================================================
# The placer drew port buffers towards their loads, up to 92 um from the pin,
# so that the weak external driver drove the long wire (83 ps on syn_valid).
# Each one goes next to its pin, and the legalizer finds it a site. The clock
# and scan control buffers stay where the tree and their repair put them.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set moved      0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ring_clk scan_en test_mode}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "PLACE: $moved port buffers moved to their pins"
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint 3_1_global.odb
