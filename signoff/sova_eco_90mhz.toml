# ----------------------------------------------------------------------
# sova_eco_90mhz.toml
# Sign-off of the ECO revision at 90 MHz
# ----------------------------------------------------------------------

# The ECO revision's layout at the faster grade's period, judged by that
# grade's limits and power goals.
include = ["signoff/sova_90mhz.limits.toml", "signoff/sova_block.toml"]
name    = "sova_eco_90mhz"
design  = "build/sova/eco/grade_90mhz/design.json"

[files]
synth = "build/sova/eco/tree/build/sova/synth/sova.v"
def   = "build/sova/eco/final/sova.def"
gds   = "build/sova/eco/final/sova.gds"

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------

# The ECO changes metal only: every cell of the base, fill included,
# stays in its place. The four ceiling flops are ring-type spares that
# were sinks of the ring clock's leaf at the ring's head in the base
# already. They take the names of the ring registers that they become, so
# the clock tree sees four sinks renamed. Each line of the exception
# pairs a spare's base name with its new one.
[frozen]
start  = "build/sova/final/sova.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = [
  "spare_ring0_21", "u_config_ring.chain[188]$_DFFE_PP1P_",
  "spare_ring0_22", "u_config_ring.chain[189]$_DFFE_PP1P_",
  "spare_ring0_23", "u_config_ring.chain[190]$_DFFE_PP1P_",
  "spare_ring0_20", "u_config_ring.chain[191]$_DFFE_PP1P_",
]
reason = "the four ceiling flops are ring-type spares of the base at the ring's head, renamed to the ring registers chain[188] to chain[191]; each keeps its cell, place and clock leaf"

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
