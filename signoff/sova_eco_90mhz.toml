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

# The four ceiling flops are new sinks of the ring clock's leaf net at the
# ring's head, and the only change to the clock tree.
[frozen]
start  = "build/sova/final/sova.def"
keep   = ["clock_tree", "pins", "pin_order", "outline", "ports", "placement"]
except = [
  "u_config_ring.chain[188]$_DFFE_PP1P_",
  "u_config_ring.chain[189]$_DFFE_PP1P_",
  "u_config_ring.chain[190]$_DFFE_PP1P_",
  "u_config_ring.chain[191]$_DFFE_PP1P_",
]
reason = "the ECO adds the four ceiling flops of the ring as sinks of an existing ring clock leaf net; no clock cell is added, moved or resized"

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
