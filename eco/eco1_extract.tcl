# -----------------------------------------------------------------------------
# eco1_extract.tcl    extraction of the ECO layout, in a session of its own
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir $::env(ECO_DIR)

read_db $work_dir/7_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/7_eco_timing.spef
