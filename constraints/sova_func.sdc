# ----------------------------------------------------------------------
# sova_func.sdc
# Functional mode constraints of the equalizer
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# The speed grade sets the core period: 12.12 ns at 82.5 MHz and 11.11 ns
# at 90 MHz. The constraints are otherwise the same for both grades.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD is not set: give the grade's core period in ns"
}
set core_period $::env(CORE_PERIOD)
set ring_period 100.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# The flow sources this file again once the tree is built, and the clocks
# must then keep the latency that the tree gives them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so their own delays take
# twice the derate of the cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ======================================================================
# Mode
# ======================================================================

# Functional mode holds both test pins low: the scan muxes select data,
# and the reset synchronizers are in use. The layout flow leaves them free
# instead, and bounds them below, so that repair also builds the scan
# enable tree and the reset bypass.
if {![info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ======================================================================
# Port environment
# ======================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell
# meets. This design limit stands in for it on those pins.
set_max_transition 0.75 [current_design]

# ======================================================================
# Channelizer link
# ======================================================================

set core_outside [at_mean_arrival clk]
set core_budget  [expr {0.45 * $core_period}]

set chan_inputs [get_ports {chan_valid chan_first chan_i[*] chan_q[*]}]
set_input_delay  {*}$core_outside -max 4.8 $chan_inputs
set_input_delay  {*}$core_outside -min 0.0 $chan_inputs
set_output_delay {*}$core_outside -max 4.8 [get_ports chan_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chan_ready]

# ======================================================================
# Soft-bit stream
# ======================================================================

set soft_outputs [get_ports {soft_valid soft_last soft_data[*]}]
set_input_delay  {*}$core_outside -max 6.0 [get_ports soft_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports soft_ready]
set_output_delay {*}$core_outside -max 6.0 $soft_outputs
set_output_delay {*}$core_outside -min 0.0 $soft_outputs

# ======================================================================
# Configuration ring
# ======================================================================

set ring_outside [at_mean_arrival ring_clk]
set ring_budget  [expr {0.45 * $ring_period}]

set ring_inputs [get_ports {ring_en ring_in}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0          $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0          [get_ports ring_out]

# ======================================================================
# Test ports
# ======================================================================

# Chains 0 to 7 run on clk and chain 8 on ring_clk.
set core_test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max $core_budget $core_test_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_test_inputs
set_output_delay {*}$core_outside -max $core_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0          $core_test_outputs

set_input_delay  {*}$ring_outside -max $ring_budget [get_ports scan_in[8]]
set_input_delay  {*}$ring_outside -min 0.0          [get_ports scan_in[8]]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports scan_out[8]]
set_output_delay {*}$ring_outside -min 0.0          [get_ports scan_out[8]]

# ======================================================================
# Clock domain crossings
# ======================================================================

set crossing_bound [expr {min($core_period, $ring_period)}]

# The core reads the ring fields without a copy, and the hold protocol
# keeps them still while it does. The host releases ring_hold after the
# last shift edge, and the release reaches the core through a two-flop
# synchronizer, so no field is read within two core periods of its last
# change. Bound the wires to that and leave out hold, which no field can
# break while it holds still.
set field_bound [expr {2 * $core_period}]
set ring_fields [get_cells u_config_ring.chain*]
set_max_delay $field_bound -ignore_clock_latency -from $ring_fields -to [get_clocks clk]
set_false_path -hold -from $ring_fields -to [get_clocks clk]

# The held flag returns to the ring through a two-flop synchronizer.
set held_sync_first [get_cells u_config_ring.u_held_sync.first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $held_sync_first
set_false_path -hold -from [get_clocks clk] -to $held_sync_first

# ======================================================================
# Asynchronous inputs
# ======================================================================

# Both resets assert asynchronously and release through reset
# synchronizers, and ring_hold enters the core through a two-flop
# synchronizer. Their input delay of zero only starts the paths, and the
# bound limits the wires behind the pins.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports {ring_rst_n ring_hold}]
set async_inputs [get_ports {rst_n ring_rst_n ring_hold}]
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# In the layout flow the test pins reach registers of both clocks. A bound
# of one core period from the pins, which includes their input delay,
# stands in for the case analysis of the sign-off modes.
if {[info exists ::env(TEST_PINS_FREE)]} {
    set test_pins [get_ports {scan_en test_mode}]
    set_max_delay $crossing_bound -ignore_clock_latency -from $test_pins
    set_false_path -hold -from $test_pins
}
