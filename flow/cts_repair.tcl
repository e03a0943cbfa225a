# -----------------------------------------------------------------------------
# cts_repair.tcl    repair after the clock tree
# -----------------------------------------------------------------------------
# A session of its own: the tree stage removes the repair buffers that the
# restitch leaves without a load, and the resizer crashed on the next
# repair_design in that session (signal 11 in repairDriver).

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set report_dir $work_dir/reports
file mkdir $report_dir

read_db $work_dir/4_1_tree.odb
source flow/backend_common.tcl
source_constraints 1
estimate_parasitics -placement

# =============================================================================
# Post-tree repair
# =============================================================================
# Both corners are loaded, so setup is repaired at SS and hold at FF. The
# setup margin covers what global routing and extraction took from run 8's
# slack. Hold buffers keep clear of paths within that margin. Each class of
# hold endpoint is repaired to the +10 ps design margin plus the tenth
# percentile of what that class lost from global routing to extraction on
# release 1.0's layout: 2 to 4 ps at scan inputs, 4 ps at other data pins and
# 21 ps on paths from ports (doc/design_review.rst, CS-1).
set setup_margin 30
set hold_margins {scan 14 data 15 port 32}

repair_design
repair_timing -setup \
  -setup_margin $setup_margin \
  -repair_tns 100 \
  -max_buffer_percent 30 \
  -verbose
detailed_placement
estimate_parasitics -placement
repair_hold_at_loads $hold_margins $setup_margin -placement
check_placement -verbose

report_clock_tree cts_repaired
report_stage_slack cts_repaired
report_flavours cts
report_hold_buffers cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_design_area

write_db $work_dir/4_cts.odb
