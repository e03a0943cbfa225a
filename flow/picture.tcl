# -----------------------------------------------------------------------------
# picture.tcl    layout picture of a checkpoint
# -----------------------------------------------------------------------------

source flow/settings.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_place.odb"}]
read_db $flow_dir/$checkpoint

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# Cells, macros, pins and the M7 channels, without the supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/Routing" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 1400 $flow_dir/reports/[file rootname $checkpoint].png
puts "picture $flow_dir/reports/[file rootname $checkpoint].png"
