# -----------------------------------------------------------------------------
# place.tcl    global placement with scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl
load_checkpoint 2_3_pdn.odb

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
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_checkpoint 3_1_global.odb
