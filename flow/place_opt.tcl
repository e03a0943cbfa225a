# -----------------------------------------------------------------------------
# place_opt.tcl    electrical and timing repair, detailed placement
# -----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 3_1_global.odb

# =============================================================================
# Electrical repair
# =============================================================================
estimate_parasitics -placement
repair_design
detailed_placement

# =============================================================================
# Setup repair
# =============================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint 3_place.odb
