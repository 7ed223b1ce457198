# ----------------------------------------------------------------------
# sova_90mhz.toml
# Sign-off of the base revision at 90 MHz
# ----------------------------------------------------------------------

# The same layout as at 82.5 MHz, timed and run at the faster grade's
# period. The grade's power goals are in its limits.
include = ["signoff/sova_90mhz.limits.toml", "signoff/sova_block.toml"]
design  = "build/sova/grade_90mhz/design.json"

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
vars = { CORE_PERIOD = "11.11" }

[[mode]]
name = "shift"
sdc  = ["constraints/sova_shift.sdc"]
