# -----------------------------------------------------------------------------
# report.tcl    placed timing and size
# -----------------------------------------------------------------------------

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_place.odb"}]
load_checkpoint $checkpoint
estimate_parasitics -placement

set block  [ord::get_db_block]
set prefix $flow_dir/reports/[file rootname $checkpoint]

# =============================================================================
# Timing
# =============================================================================
set summary [open $prefix.summary.txt w]
puts $summary [format "%-26s %s" checkpoint $checkpoint]
puts $summary [format "%-26s %10.1f ps" setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-26s %10.1f ps" setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $prefix.setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# Worst path into each pipeline stage, found by the register prefix, and
# into the SRAM inputs that F1 and C2 drive
set registers [all_registers -cells -edge_triggered]
file delete $prefix.stages.txt
set macro_inputs [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name == $macro_master" *]]
set path [lindex [find_timing_paths -path_delay max -to $macro_inputs -group_path_count 1] 0]
puts $summary [format "%-26s %10.1f ps  %5d pins  %s -> %s" worst_sram_inputs [get_property $path slack] \
  [llength $macro_inputs] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -path_delay max -to $macro_inputs -fields {fanout cap slew} -digits 1 >> $prefix.stages.txt
foreach {stage pattern} $pipeline_stages {
  set endpoints {}
  foreach cell $registers {
    if {[regexp $pattern [get_full_name $cell]]} {
      set pin [get_pins -quiet [get_full_name $cell]/D]
      if {[llength $pin]} {
        lappend endpoints $pin
      }
    }
  }
  if {![llength $endpoints]} {
    puts $summary [format "%-26s %10s" "worst_${stage}" "no registers"]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set depth [expr {[llength [get_property $path points]] / 2}]
  puts $summary [format "%-26s %10.1f ps  %5d regs  depth %3d  %s -> %s" "worst_${stage}" \
    [get_property $path slack] [llength $endpoints] $depth $start $end]
  report_checks -path_delay max -to $endpoints -fields {fanout cap slew} -digits 1 >> $prefix.stages.txt
}

# =============================================================================
# Size
# =============================================================================
set counts [dict create cells 0 non_scan_flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0 slvt 0]
set cell_area 0.0
set used_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[string match DFF* $name]}  { dict incr counts non_scan_flops }
  if {[string match ICG* $name]}  { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match *_SL $name]}  { dict incr counts slvt }
}
dict for {key value} $counts {
  puts $summary [format "%-26s %10d" $key $value]
}
puts $summary [format "%-26s %10.1f um2" cell_area $cell_area]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $summary [format "%-26s %10.3f x %.3f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-26s %10.1f %%" utilization [expr {100.0 * $used_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
close $summary

set file [open $prefix.summary.txt]
puts [read $file]
close $file
