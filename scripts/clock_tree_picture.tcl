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
set counts {}
dict for {name mean} $means {
    set group [expr {min(5, int(($latest - $mean) / 0.05))}]
    gui::highlight_inst $name $group
    dict incr counts $group
}
dict for {name values} $gates {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set group [expr {min(5, int(($latest - $mean) / 0.05))}]
    gui::highlight_inst $name $group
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
# area of the coloured cells, with a margin
set dbu [$block getDefUnits]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name [concat [dict keys $means] [dict keys $gates]] {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20.0 * $dbu}]
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
                [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)

exit
