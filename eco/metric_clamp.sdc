# ----------------------------------------------------------------------
# metric_clamp.sdc
# Timing goal of the clamp synthesized alone
# ----------------------------------------------------------------------

# The clamp lies in series with the one-cycle trellis loop, so it is
# built for its shortest delay from the delta register to the row logic.
create_clock -name virtual_clk -period 1.0

# The ceiling comes from the ring's head through two buffers, so it
# arrives later than the delta and its path is built the shorter.
set_input_delay  0.0 -clock virtual_clk [get_ports delta*]
set_input_delay  0.5 -clock virtual_clk [get_ports ceiling*]
set_output_delay 0.0 -clock virtual_clk [all_outputs]

# Each output drives the head of a delta fanout tree through a short wire.
set_driving_cell -lib_cell sky130_fd_sc_hd__sdfxtp_1 -pin Q [get_ports delta*]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports ceiling*]
set_load 0.050 [all_outputs]
