# -----------------------------------------------------------------------------
# reset_paths.tcl    core reset to the output valids at SS
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

# =============================================================================
# Inputs
# =============================================================================
foreach name {CHECKED SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "$name is not set"
  }
}
set checked $::env(CHECKED)
set spef    $::env(SPEF)
set out     $::env(OUT)
foreach file [list $checked $spef] {
  if {![file readable $file]} {
    utl::error FLW 981 "cannot read $file"
  }
}
file mkdir [file dirname $out]
set work_dir [file dirname [file normalize $out]]

# =============================================================================
# Scene
# =============================================================================
read_db $checked
set corner_names {SS}
set mode_files   {func constraints/func.sdc}
source flow/backend_common.tcl
read_spef -corner func_SS $spef
source_constraints 1

# =============================================================================
# Paths
# =============================================================================
# The core reset leaves its synchronizer at u_core_reset.u_assert2 and
# u_release2, and since release 2.0 at the port gates' copies of u_assert2,
# and reaches syn_ready and wt_valid through the output logic.
set sources [get_cells -quiet {u_core_reset.u_assert2 u_core_reset.u_release2 u_core_reset.g_gate*.u_assert2}]
if {[llength $sources] == 0} {
  utl::error FLW 982 "no core reset synchronizer flop found"
}
set report [open $out w]
puts $report [format "Core reset to output valids, func_SS, clk period %s ps" $::env(CLK_PERIOD_PS)]
puts $report [format "%-12s %s" database $checked]
puts $report [format "%-12s %s" parasitics $spef]
foreach port {syn_ready wt_valid} {
  set paths [find_timing_paths -path_delay max -from $sources -to [get_ports $port] -group_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 983 "no path from the core reset to $port"
  }
  set path [lindex $paths 0]
  puts $report [format "%-10s slack %7.1f ps  from %s" $port \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $report
foreach port {syn_ready wt_valid} {
  report_checks -path_delay max -from $sources -to [get_ports $port] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out
}
puts "wrote $out"
