# -----------------------------------------------------------------------------
# pins.tcl    signal pins at release 1.2's places
# -----------------------------------------------------------------------------

# The block drops into the slot of release 1.2, so every signal pin takes the
# layer and rectangle that release 1.2's LEF gives it. The intake sits between
# lanes 0 and 2 on the west edge, the weights between lanes 1 and 3 on the
# east edge, and the ring, clocks, resets and scan between lanes 2 and 3 on
# the south edge (specification, section 8).
set pin_file [open $pin_lef]
set pin_text [read $pin_file]
close $pin_file

set pin_places {}
set pin_name ""
foreach line [split $pin_text "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    set pin_use ""
    set pin_layer ""
  } elseif {$pin_name eq ""} {
    continue
  } elseif {[regexp {^\s+USE (\S+) ;} $line -> pin_use]} {
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$pin_layer eq ""} {
      set pin_layer $layer
    }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$pin_use eq "SIGNAL" && ![dict exists $pin_places $pin_name]} {
      dict set pin_places $pin_name [list $pin_layer $x0 $y0 $x1 $y1]
    }
  } elseif {[regexp {^  END } $line]} {
    set pin_name ""
  }
}

set pin_block [ord::get_db_block]
set pin_count 0
foreach bterm [$pin_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_places $name]} {
    utl::error FLW 931 "port $name has no pin in $pin_lef"
  }
  lassign [dict get $pin_places $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr pin_count
}
if {$pin_count != [dict size $pin_places]} {
  utl::error FLW 932 "$pin_count ports placed, but $pin_lef has [dict size $pin_places] signal pins"
}
puts "PINS: $pin_count signal pins placed from $pin_lef"
