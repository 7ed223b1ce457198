# ----------------------------------------------------------------------
# write_handoff.tcl
# Hand-off views of a final layout
# ----------------------------------------------------------------------

# One session writes one step: the parasitics and timing view of one
# corner, the abstract and netlists, or the constraints of one mode.
set step $::env(HANDOFF_STEP)

# ======================================================================
# Corner views
# ======================================================================

# Only this corner's library is loaded, since with several corners every
# timing view would get the slow clock-to-output.
if {$step eq "corner"} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DB)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $::env(HANDOFF_SPEF)
  read_spef $::env(HANDOFF_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] \
    $::env(HANDOFF_LIB)
}

# ======================================================================
# Abstract and netlists
# ======================================================================

if {$step eq "abstract"} {
  read_db $::env(HANDOFF_DB)

  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

  # Taps, fill and decaps carry no logic, so only the netlist with power
  # pins keeps them.
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} \
    $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_POWER_NETLIST)
}

# ======================================================================
# Constraints of one mode
# ======================================================================

# All three corners are loaded, so that the port budgets get the one
# reference pin that lies nearest the mean clock arrival at every corner.
if {$step eq "constraints"} {
  set corners [dict keys $::env(HANDOFF_CORNER_VIEWS)]
  define_corners {*}$corners
  dict for {corner files} $::env(HANDOFF_CORNER_VIEWS) {
    foreach lib [list [lindex $files 0] {*}$::env(HANDOFF_MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(HANDOFF_DB)
  dict for {corner files} $::env(HANDOFF_CORNER_VIEWS) {
    read_spef -corner $corner [lindex $files 1]
  }

  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_RAW_SDC)

  # Mean arrival of each clock and the early and late arrival of its
  # reference pin, for the header of the written constraints.
  set table [open $::env(HANDOFF_ARRIVALS) w]
  puts $table "clock\tcorner\tmean_ns\treference_pin\tearly_ns\tlate_ns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
      error "$name has no reference pin: [join $words]"
    }
    set reference [lindex $words 3]
    set pin [get_full_name $reference]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $reference]
      if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $name at $pin in corner $corner"
      }
      puts $table [join [list $name $corner [format %.6f [mean_clock_arrival $name $corner]] $pin $early $late] \t]
    }
  }
  close $table
}
