# ----------------------------------------------------------------------
# eco_picture.tcl
# Draws the ECO's rerouted wires over the spare groups
# ----------------------------------------------------------------------

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# rerouted nets from the ECO's change list
set handle [open $::env(PICTURE_CHANGES)]
set rerouted {}
foreach line [lrange [split [read $handle] "\n"] 1 end] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "rerouted"} {
        lappend rerouted [lindex $fields 1]
    }
}
close $handle
if {![llength $rerouted]} {
    error "no rerouted nets in $::env(PICTURE_CHANGES)"
}

# spares in yellow, used or not, and the rerouted wires in red
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
    }
}
foreach name $rerouted {
    gui::highlight_net $name 0
}

# area of the rerouted nets' pins, with a margin
set dbu [$block getDefUnits]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {20.0 * $dbu}]
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
                [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)

exit
