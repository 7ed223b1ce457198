# ----------------------------------------------------------------------
# outline.tcl
# Queries on the L-shaped die and core polygons
# ----------------------------------------------------------------------

# Vertices of a polygon in microns, without the closing repeat.
# OpenROAD returns a vector object and the router a Tcl list, so both
# forms are accepted.
proc polygon_points {polygon} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set raw [$polygon getPoints]
  set points {}
  if {[catch {$raw size} count] == 0} {
    for {set i 0} {$i < $count} {incr i} {
      set point [$raw get $i]
      lappend points [list [expr {double([$point x]) / $dbu}] [expr {double([$point y]) / $dbu}]]
    }
  } else {
    foreach point $raw {
      lassign $point x y
      lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# Bounding box {x1 y1 x2 y2} of a polygon in microns.
proc polygon_box {polygon} {
  set xs {}
  set ys {}
  foreach point [polygon_points $polygon] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The concave corner of the L, which is the south-west corner of the
# notch. Returns {} for a rectangle.
proc inner_corner {polygon} {
  lassign [polygon_box $polygon] x1 y1 x2 y2
  foreach point [polygon_points $polygon] {
    lassign $point x y
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $point
    }
  }
  return {}
}

# Inner corner of the core, which is inset from the die's inner corner
# by the margins of the north and east edges.
proc core_inner_corner {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [polygon_box [$block getDieAreaPolygon]] die_left die_bottom die_right die_top
  lassign [inner_corner [$block getDieAreaPolygon]] inner_x inner_y
  set core [$block getCoreArea]
  set margin_x [expr {$die_right - double([$core xMax]) / $dbu}]
  set margin_y [expr {$die_top - double([$core yMax]) / $dbu}]
  return [list [expr {$inner_x - $margin_x}] [expr {$inner_y - $margin_y}]]
}
