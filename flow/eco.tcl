# -----------------------------------------------------------------------------
# eco.tcl    timing ECO on the routed block by threshold-flavour swaps
# -----------------------------------------------------------------------------
# Runs after detailed routing on every build. The routed block is extracted
# and both modes are timed at SS and FF. What still misses is repaired by
# swapping cells for their twins of another threshold flavour, which have the
# same outline and pins in the kit, so that no wire moves and no net is
# routed again:
#   setup  LVT cells on a failing path become SLVT (faster),
#   hold   one LVT cell on a failing path becomes RVT (slower), taken from
#          the end of the path, and only where its setup slack can spare it.
#          A scan input fed from the previous flop of its chain, straight
#          or through a delay cell that is already RVT, has no such cell
#          left, so the launching flop itself becomes RVT where every path
#          from it has setup to spare.
#   slew   drivers of pins near the slew limit, and of clock pins near the
#          clock slew limit, become SLVT. Clock gates and clock buffers are
#          among them, and their registers are then clocked earlier.
# The hold endpoints come from flow/eco_check.tcl, which times FF alone.
# With nothing to repair the routed database passes on unchanged.
#
# OpenSTA cannot expand a path again once a cell on it has been replaced, so
# each session makes one round of swaps from one timing run, and
# flow/eco_rounds.sh runs sessions until one finds nothing to repair. The
# first round extracts the routed block; the later ones read its SPEF, since
# no wire changes.

source flow/settings.tcl
set_thread_count $thread_count
set work_dir   [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : $flow_dir}]
set report_dir $work_dir/reports
file mkdir $report_dir

set round    $::env(ECO_ROUND)
set eco_spef $work_dir/5_3_eco.spef

# Round 0 only extracts the routed block into a SPEF and writes no database:
# extraction drops the router's patches from the database it works on, and
# a database written after it misses them (thousands of corner-spacing and
# via-enclosure markers at sign-off).
if {$round == 0} {
  read_db $work_dir/5_2_route.odb
  source flow/backend_common.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_spef
  exit
}

if {$round == 1} {
  read_db $work_dir/5_2_route.odb
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
} else {
  read_db $work_dir/5_3_eco.odb
}
source flow/backend_common.tcl
source_constraints 1

# =============================================================================
# Extracted parasitics
# =============================================================================
# One extraction serves both corners; each scene reads it on its own.
foreach scene $scene_names {
  read_spef -corner $scene $eco_spef
}
report_stage_slack eco_round_$round
report_flavours eco_round_$round

# =============================================================================
# Settings
# =============================================================================
# Setup margin in ps over the extracted timing of this session: the release
# gate of the specification (section 11), +27.1, plus the offset between
# this session and sign-off on release 1.0's layout, where this session read
# setup 1.9 ps above sign-off. The hold margin is in flow/eco_check.tcl. The
# SLVT share stays well under the 25% limit of the specification.
set setup_margin        30.0
set hold_setup_spare    40.0
set slvt_ceiling        0.15

set swap_log [open $report_dir/eco_swaps.txt [expr {$round == 1 ? "w" : "a"}]]
if {$round == 1} {
  puts $swap_log "# ECO flavour swaps: round kind instance from to"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The twin of an LVT master in another flavour, or "" where the kit has none
proc twin_master {master suffix} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  set lib_cells [get_lib_cells -quiet */${base}_ASAP7_75t_$suffix]
  if {![llength $lib_cells]} {
    return ""
  }
  return [lindex $lib_cells 0]
}

# Instances on the data part of a path, from its start to its end, that may
# change flavour: combinational cells and buffers, no register or clock gate.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set master [get_name [$inst cell]]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TAP)} $master]} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc cell_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc swap {round kind name suffix} {
  set inst [get_cells $name]
  set master [get_name [$inst cell]]
  set target [twin_master $master $suffix]
  if {$target eq ""} {
    return 0
  }
  replace_cell $inst $target
  puts $::swap_log "$round $kind $name $master [get_name $target]"
  return 1
}

# =============================================================================
# Slew: drivers of pins near the Liberty limit become SLVT
# =============================================================================
# Sign-off extracts on its own and read slews up to 2% above what this session
# reads, so pins within the margin of the limit count too. The tighter limit
# holds in this session only.
set slew_limit_ps 300

# A flop may drive such a net too: in run 15 a scan flop (SDFHx1) drove a
# placement buffer, an inverter and the next flop's scan input over a long
# wire, at 338 ps of slew at SS. A flop becomes SLVT for slew only where every
# path through its outputs keeps this much hold slack, since its SLVT twin
# launches earlier.
set slew_flop_hold_spare 26.0
proc hold_spare {inst} {
  set spare 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set spare [expr {min($spare, $slack)}]
    }
  }
  return $spare
}
set_max_transition $slew_limit_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set name [get_full_name [get_cells -of_objects $driver]]
  set master [get_name [[get_cells $name] cell]]
  if {[regexp {^(ICG|fakeram)} $master]} continue
  if {[regexp {^(SDF|DFF)} $master] && [hold_spare [get_cells $name]] < $slew_flop_hold_spare} continue
  if {$name ni $slew_drivers} {
    lappend slew_drivers $name
  }
}
puts "ECO: [llength $slew_drivers] drivers of pins within [expr {320 - $slew_limit_ps}] ps of the slew limit"

# =============================================================================
# Clock slew: drivers of clock pins near the limit become SLVT
# =============================================================================
# Sign-off limits the slew at every clock pin to 60 ps at TT. The tree
# builder hung one register of run 28 on a trunk net, 40 um from its BUFx16f,
# at 68.5 ps at SS and 61.4 ps at TT; this session times SS, so its limit is
# 66 ps there, read as the worst over the loaded scenes, which is SS. The
# SLVT twin of the driver drives the net harder. The swap moves the clock of
# everything below the driver earlier: at 62 ps the ECO made seven drivers
# SLVT, five of them clock gates, and hold at FF fell to +3.3 ps.
set clock_slew_limit_ps 66.0
set clock_drivers {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_slew_limit_ps} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set name [get_full_name [get_cells -of_objects $driver]]
  if {$name ni $clock_drivers} {
    lappend clock_drivers $name
  }
}
puts "ECO: [llength $clock_drivers] drivers of clock pins over $clock_slew_limit_ps ps at SS"

# =============================================================================
# Failing paths, all found before any swap
# =============================================================================
# A search drops the paths of the one before it, so each set is read out
# before the next is searched.
set setup_paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -slack_max $setup_margin]
set setup_count [llength $setup_paths]

# Setup: every LVT cell of a failing path becomes SLVT, while the SLVT share
# stays under its ceiling
set setup_cells {}
lassign [cell_count] total slvt
if {$slvt > $slvt_ceiling * $total} {
  utl::warn FLW 930 "SLVT share at [expr {100.0 * $slvt / $total}]%, no setup swaps"
} else {
  foreach path $setup_paths {
    foreach name [path_cells $path] {
      if {$name ni $setup_cells} {
        lappend setup_cells $name
      }
    }
  }
}

unset setup_paths

# Hold: the LVT cell nearest the end of a failing path that has setup slack
# to spare becomes RVT. The path is followed back from its endpoint through
# the input with the least hold slack, since OpenSTA can crash expanding a
# hold path that starts at a port timed from a reference pin. The endpoints
# are those that flow/eco_check.tcl found at FF before this round.
set hold_ends {}
set file [open $::env(ECO_HOLD_ENDS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^[-0-9.]+ (\S+)$} $line -> end]} {
    lappend hold_ends $end
  }
}
close $file
set hold_count [llength $hold_ends]

# Slack properties come in the constraints' unit, ps
proc setup_spare {inst} {
  set spare 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set spare [expr {min($spare, $slack)}]
    }
  }
  return $spare
}

set hold_cells {}
foreach end $hold_ends {
  set pin [get_pins -quiet $end]
  for {set depth 0} {$depth < 8 && [llength $pin]} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set master [get_name [$inst cell]]
    if {[regexp {^SDF} $master] && [string match */SI $end]} {
      if {$name ni $hold_cells && [twin_master $master R] ne "" \
          && [setup_spare $inst] >= $hold_setup_spare} {
        lappend hold_cells $name
      }
      break
    }
    if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} break
    if {$name ni $setup_cells && $name ni $hold_cells \
        && [twin_master $master R] ne "" && [setup_spare $inst] >= $hold_setup_spare} {
      lappend hold_cells $name
      break
    }
    # One step back, through the input with the least hold slack
    set pin {}
    set least 1e30
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $least} {
        set least $slack
        set pin $input
      }
    }
  }
}

# =============================================================================
# Swaps
# =============================================================================
set setup_swaps 0
foreach name $setup_cells {
  incr setup_swaps [swap $round setup $name SL]
}
set slew_swaps 0
foreach name $slew_drivers {
  if {$name ni $setup_cells} {
    incr slew_swaps [swap $round slew $name SL]
  }
}
set hold_swaps 0
foreach name $hold_cells {
  incr hold_swaps [swap $round hold $name R]
}
set clock_swaps 0
foreach name $clock_drivers {
  incr clock_swaps [swap $round clock $name SL]
}
close $swap_log
puts "ECO: round $round, $setup_count setup and $hold_count hold endpoints within margin"
if {$setup_count + $hold_count + $slew_swaps + $clock_swaps == 0} {
  puts "ECO: clean"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/eco_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report_dir/eco_hold.rpt
} elseif {$setup_swaps + $hold_swaps + $slew_swaps + $clock_swaps == 0} {
  puts "ECO: stuck, no cell left to swap on the endpoints within margin"
}
lassign [cell_count] total slvt
puts [format "ECO: %d cells to SLVT for setup, %d for slew, %d for clock slew, %d cells to RVT; SLVT share %.2f%%" \
  $setup_swaps $slew_swaps $clock_swaps $hold_swaps [expr {100.0 * $slvt / $total}]]

write_db $work_dir/5_3_eco.odb
