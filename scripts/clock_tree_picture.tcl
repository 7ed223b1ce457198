# ----------------------------------------------------------------------
# clock_tree_picture.tcl
# Leaf buffers and gates of clk coloured by insertion delay
# ----------------------------------------------------------------------

foreach lib $::env(PICTURE_LIBS) {
    read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
read_spef $::env(PICTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PICTURE_SDC)
read_spef $::env(PICTURE_SPEF)

# Register latency by the cell that drives its clock pin
set block [ord::get_db_block]
set latency {}
set gates {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
        error "no instance for [get_full_name $pin]"
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict lappend latency [[$driver getInst] getName] $arrival
    }
}

# Each gate takes the mean of every register below it
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set below {}
    set pending [list [$output getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]
            if {[dict exists $latency $name]} {
                lappend below {*}[dict get $latency $name]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                foreach output_term [[$iterm getInst] getITerms] {
                    if {[$output_term isOutputSignal] && [$output_term getNet] ne "NULL"
                        && ![[[$iterm getInst] getMaster] isSequential]} {
                        lappend pending [$output_term getNet]
                    }
                }
            }
        }
    }
    if {[llength $below]} {
        dict set gates [$inst getName] $below
    }
}

# Six bins of 0.05 ns back from the latest leaf, one highlight group each
set means {}
dict for {name values} $latency {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set leaf_groups {}
set counts {}
dict for {name mean} $means {
    set group [expr {min(5, int(($latest - $mean) / 0.05))}]
    gui::highlight_inst $name $group
    dict set leaf_groups $name $group
    dict incr counts $group
}
set gate_groups {}
set gate_counts {}
dict for {name values} $gates {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set group [expr {min(5, int(($latest - $mean) / 0.05))}]
    gui::highlight_inst $name $group
    dict set gate_groups $name $group
    dict incr gate_counts $group
}
for {set group 0} {$group < 6} {incr group} {
    puts [format "group %d: leaves %.2f to %.2f ns before the latest (%.3f ns), %d leaf drivers" $group \
        [expr {0.05 * $group}] [expr {0.05 * ($group + 1)}] $latest \
        [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
}

foreach control {{Instances/StdCells/*} {Instances/Physical/*} {Instances/Std cells/*}} {
    if {[catch {gui::set_display_controls $control visible false} message]} {
        puts "display control $control: $message"
    }
}

# Markers around the leaf drivers and gates
# The GUI gives no query for the colours of its highlight groups. These are
# the Qt colours of groups 0 to 5, as read off a saved image.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000}
set resolution $::env(PICTURE_RESOLUTION)
set dbu [$block getDefUnits]
foreach {groups glyph} [list $leaf_groups \u25cb $gate_groups \u25a1] {
    dict for {name group} $groups {
        set box [[$block findInst $name] getBBox]
        add_label -position [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
                                  [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]] \
            -anchor center -color [lindex $colours $group] -size 28 $glyph
    }
}

# Legend in the notch
# The channelizer takes the north-east corner of the bounding box, so the
# legend goes at the inner corner of the L, below the die's top edge.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x ""
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] != [$die xMin] && [$point getX] != [$die xMax]
        && [$point getY] != [$die yMin] && [$point getY] != [$die yMax]} {
        set notch_x [$point getX]
    }
}
if {$notch_x eq ""} {
    error "die outline has no notch to hold the legend"
}
# Label sizes are in points, which the image draws at 96 dpi.
set text_size 36
set em [expr {$text_size * 4 / 3.0 * $resolution}]
set legend_x [expr {$notch_x / double($dbu) + 2 * $em}]
set legend_y [expr {[$die yMax] / double($dbu) - 2 * $em}]
set corner [file rootname [file tail $::env(PICTURE_SPEF)]]
foreach text [list "Clock clk, mean register insertion delay below each leaf driver" \
                  [format "%s with sign-off parasitics, latest leaf %.3f ns" $corner $latest] \
                  "\u25cb leaf driver   \u25a1 clock gate   binned by ns before the latest leaf"] {
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color white -size $text_size $text
    set legend_y [expr {$legend_y - 1.3 * $em}]
}

# One row per bin, the last open to the earliest leaf
set earliest [tcl::mathfunc::min {*}[dict values $means]]
for {set group 0} {$group < 6} {incr group} {
    set upper [expr {$group < 5 ? 0.05 * ($group + 1) : max(0.30, $latest - $earliest)}]
    set leaves [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    set gate_count [expr {[dict exists $gate_counts $group] ? [dict get $gate_counts $group] : 0}]
    set colour [lindex $colours $group]
    add_label -position [list $legend_x $legend_y] -anchor "left center" -color $colour -size $text_size \
        [format "\u25cb %.2f to %.2f ns" [expr {0.05 * $group}] $upper]
    add_label -position [list [expr {$legend_x + 19 * $em}] $legend_y] -anchor "right center" \
        -color $colour -size $text_size "$leaves leaf drivers"
    add_label -position [list [expr {$legend_x + 25 * $em}] $legend_y] -anchor "right center" \
        -color $colour -size $text_size "$gate_count gates"
    set legend_y [expr {$legend_y - 1.3 * $em}]
}

# Whole die with a margin
set margin [expr {20.0 * $dbu}]
file delete -force $::env(PICTURE_PNG)
save_image -resolution $resolution \
    -area [list [expr {([$die xMin] - $margin) / $dbu}] [expr {([$die yMin] - $margin) / $dbu}] \
                [expr {([$die xMax] + $margin) / $dbu}] [expr {([$die yMax] + $margin) / $dbu}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}

exit
