# -----------------------------------------------------------------------------
# scan.tcl    swap flops for their scan twins
# -----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# OpenROAD's own scan insertion and scan_replace do not serve ASAP7, so each
# flop is rebuilt under its own name on the scan master, with CLK, D and QN on
# their old nets and SE on the scan enable. The chains are stitched after
# global placement, once the flops have places.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set twins [dict create {*}$scan_swap]

proc non_scan {name} {
  foreach pattern $::non_scan_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Flops
# =============================================================================
set swapped [dict create]
set kept    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set kind   [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $kind]} {
    continue
  }
  if {[non_scan $name]} {
    lappend kept $name
    continue
  }
  if {![dict exists $twins $kind]} {
    error "$name ($kind) is a flop with no scan twin"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  dict incr swapped $kind
}

# =============================================================================
# Report
# =============================================================================
set lines {}
dict for {kind count} $swapped {
  lappend lines [format "%-24s -> %-22s %6d" $kind [dict get $twins $kind] $count]
}
lappend lines [format "%-50s %6d" "non-scan synchronizer flops" [llength $kept]]
foreach name [lsort $kept] {
  lappend lines "  $name"
}
puts [join $lines \n]
set report [open $flow_dir/reports/scan_swap.txt w]
puts $report [join $lines \n]
close $report

write_checkpoint 2_2_scan.odb
