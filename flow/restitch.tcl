# -----------------------------------------------------------------------------
# restitch.tcl    scan chains again by clock branch after the tree
# -----------------------------------------------------------------------------
# Sourced by cts.tcl once the tree and the SRAM taps stand and before any
# repair. The chains keep their ports, their port buffers and their clocks.

set block [ord::get_db_block]

# =============================================================================
# Flops by leaf net
# =============================================================================
# A leaf is the clock net at a flop's CLK pin. Each flop carries its arrival
# at FF, where hold is judged, so that hops can run from late to early leaves.
proc leaf_arrival_ps {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock scene edge
    if {$scene eq "func_FF" && $edge eq "rise"} {
      return [sta::time_sta_ui $seconds]
    }
  }
  return ""
}

sta::worst_slack_cmd max
set leaves [dict create]
set leaf_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set arrival [leaf_arrival_ps [$inst getName]/CLK]
  if {$arrival eq ""} {
    utl::error FLW 920 "no clock arrival at [$inst getName]/CLK"
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend leaves [$clock_net getName] [list $inst $x $y $arrival]
  dict set leaf_domain [$clock_net getName] $port
}

# =============================================================================
# Chains
# =============================================================================
# Leaves are taken west to east by the centroid of their flops and dealt
# into the core chains in runs of equal length, so that a chain covers one
# strip of the die, as at placement. Inside a chain the leaves run from the
# latest clock to the earliest, so every hop between leaves has its capture
# clock ahead of its launch clock. Flops of one leaf follow the nearest
# neighbour from where the chain stands.
set core_leaves {}
set ring_leaves {}
dict for {net flops} $leaves {
  set total_x 0
  set total_arrival 0.0
  foreach flop $flops {
    incr total_x [lindex $flop 1]
    set total_arrival [expr {$total_arrival + [lindex $flop 3]}]
  }
  set count [llength $flops]
  set entry [list $net [expr {$total_x / $count}] [expr {$total_arrival / $count}] $flops]
  if {[dict get $leaf_domain $net] eq $ring_clock_port} {
    lappend ring_leaves $entry
  } else {
    lappend core_leaves $entry
  }
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index] inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign $flop inst x y
  }
  return $order
}

proc order_chain {parts x y} {
  set order {}
  foreach part [lsort -real -decreasing -index 0 $parts] {
    foreach flop [nearest_first [lindex $part 1] $x $y] {
      lappend order $flop
      lassign $flop inst x y
    }
  }
  return $order
}

proc deal_leaves {leaf_list chain_count} {
  set flops_total 0
  foreach leaf $leaf_list {
    incr flops_total [llength [lindex $leaf 3]]
  }
  set chains {}
  set parts {}
  set filled 0
  set chain 0
  foreach leaf [lsort -integer -index 1 $leaf_list] {
    lassign $leaf net x arrival flops
    while {[llength $flops]} {
      set quota [expr {($chain + 1) * $flops_total / $chain_count - $filled}]
      set take [expr {min($quota, [llength $flops])}]
      if {$take > 0} {
        lappend parts [list $arrival [lrange $flops 0 [expr {$take - 1}]]]
        set flops [lrange $flops $take end]
        incr filled $take
      }
      if {$take == $quota} {
        lappend chains $parts
        set parts {}
        incr chain
      }
    }
  }
  if {[llength $parts]} {
    lappend chains $parts
  }
  return $chains
}

# =============================================================================
# Stitching between the port buffers
# =============================================================================
# Each scan input reaches its chain through the port buffer of placement, and
# each scan output is driven by its own output buffer. The chain head takes
# the input buffer's net and the chain tail drives the output buffer.
proc port_buffer_net {bterm side} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$side eq "input" && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
    if {$side eq "output" && [$iterm isOutputSignal]} {
      return [$inst findITerm A]
    }
  }
  utl::error FLW 921 "[$bterm getName] has no port buffer"
}

set core_chains_new [deal_leaves $core_leaves $core_chains]
set ring_chains_new [deal_leaves $ring_leaves 1]
if {[llength $core_chains_new] != $core_chains || [llength $ring_chains_new] != 1} {
  utl::error FLW 922 "restitch dealt [llength $core_chains_new] core chains and [llength $ring_chains_new] ring chains"
}
set chains [concat $core_chains_new $ring_chains_new]

set report [open $report_dir/scan_restitch.txt w]
puts $report [format "%-6s %6s %6s %10s %15s %12s" chain flops leaves "leaf hops" "early captures" "wire (um)"]
set hops_within 0
set hops_across 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set in_term  [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  set net [port_buffer_net $in_term input]
  set tail_pin [port_buffer_net $out_term output]

  lassign [[lindex [$net getITerms] 0] getAvgXY] found start_x start_y
  set order [order_chain [lindex $chains $chain] $start_x $start_y]

  set previous {}
  set wire 0
  set leaf_hops 0
  set early_captures 0
  foreach flop $order {
    lassign $flop inst x y arrival
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    if {[llength $previous]} {
      lassign $previous previous_inst px py previous_arrival
      incr wire [expr {abs($x - $px) + abs($y - $py)}]
      if {[[$inst findITerm CLK] getNet] eq [[$previous_inst findITerm CLK] getNet]} {
        incr hops_within
      } else {
        incr hops_across
        incr leaf_hops
        if {$arrival <= $previous_arrival} {
          incr early_captures
        }
      }
    }
    set net [output_net [$inst findITerm QN]]
    set previous $flop
  }
  $tail_pin disconnect
  $tail_pin connect $net
  puts $report [format "%-6d %6d %6d %10d %15d %12.1f" $chain [llength $order] \
    [llength [lindex $chains $chain]] $leaf_hops $early_captures [ord::dbu_to_microns $wire]]
}
puts $report "hops within one leaf $hops_within, across leaves $hops_across"

# =============================================================================
# Buffers that drive nothing
# =============================================================================
# Repair buffers that placement put on the old scan nets lose their loads,
# and so do the builder's delay buffers that the branch balance bypassed.
# They come out, and whatever is still left without a load is reported.
set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
set left 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
    incr left
    puts $report "without a load: [$inst getName]"
  }
}
puts $report "buffers without a load: $removed removed, $left left"
close $report
puts "RESTITCH: [llength $chains] chains, hops within one leaf $hops_within, across leaves $hops_across, buffers without a load $removed removed and $left left"
