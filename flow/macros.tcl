# ----------------------------------------------------------------------
# macros.tcl
# SRAM placement, halos and placement blockages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ======================================================================
# Spacing
# ======================================================================

set edge_clearance   40.0
set column_gap       80.0
set cic_band        100.0
set ring_channel_min 120.0
set survivor_lift    80.0
set survivor_channel 100.0
set stream_channel  120.0
set halo_width       10.0
set channel_limit   150.0

# ======================================================================
# Outline
# ======================================================================

set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
lassign [core_inner_corner $block] core_inner_x core_inner_y
set die_inner_y [lindex [inner_corner [$block getDieAreaPolygon]] 1]

# ======================================================================
# Procedures
# ======================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc master_size {master_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] \
               [expr {double([$master getHeight]) / $dbu}]]
}

# Bottom edge for a macro whose top edge is moved up or down to 0.8 um
# above a multiple of 6.9 um, where SRAM columns routed cleanly.
proc bottom_for_top {top height direction} {
  set top_pitch  6.9
  set top_offset 0.8
  set steps [expr {($top - $top_offset) / $top_pitch}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * $top_pitch + $top_offset - $height}]
}

proc site_snap {x direction} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  if {$direction eq "up"} {
    return [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

proc place_sram {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-50s %-40s %9.2f %9.2f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# ======================================================================
# Sample ring banks
# ======================================================================

# A 2 x 2 array in the south-east arm. Read ports (north face) look into
# the channel between the rows, so the upper row is mirrored.
set ring_master sky130_sram_2kbyte_1rw1r_32x512_8
set ring_banks  [macros_of $ring_master]
lassign [master_size $ring_master] ring_width ring_height
if {[llength $ring_banks] != 4} {
  error "expected 4 instances of $ring_master, found [llength $ring_banks]"
}

set ring_right_x [site_snap [expr {$core_right - $edge_clearance - $ring_width}] down]
set ring_left_x  [site_snap [expr {$ring_right_x - $column_gap - $ring_width}] down]
set ring_lower_y [bottom_for_top [expr {$core_bottom + $edge_clearance + $ring_height}] $ring_height up]
set ring_upper_y [bottom_for_top [expr {$core_inner_y - $cic_band}] $ring_height down]
set ring_channel [expr {$ring_upper_y - $ring_lower_y - $ring_height}]
if {$ring_channel < $ring_channel_min} {
  error [format "the read channel between the ring rows is %.2f um" $ring_channel]
}

place_sram [lindex $ring_banks 0] $ring_left_x  $ring_lower_y R0
place_sram [lindex $ring_banks 1] $ring_right_x $ring_lower_y R0
place_sram [lindex $ring_banks 2] $ring_left_x  $ring_upper_y MX
place_sram [lindex $ring_banks 3] $ring_right_x $ring_upper_y MX

# ======================================================================
# Survivor banks
# ======================================================================

# Stacked against the inner west-facing edge, just north of the elbow,
# with the trellis region below them and read ports facing each other.
set survivor_master sky130_sram_1kbyte_1rw1r_32x256_8
set survivor_banks  [macros_of $survivor_master]
lassign [master_size $survivor_master] survivor_width survivor_height
if {[llength $survivor_banks] != 2} {
  error "expected 2 instances of $survivor_master, found [llength $survivor_banks]"
}

set survivor_x [site_snap [expr {$core_inner_x - $edge_clearance - $survivor_width}] down]
set survivor_lower_y [bottom_for_top \
  [expr {$core_inner_y + $survivor_lift + $survivor_height}] $survivor_height up]
set survivor_upper_y [bottom_for_top \
  [expr {$survivor_lower_y + 2 * $survivor_height + $survivor_channel}] $survivor_height up]

place_sram [lindex $survivor_banks 0] $survivor_x $survivor_lower_y R0
place_sram [lindex $survivor_banks 1] $survivor_x $survivor_upper_y MX

# ======================================================================
# Soft-bit banks
# ======================================================================

# Against the west edge on either side of the stream pins, read ports
# facing the channel that the pins enter.
set soft_master sky130_sram_1kbyte_1rw1r_8x1024_8
set soft_banks  [macros_of $soft_master]
lassign [master_size $soft_master] soft_width soft_height
if {[llength $soft_banks] != 2} {
  error "expected 2 instances of $soft_master, found [llength $soft_banks]"
}

# The stream channel is centred on the height of the notch, where
# pins.tcl puts the stream pins.
set soft_x [site_snap [expr {$core_left + $edge_clearance}] up]
set stream_center $die_inner_y
set soft_lower_y [bottom_for_top [expr {$stream_center - $stream_channel / 2.0}] $soft_height down]
set soft_upper_y [bottom_for_top \
  [expr {$stream_center + $stream_channel / 2.0 + $soft_height}] $soft_height up]

place_sram [lindex $soft_banks 0] $soft_x $soft_lower_y R0
place_sram [lindex $soft_banks 1] $soft_x $soft_upper_y MX

# ======================================================================
# Clearance
# ======================================================================

# Every face keeps edge_clearance from the L core's boundary, so an
# outline too small for this arrangement stops here.
set macros [concat $ring_banks $survivor_banks $soft_banks]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set room [expr {min($x1 - $core_left, $y1 - $core_bottom, $core_right - $x2, $core_top - $y2)}]
  if {$x2 > $core_inner_x - $edge_clearance && $y2 > $core_inner_y - $edge_clearance} {
    set room [expr {min($room, max($core_inner_x - $x2, $core_inner_y - $y2))}]
  }
  if {$room < $edge_clearance - 1e-3} {
    error [format "%s is %.2f um from the core edge" [$inst getName] $room]
  }
}

# ======================================================================
# Halos
# ======================================================================

# Rows are cut back from every SRAM, so that cells stay off the pin
# faces and the router can reach every pin. Row pieces under 14 um would
# get no tap and are dropped.
cut_rows -halo_width_x $halo_width -halo_width_y $halo_width -row_min_width 14.0

# ======================================================================
# Channel blockages
# ======================================================================

# Soft blockages over every gap narrower than channel_limit between two
# SRAMs that face each other, since logic packed there congests the
# channel mouths.
set halo  [expr {round($halo_width * $dbu)}]
set limit [expr {round($channel_limit * $dbu)}]
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x1 [expr {max([$a xMin], [$b xMin])}]
    set overlap_x2 [expr {min([$a xMax], [$b xMax])}]
    set overlap_y1 [expr {max([$a yMin], [$b yMin])}]
    set overlap_y2 [expr {min([$a yMax], [$b yMax])}]
    set region {}
    if {$overlap_y2 > $overlap_y1} {
      set gap_x1 [expr {min([$a xMax], [$b xMax])}]
      set gap_x2 [expr {max([$a xMin], [$b xMin])}]
      if {$gap_x2 > $gap_x1 && $gap_x2 - $gap_x1 < $limit} {
        set region [list [expr {$gap_x1 + $halo}] $overlap_y1 [expr {$gap_x2 - $halo}] $overlap_y2]
      }
    } elseif {$overlap_x2 > $overlap_x1} {
      set gap_y1 [expr {min([$a yMax], [$b yMax])}]
      set gap_y2 [expr {max([$a yMin], [$b yMin])}]
      if {$gap_y2 > $gap_y1 && $gap_y2 - $gap_y1 < $limit} {
        set region [list $overlap_x1 [expr {$gap_y1 + $halo}] $overlap_x2 [expr {$gap_y2 - $halo}]]
      }
    }
    if {$region ne {}} {
      set blockage [odb::dbBlockage_create $block {*}$region]
      $blockage setSoft
      puts "Soft blockage between [$first getName] and [$second getName]"
    }
  }
}

# ======================================================================
# Notch
# ======================================================================

# Global placement spreads cells over the core's bounding box, and the
# channelizer pins pull their loads into the notch. A hard blockage over
# the notch keeps them in the L until the rows take over.
set die [$block getDieArea]
odb::dbBlockage_create $block \
  [expr {round($core_inner_x * $dbu)}] [expr {round($core_inner_y * $dbu)}] \
  [$die xMax] [$die yMax]
