# -----------------------------------------------------------------------------
# eco_shapes.tcl    boxes and wires of named instances
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================
foreach name {CHECKED NAMES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set"
  }
}
set checked $::env(CHECKED)
set names   $::env(NAMES)
set out     $::env(OUT)
foreach file [list $checked $names] {
  if {![file readable $file]} {
    utl::error FLW 971 "cannot read $file"
  }
}

file mkdir [file dirname $out]
read_db $checked
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Names are taken as the netlist writes them. The database keeps the DEF's
# escaped brackets, so a name not found as given is tried escaped.
set instances {}
set file [open $names]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 972 "no instance $name in $checked"
  }
  lappend instances $inst
}
close $file
if {$instances eq {}} {
  utl::error FLW 973 "$names names no instance"
}

# =============================================================================
# Shapes
# =============================================================================
set report [open $out w]
proc emit {layer x1 y1 x2 y2 owner} {
  puts $::report [format "%-6s %9.3f %9.3f %9.3f %9.3f %s" $layer \
    [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] \
    [expr {$x2 / double($::dbu)}] [expr {$y2 / double($::dbu)}] $owner]
}

# Cells
set nets {}
foreach inst $instances {
  set box [$inst getBBox]
  emit cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
}

# Routed nets
# Supply nets are skipped, since every cell joins them and their straps are
# the power grid. MAX_FANOUT, when set, leaves out nets of larger fanout,
# such as clock leaves and scan enables, whose wires cross the whole window.
# A via is written as its cut boxes, placed from the offset between its
# shape and its own bounding box.
set max_fanout -1
if {[info exists ::env(MAX_FANOUT)] && $::env(MAX_FANOUT) ne ""} {
  set max_fanout $::env(MAX_FANOUT)
}
set counts [dict create nets 0 wires 0 vias 0 skipped 0]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net $nets {
  if {[$net getSigType] in {POWER GROUND}} continue
  set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  if {$max_fanout >= 0 && $fanout > $max_fanout} {
    puts $report "# [$net getName] skipped, fanout $fanout"
    dict incr counts skipped
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::warn FLW 974 "net [$net getName] has no detailed route"
    continue
  }
  dict incr counts nets
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        emit [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] [$net getName]
        dict incr counts wires
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set frame [$via getBBox]
      set dx [expr {[$shape xMin] - [$frame xMin]}]
      set dy [expr {[$shape yMin] - [$frame yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        emit [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] [$net getName]
      }
      dict incr counts vias
    }
  }
}
close $report

puts [format "wrote %s: %d cells, %d nets (%d skipped), %d wire segments, %d vias" $out \
  [llength $instances] [dict get $counts nets] [dict get $counts skipped] \
  [dict get $counts wires] [dict get $counts vias]]
