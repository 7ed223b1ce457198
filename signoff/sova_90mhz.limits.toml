# ----------------------------------------------------------------------
# sova_90mhz.limits.toml
# Sign-off limits of the 90 MHz speed grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 51000                 # ceiling, twice the measured 25,300 at depth 28

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ----------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 11.11
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# channelizer link
[[timing.port]]
name      = "chan_*"
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# soft-bit stream
[[timing.port]]
name      = "soft_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# configuration ring
[[timing.port]]
name       = "ring_*"
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

# other ports in functional mode
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

# every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 20

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# burst of 256 symbols with eight hypotheses, traceback included
[[goal]]
figure = "bench_burst_cycles"
max    = 2400

# four 512x32, two 256x32 and two 1024x8 SRAMs
[[goal]]
figure = "macro_area_um2"
min    = 1926000

# outline frozen with the RTL: 2972.52 um x 2341.92 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max    = 6961405

# workload power at 90 MHz, the same energy per workload as at 82.5 MHz:
# 40 mW assumed for the SRAMs plus 35 mW x 90/82.5
[[goal]]
figure = "power_mw"
max    = 78.2

# standard cells alone, 25.0 mW x 90/82.5
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.3
