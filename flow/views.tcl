# -----------------------------------------------------------------------------
# views.tcl    hand-off views of the final block
# -----------------------------------------------------------------------------
# VIEW selects one session: "layout" writes the netlist, SPEF, SDC and LEF,
# "SS" or "FF" writes that corner's Liberty.

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set final_name [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "6_final"}]
set view       $::env(VIEW)
set view_dir   $work_dir/views
file mkdir $view_dir

read_db $work_dir/$final_name.odb

# =============================================================================
# Layout views
# =============================================================================
if {$view eq "layout"} {
  set mode_files {func constraints/func.sdc}
  source flow/backend_common.tcl
  source_constraints 1

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/$design_name.v
  write_sdc -no_timestamp $view_dir/$design_name.sdc

  # The routing blockages over the M7 channels are the floorplan's own means
  # of keeping them clear. They come out before the abstract is written, so
  # that the channels stand free in the LEF rather than as obstructions.
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $channel_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $view_dir/$design_name.lef

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design_name.spef
  exit
}

# =============================================================================
# Timing model of one corner
# =============================================================================
# The views are written from the constraints without their set_driving_cell.
# Left in, the port driver's delay is folded into every arc from the clock
# port, and the top would read hold from the block as better than it is.
set corner_names [list $view]
set mode_files   {func constraints/func.sdc}
source flow/backend_common.tcl
rename set_driving_cell ""
proc set_driving_cell {args} {}
source_constraints 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design_name}_$view.spef
read_spef $view_dir/${design_name}_$view.spef
file delete $view_dir/${design_name}_$view.spef

report_stage_slack view_$view
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $view_dir/${design_name}_$view.lib
