# ----------------------------------------------------------------------
# check_placed.tcl
# Constraints, placement, macros and supplies of a placed layout
# ----------------------------------------------------------------------

set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "PROBLEM: $text"
}

# Lines of logger output that are warnings or errors.
proc complaints {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR|Warning:|Error:}]
}

# ======================================================================
# Database
# ======================================================================

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
puts "Checking [$block getName] from $::env(CHECK_DB) against $::env(CHECK_SDC)"

# ======================================================================
# Constraints
# ======================================================================

# A constraint that names nothing is only a warning to the timer.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set read_messages [utl::teeStringEnd]
foreach line [complaints $read_messages] {
  problem "constraints: $line"
}

utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
foreach line [split [string trim $setup_messages] "\n"] {
  if {[string trim $line] ne ""} {
    problem "timing setup: [string trim $line]"
  }
}

# ======================================================================
# Placement
# ======================================================================

if {[catch {check_placement -verbose} message]} {
  problem "placement: $message"
}

# ======================================================================
# Macros
# ======================================================================

set grid [$tech getManufacturingGrid]
set dbu  [$tech getDbUnitsPerMicron]
set die  [$block getDieAreaPolygon]
set die_points {}
set raw_points [$die getPoints]
if {[catch {$raw_points size} count] == 0} {
  for {set i 0} {$i < $count} {incr i} {
    set point [$raw_points get $i]
    lappend die_points [list [$point x] [$point y]]
  }
} else {
  set die_points $raw_points
}
if {[lindex $die_points 0] eq [lindex $die_points end]} {
  set die_points [lrange $die_points 0 end-1]
}

# Whether a point lies inside or on the edge of the die polygon.
proc inside_die {x y} {
  global die_points
  set inside 0
  set count [llength $die_points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die_points $i] x1 y1
    lassign [lindex $die_points [expr {($i + 1) % $count}]] x2 y2
    if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)) ||
        ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
      return 1
    }
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "Macros: [llength $macros]"

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    problem "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    problem "macro $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um is off the manufacturing grid"
  }
  foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
    if {![inside_die $px $py]} {
      problem "macro $name reaches outside the die at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) um"
      break
    }
  }
  foreach point $die_points {
    lassign $point px py
    if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
      problem "macro $name covers the die corner at ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}]) um"
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      problem "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ======================================================================
# Supplies
# ======================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    } elseif {[$net getSigType] ne $kind} {
      problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
if {$open_pins > 10} {
  problem "[expr {$open_pins - 10}] more supply pins are unconnected"
}

set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName]} message]} {
    problem "power grid of [$net getName]: $message"
  }
}
if {$supplies == 0} {
  problem "the design has no supply net"
}

# ======================================================================
# Timing at placement
# ======================================================================

source $::env(CHECK_RC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

# ======================================================================
# Result
# ======================================================================

puts "check_placed: [llength $problems] problems"
if {[llength $problems]} {
  exit 1
}
