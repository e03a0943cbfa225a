# -----------------------------------------------------------------------------
# hold_buffers.tcl    hold buffers on setup-critical paths of a database
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4
set work_dir [file dirname $::env(CHECKED)]
set checked  $::env(CHECKED)
set spef     $::env(SPEF)

foreach file [list $checked $spef] {
  if {![file readable $file]} {
    utl::error FLW 930 "cannot read $file"
  }
}

read_db $checked
foreach {suffix} {SL R} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} {
    read_lef $lef_dir/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
}
source flow/backend_common.tcl
source_constraints 1
foreach scene $scene_names {
  read_spef -corner $scene $spef
}
report_stage_slack checked
report_hold_buffers checked

# Each hold buffer under 50 ps, with its master and slack
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {$slack ne "INF" && $slack < 50.0} {
    puts [format "CRITICAL %-24s %-22s %7.1f ps" [$inst getName] [[$inst getMaster] getName] $slack]
  }
}
