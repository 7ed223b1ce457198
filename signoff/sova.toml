# ----------------------------------------------------------------------
# sova.toml
# Sign-off of the base revision at 82.5 MHz
# ----------------------------------------------------------------------

include = ["signoff/sova.limits.toml", "signoff/sova_block.toml"]
design  = "design.json"

[files]
synth = "build/sova/synth/sova.v"
def   = "build/sova/final/sova.def"
gds   = "build/sova/final/sova.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sova_func.sdc"]
vars = { CORE_PERIOD = "12.12" }

[[mode]]
name = "shift"
sdc  = ["constraints/sova_shift.sdc"]

# ----------------------------------------------------------------------
# Power goals
# ----------------------------------------------------------------------

# workload power at tt, the 5 mW assumed for each SRAM included
[[goal]]
figure = "power_mw"
max    = 75.0

# standard cells alone: the workload power less the SRAM views' own and
# assumed power
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 25.0
