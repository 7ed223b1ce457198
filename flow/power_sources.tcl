# ----------------------------------------------------------------------
# power_sources.tcl
# Supply feed points at the met5 strap ends
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]

read_db $::env(SOURCES_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

lassign [polygon_box [$block getDieAreaPolygon]] die_left die_bottom die_right die_top
lassign [inner_corner [$block getDieAreaPolygon]] inner_x inner_y

# A strap end is fed where it comes within this distance of an outer
# edge. The notch edges face the channelizer, so they feed nothing.
set edge_reach 20.0

# ======================================================================
# Strap ends
# ======================================================================

# A horizontal strap is fed at the west edge, or at the east edge of the
# south arm; a vertical one at the south edge, or at the north edge of
# the west arm.
proc on_outer_edge {x y horizontal} {
  global die_left die_bottom die_right die_top inner_x inner_y edge_reach
  if {$horizontal} {
    return [expr {$x - $die_left < $edge_reach || ($die_right - $x < $edge_reach && $y < $inner_y)}]
  }
  return [expr {$y - $die_bottom < $edge_reach || ($die_top - $y < $edge_reach && $x < $inner_x)}]
}

set lines {}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set x1 [expr {double([$box xMin]) / $dbu}]
      set y1 [expr {double([$box yMin]) / $dbu}]
      set x2 [expr {double([$box xMax]) / $dbu}]
      set y2 [expr {double([$box yMax]) / $dbu}]
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      if {$horizontal} {
        set middle [expr {($y1 + $y2) / 2.0}]
        set ends [list [list $x1 $middle] [list $x2 $middle]]
      } else {
        set middle [expr {($x1 + $x2) / 2.0}]
        set ends [list [list $middle $y1] [list $middle $y2]]
      }
      foreach end $ends {
        lassign $end x y
        if {[on_outer_edge $x $y $horizontal]} {
          lappend points [format {["met5", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  set points [lsort -unique -dictionary $points]
  puts "Power sources: $net_name has [llength $points] strap ends on outer edges"
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}

set stream [open $::env(SOURCES_OUT) w]
puts $stream [join $lines "\n"]
close $stream
