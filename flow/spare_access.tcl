# ----------------------------------------------------------------------
# spare_access.tcl
# Routing blockages over the open pins of spares
# ----------------------------------------------------------------------

# A metal-only ECO reaches a spare's output through a new contact on its
# li1 pin. The router would run met1 over pins that no net uses, so each
# open pin of a spare (outputs, diode pins) keeps met1 off it, 0.1 um
# around, for the base's route: enough for the contact's met1 to keep its
# spacing. With 0.2 um the router entered a ring spare's set pin beside
# the cell's own contact and drew an mcon twice too long (ct.1_b). The
# blockages go again once the route is done, so that the final layout has
# none.
# The blockage stays clear of the met1 supply rails at the cell's top and
# bottom edges (0.24 um into the cell, and met1 spacing beyond), which it
# would otherwise short: 2,073 such shorts stopped the base's route.
proc spare_access_boxes {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set margin [expr {round(0.1 * $dbu)}]
  set rail   [expr {round(0.38 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(kit|reliability|coarse|ring)\d+_\d+$} [$inst getName]]} {
      continue
    }
    set cell [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] \
          [expr {max([$box yMin] - $margin, [$cell yMin] + $rail)}] \
          [expr {[$box xMax] + $margin}] \
          [expr {min([$box yMax] + $margin, [$cell yMax] - $rail)}]]
      }
    }
  }
  return $boxes
}

# The spares are fixed from here on, so that the legalization after each
# repair keeps them under their blockages.
proc spare_access_block_pins {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met1]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  set boxes [spare_access_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  puts "Spare access: [llength $boxes] open spare pins kept free of met1"
}

proc spare_access_clear {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met1]
  set wanted [dict create]
  foreach box [spare_access_boxes] {
    dict set wanted $box 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [dict exists $wanted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $wanted]} {
    error "spare access: $removed blockages removed of [dict size $wanted]"
  }
  puts "Spare access: $removed blockages removed"
}

# Set pins of spare flops
# The router reached the set pin of two ring spares through a contact on
# its left li1 port, beside the contact that the cell has there already,
# and sign-off read the pair as one contact longer than 0.17 um (ct.1_b).
# A contact blockage over that port keeps the router on the pin's met1
# strap for every route of the flow.
proc spare_contact_boxes {} {
  set block  [ord::get_db_block]
  set margin [expr {round(0.05 * [$block getDefUnits])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(kit|reliability|coarse|ring)\d+_\d+$} [$inst getName]]
        || [set pin [$inst findITerm SET_B]] eq "NULL"} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$pin getMTerm] getMPins] {
      set shapes [$mpin getGeometry]
      set layers [lsort -unique [lmap shape $shapes {[$shape getTechLayer] getName}]]
      if {$layers ne "li1"} {
        continue
      }
      foreach shape $shapes {
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $boxes
}

proc spare_contact_block {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer mcon]
  set boxes [spare_contact_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  puts "Spare access: [llength $boxes] set pin ports of spare flops kept free of contacts"
}

proc spare_contact_clear {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer mcon]
  set wanted [dict create]
  foreach box [spare_contact_boxes] {
    dict set wanted $box 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [dict exists $wanted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $wanted]} {
    error "spare access: $removed contact blockages removed of [dict size $wanted]"
  }
  puts "Spare access: $removed contact blockages removed"
}
