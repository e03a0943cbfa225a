# -----------------------------------------------------------------------------
# eco1_extract.tcl    extraction of an ECO database, in a session of its own
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir $::env(ECO_DIR)
set input    [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "7_eco.odb"}]
set output   [expr {[info exists ::env(EXTRACT_OUTPUT)] ? $::env(EXTRACT_OUTPUT) : "7_eco_timing.spef"}]

read_db $work_dir/$input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/$output
