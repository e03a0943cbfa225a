# -----------------------------------------------------------------------------
# finish.tcl    fill, final database, DEF, GDS and routed timing
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set work_dir    [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set input_name  [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_3_eco"}]
set output_name [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "6_final"}]
set report_dir  $work_dir/reports
file mkdir $report_dir

read_db $work_dir/$input_name.odb
source flow/backend_common.tcl

# =============================================================================
# Net names
# =============================================================================
# Verilog keeps nets and instances in one name space, and the netlist readers
# of the simulators and of sign-off refuse a net and a cell of one name.
# insert_buffer numbers its buffers and nets apart, so hold_load10000 can name
# a buffer and an unrelated net. Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "FINISH: $renamed nets renamed apart from instances of the same name"

# =============================================================================
# Fill
# =============================================================================
# Plain fillers only: decap cells carry M1 shapes that can break spacing to
# wires that are already routed. Each flavour in use gets its own fillers.
set filler_masters {}
foreach flavour $flavours {
  set suffix [dict get {LVT L SLVT SL RVT R} $flavour]
  lappend filler_masters FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# =============================================================================
# Database, DEF and netlist
# =============================================================================
# Everything is written before extraction, which drops the router's patches.
write_db $work_dir/$output_name.odb
write_def $work_dir/$output_name.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "CORE_SPACER" [$master getType]] || [string match "CORE_WELLTAP" [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $work_dir/$output_name.v

# =============================================================================
# GDS
# =============================================================================
# The DEF is streamed with the platform's layer map, and each kit cell is
# kept as an instance of its drawn layout. The macro has no layout.
set lef_files [list $tech_lef $macro_lef]
set cell_gds  {}
foreach flavour $flavours {
  set suffix [dict get {LVT L SLVT SL RVT R} $flavour]
  lappend lef_files $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  lappend cell_gds  $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}
exec klayout -zz -r flow/def2gds.py \
  -rd def_file=$work_dir/$output_name.def \
  -rd gds_file=$work_dir/$output_name.gds \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join $lef_files] \
  -rd cell_gds=[join $cell_gds] \
  -rd top=$design_name \
  -rd empty_cells=fakeram.* >@ stdout 2>@ stderr

exec klayout -zz -r flow/layout_image.py \
  -rd gds_file=$work_dir/$output_name.gds \
  -rd png_file=$work_dir/$output_name.png \
  -rd layer_file=$platform_dir/KLayout/asap7.lyp \
  -rd width=800 >@ stdout 2>@ stderr

# =============================================================================
# Routed timing
# =============================================================================
# One extraction serves both corners, since the kit has one set of rules. Each
# corner reads it on its own, or the fast corner keeps stale wire delays.
source_constraints 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/$output_name.spef
foreach scene $scene_names {
  read_spef -corner $scene $work_dir/$output_name.spef
}

report_clock_tree final
report_stage_slack final
report_flavours final
report_hold_buffers final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area
