# ----------------------------------------------------------------------
# floorplan.tcl
# L-shaped die and core outline
# ----------------------------------------------------------------------

# ======================================================================
# Outline
# ======================================================================

# The channelizer owns the north-east quarter of the bounding box.
set die_width     2972.5
set die_height    2342.0
set notch_width   [expr {$die_width / 2.0}]
set notch_height  [expr {$die_height / 2.0}]
set core_margin   10.0

# ======================================================================
# Site grid
# ======================================================================

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set dbu_per_um  [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width  [expr {double([$site getWidth]) / $dbu_per_um}]
set row_height  [expr {double([$site getHeight]) / $dbu_per_um}]

# Every corner of die and core lies on the site grid, and the core is
# inset by the same margin on every edge, inner edges included. Rows
# then end exactly at the notch, and the core's inner corner follows
# from the die polygon and the core's bounding box.
proc on_grid {value step} {
  return [format %.3f [expr {round($value / $step) * $step}]]
}

set die_right   [on_grid $die_width $site_width]
set die_top     [on_grid $die_height $row_height]
set inner_x     [on_grid [expr {$die_width - $notch_width}] $site_width]
set inner_y     [on_grid [expr {$die_height - $notch_height}] $row_height]
set margin_x    [format %.3f [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]]
set margin_y    [format %.3f [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]]

# ======================================================================
# Polygons
# ======================================================================

set ::env(DIE_AREA) [list \
  0.0         0.0 \
  $die_right  0.0 \
  $die_right  $inner_y \
  $inner_x    $inner_y \
  $inner_x    $die_top \
  0.0         $die_top]

set ::env(CORE_AREA) [list \
  $margin_x                          $margin_y \
  [expr {$die_right - $margin_x}]    $margin_y \
  [expr {$die_right - $margin_x}]    [expr {$inner_y - $margin_y}] \
  [expr {$inner_x - $margin_x}]      [expr {$inner_y - $margin_y}] \
  [expr {$inner_x - $margin_x}]      [expr {$die_top - $margin_y}] \
  $margin_x                          [expr {$die_top - $margin_y}]]

puts "Outline: die $die_right x $die_top um, notch corner at ($inner_x, $inner_y)"
