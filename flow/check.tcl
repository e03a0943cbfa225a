# -----------------------------------------------------------------------------
# check.tcl    CI checks of constraints, macros and supplies
# -----------------------------------------------------------------------------

source flow/load.tcl

set checked $::env(CHECKED)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $checked
read_timing_views
set_layer_parasitics

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "check PASS $name: $detail"
  } else {
    puts "check FAIL $name: $detail"
    incr ::failures
  }
}

# =============================================================================
# Constraints
# =============================================================================
# read_constraints stops on a constraint that matches nothing
set failed [catch {read_constraints constraints/$mode.sdc} message]
result "sdc_matches_$mode" [expr {!$failed}] [expr {$failed ? $message : "every constraint matches"}]

# OpenSTA passes no clock edge through an ICG whose SE is held high, which
# would leave every gated register unclocked in shift mode. The gates' SE pins
# are held low here instead, so that the gates pass the clock as the silicon
# does and the check sees the registers behind them.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set lines [regexp -all -inline -line {^Warning:.*$} $setup_text]
result "check_setup_$mode" [expr {[llength $lines] == 0}] \
  [expr {[llength $lines] ? [join $lines "; "] : "no unconstrained endpoint, unclocked register or loop"}]
puts -nonewline $setup_text

# =============================================================================
# Macros
# =============================================================================
set die      [$block getDieArea]
set macros   {}
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set inst [lindex $macros $index]
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$x % round($macro_grid_x * $dbu) != 0} {
    lappend problems "$name x [expr {$x / double($dbu)}] is off the site grid"
  }
  if {$y % round(0.048 * $dbu) != 0 || ($y != [$die yMin] && [$box yMax] != [$die yMax])} {
    lappend problems "$name y [expr {$y / double($dbu)}] puts its pins off the M4 tracks"
  }
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
result macros_legal [expr {[llength $macros] == 2 * $lanes && [llength $problems] == 0}] \
  "[llength $macros] macros[expr {[llength $problems] ? ": [join $problems {; }]" : " inside the die, on grid, apart"}]"

# =============================================================================
# Supplies
# =============================================================================
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins_connected [expr {[llength $unconnected] == 0}] \
  "[llength $unconnected] supply pins without a net[expr {[llength $unconnected] ? ": [lrange $unconnected 0 4]" : ""}]"

# Cells that global placement has not put on rows yet cannot touch the rails,
# so the grid alone is checked until the cells are legal.
set legal [expr {[info exists ::env(LEGAL)] && $::env(LEGAL)}]
foreach net [list $power_net $ground_net] {
  set options [expr {$legal ? {} : {-floorplanning}}]
  set failed [catch {check_power_grid -net $net {*}$options} message]
  result "power_grid_$net" [expr {!$failed}] [expr {$failed ? $message : "connected[expr {$legal ? "" : ", grid only"}]"}]
}

# =============================================================================
# Placement
# =============================================================================
if {$legal} {
  set failed [catch {check_placement -verbose} message]
  result placement_legal [expr {!$failed}] [expr {$failed ? $message : "legal"}]
}

puts "checks failed: $failures"
if {$failures} {
  exit 1
}
