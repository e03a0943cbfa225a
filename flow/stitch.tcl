# -----------------------------------------------------------------------------
# stitch.tcl    scan chains by location within each clock domain
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
source flow/scan_nets.tcl

# =============================================================================
# Clock domains
# =============================================================================
# A flop belongs to the clock port that its clock pin traces back to, through
# clock gates, buffers and inverters.
set domains [dict create $core_clock_port {} $ring_clock_port {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Chain order
# =============================================================================
# A domain is cut into vertical strips of equal flop count, one per chain.
# Each chain runs north through the west half of its strip and back south
# through the east half, so both of its ends lie near the south edge, where
# its scan ports are.
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set north [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  set order {}
  foreach flop [concat $north $south] {
    lappend order [lindex $flop 0]
  }
  return $order
}

proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    lappend result [chain_order [lrange $flops $first $last]]
  }
  return $result
}

set chains [strips [dict get $domains $core_clock_port] $core_chains]
lappend chains [chain_order [dict get $domains $ring_clock_port]]

# =============================================================================
# Stitching
# =============================================================================
# The scan outputs were tied low in the netlist. The tie cell and its net go
# once the port has left them.
proc move_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

set report [open $flow_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first / last"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set clock [expr {$chain == $ring_chain ? $ring_clock_port : $core_clock_port}]

  set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_term connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN]]
  }
  move_port [$block findBTerm "$scan_out_port\[$chain\]"] $net

  puts $report [format "%-6d %-10s %6d  %s / %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan chains stitched: [llength $chains]"
