# ----------------------------------------------------------------------
# sova.toml
# Sign-off configuration of the equalizer block
# ----------------------------------------------------------------------

include = "signoff/sova.limits.toml"
design  = "design.json"

[files]
synth = "build/sova/synth/sova.v"
def   = "build/sova/final/sova.def"
gds   = "build/sova/final/sova.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/sova/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/sova/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/sova/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# SRAM input slew
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views allow 0.04 ns of slew on these inputs, which no cell of the kit can drive, so they are held to the design's own transition limit"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sova_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sova_shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow, and functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in scan shift test_mode routes both resets straight from their pins, so that the tester controls them"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and release through two-flop reset synchronizers on clk and on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_hold"]
reason = "the host's hold request is asynchronous to clk and enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_hypothesis_control.held"]
reason = "the core's held flag enters the ring clock domain through a two-flop synchronizer ahead of ring_out"

[[crossing]]
scheme = "static"
from   = ["u_config_ring.chain"]
reason = "the core reads the ring fields only while they hold still, because the host shifts the chain only while the core reports held and a ring reset also resets the core"
