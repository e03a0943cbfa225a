# -----------------------------------------------------------------------------
# load.tcl    views, checkpoints and constraints for OpenROAD stages
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

# The first Liberty read sets the units, so the ps and fF cell libraries come
# ahead of the SRAM view, whose units are ns and pF. The kit's output-pin
# timing groups (STA-1212) are harmless, and the RVT cells without LEF
# (ORD-2056) stay unused as intended.
proc read_timing_views {} {
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach lib [concat $::slow_libs [list $::driver_lib $::macro_lib]] {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::macro_lef
}

# A constraint that names nothing is an error, not a warning
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc: [llength $unmatched] constraints match nothing"
  }
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc load_checkpoint {odb} {
  read_db $::flow_dir/$odb
  read_timing_views
  read_constraints constraints/func.sdc
  set_layer_parasitics
  set_dont_use $::dont_use_cells
  unset_dont_use [get_lib_cells [lmap cell $::scan_flop_sizes {string cat */ $cell}]]
}

proc write_checkpoint {odb} {
  write_db $::flow_dir/$odb
  puts "checkpoint $::flow_dir/$odb"
}
