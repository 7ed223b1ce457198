# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the equalizer at the slow corner
# ----------------------------------------------------------------------

# Words from make: top, out, libs, tech_lef, lefs, files, and optionally
# sdc and units (1 keeps every module for the count by unit).
set units 0
foreach {name value} $argv {
    set $name $value
}

file mkdir $out

# ======================================================================
# Libraries
# ======================================================================

set_thread_count 8

# The slow cells come first, since the first file sets the units.
read_liberty {*}$libs
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

read_lef -tech $tech_lef
read_lef -library {*}$lefs

# ======================================================================
# Settings
# ======================================================================

# Registers keep their names and polarity, so that the sign-off check of
# the netlist against the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$units} {
    set_keep_hierarchy -all
}

read_rtl -top $top {*}$files
if {[info exists sdc] && $sdc ne ""} {
    read_sdc -read_dir /opt/signoff $sdc
}

# The gate of an always-enabled branch would be swept without this.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp_*}]
puts "Clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ======================================================================
# Synthesis
# ======================================================================

if {$units} {
    synthesize
} else {
    synthesize -stages $out/stages
}

report_results                            > $out/results.txt
report_cell_usage -flat                   > $out/cells.txt
report_checks -path_count 20              > $out/paths.txt
report_checks -path_count 500 -format end > $out/endpoints.txt
report_check_types                        > $out/limits.txt
write_netlist $out/$top.v
