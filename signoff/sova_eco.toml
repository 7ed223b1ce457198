# ----------------------------------------------------------------------
# sova_eco.toml
# Sign-off of the ECO revision at 82.5 MHz
# ----------------------------------------------------------------------

# The ECO revision is judged by the base's limits. Its sources are the
# patched copy that make builds from the last commit and eco/clamp.patch,
# and its layout is the ECO stage's edit of the base's final database.
include = ["signoff/sova.limits.toml", "signoff/sova_block.toml"]
name    = "sova_eco"
design  = "build/sova/eco/design.json"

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
