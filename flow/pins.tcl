# ----------------------------------------------------------------------
# pins.tcl
# Port sides on the L-shaped outline
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set die_polygon [$block getDieAreaPolygon]
set die_box     [polygon_box $die_polygon]
set die_left    [lindex $die_box 0]
set die_right   [lindex $die_box 2]
lassign [inner_corner $die_polygon] inner_x inner_y

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ======================================================================
# Channelizer link
# ======================================================================

# The link sits on the inner north-facing edge under the notch, where
# the channelizer abuts. place_pins keeps to the outer edges, so these
# pins are placed one by one, centred on the edge and fixed.
set chan_ports [concat \
  [ports_matching chan_valid] [ports_matching chan_ready] [ports_matching chan_first] \
  [ports_matching chan_i*] [ports_matching chan_q*]]
set chan_pitch  10.0
set pin_width   0.28
set pin_length  2.0

# Lowest vertical routing layer above the rails, as for the other edges.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] > 1} {
    break
  }
}
set track_pitch  [expr {double([$layer getPitchX]) / $dbu}]
set track_offset [expr {double([$layer getOffsetX]) / $dbu}]

set chan_span [expr {($die_right - $inner_x) - 2 * $chan_pitch}]
if {[llength $chan_ports] * $chan_pitch > $chan_span} {
  error "the channelizer edge has room for fewer than [llength $chan_ports] pins"
}
set chan_start [expr {($inner_x + $die_right) / 2.0 - ([llength $chan_ports] - 1) * $chan_pitch / 2.0}]
set index 0
foreach name $chan_ports {
  set x [expr {$chan_start + $index * $chan_pitch}]
  set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list $x [expr {$inner_y - $pin_length / 2.0}]] \
    -pin_size [list $pin_width $pin_length]
  incr index
}

# ======================================================================
# Soft-bit stream
# ======================================================================

# West edge, in the channel between the two soft-bit banks, which are
# centred on the height of the notch.
set stream_span 80.0
set stream_low  [expr {$inner_y - $stream_span / 2.0}]
set stream_high [expr {$inner_y + $stream_span / 2.0}]
set_io_pin_constraint -pin_names [ports_matching soft_*] \
  -region [format "left:%.2f-%.2f" $stream_low $stream_high]

# ======================================================================
# Ring, clock, reset and test
# ======================================================================

# South edge of the west arm, under the ring and test logic.
set south_low  [expr {$die_left + 50.0}]
set south_high [expr {$inner_x - 50.0}]
set south_ports [concat \
  [ports_matching ring_*] [ports_matching clk] [ports_matching rst_n] \
  [ports_matching scan_en] [ports_matching test_mode] \
  [ports_matching scan_in*] [ports_matching scan_out*]]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.2f-%.2f" $south_low $south_high]
