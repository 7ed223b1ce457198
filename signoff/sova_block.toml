# ----------------------------------------------------------------------
# sova_block.toml
# Macros, scan, crossings and supplies of the block
# ----------------------------------------------------------------------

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

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Supplies are fed at the met5 strap ends on the outer edges, since the
# notch edges face the channelizer. make power-sources finds the points
# on the layout and compares them with these.
[power]
sources.VPWR = [
  ["met5", 10.12, 38.08],
  ["met5", 10.12, 65.28],
  ["met5", 10.12, 92.48],
  ["met5", 10.12, 119.68],
  ["met5", 10.12, 146.88],
  ["met5", 10.12, 174.08],
  ["met5", 10.12, 201.28],
  ["met5", 10.12, 228.48],
  ["met5", 10.12, 255.68],
  ["met5", 10.12, 282.88],
  ["met5", 10.12, 310.08],
  ["met5", 10.12, 337.28],
  ["met5", 10.12, 364.48],
  ["met5", 10.12, 391.68],
  ["met5", 10.12, 418.88],
  ["met5", 10.12, 446.08],
  ["met5", 10.12, 473.28],
  ["met5", 10.12, 500.48],
  ["met5", 10.12, 527.68],
  ["met5", 10.12, 554.88],
  ["met5", 10.12, 582.08],
  ["met5", 10.12, 609.28],
  ["met5", 10.12, 636.48],
  ["met5", 10.12, 663.68],
  ["met5", 10.12, 690.88],
  ["met5", 10.12, 718.08],
  ["met5", 10.12, 745.28],
  ["met5", 10.12, 772.48],
  ["met5", 10.12, 799.68],
  ["met5", 10.12, 826.88],
  ["met5", 10.12, 854.08],
  ["met5", 10.12, 881.28],
  ["met5", 10.12, 908.48],
  ["met5", 10.12, 935.68],
  ["met5", 10.12, 962.88],
  ["met5", 10.12, 990.08],
  ["met5", 10.12, 1017.28],
  ["met5", 10.12, 1044.48],
  ["met5", 10.12, 1071.68],
  ["met5", 10.12, 1098.88],
  ["met5", 10.12, 1126.08],
  ["met5", 10.12, 1153.28],
  ["met5", 10.12, 1180.48],
  ["met5", 10.12, 1207.68],
  ["met5", 10.12, 1234.88],
  ["met5", 10.12, 1262.08],
  ["met5", 10.12, 1289.28],
  ["met5", 10.12, 1316.48],
  ["met5", 10.12, 1343.68],
  ["met5", 10.12, 1370.88],
  ["met5", 10.12, 1398.08],
  ["met5", 10.12, 1425.28],
  ["met5", 10.12, 1452.48],
  ["met5", 10.12, 1479.68],
  ["met5", 10.12, 1506.88],
  ["met5", 10.12, 1534.08],
  ["met5", 10.12, 1561.28],
  ["met5", 10.12, 1588.48],
  ["met5", 10.12, 1615.68],
  ["met5", 10.12, 1642.88],
  ["met5", 10.12, 1670.08],
  ["met5", 10.12, 1697.28],
  ["met5", 10.12, 1724.48],
  ["met5", 10.12, 1751.68],
  ["met5", 10.12, 1778.88],
  ["met5", 10.12, 1806.08],
  ["met5", 10.12, 1833.28],
  ["met5", 10.12, 1860.48],
  ["met5", 10.12, 1887.68],
  ["met5", 10.12, 1914.88],
  ["met5", 10.12, 1942.08],
  ["met5", 10.12, 1969.28],
  ["met5", 10.12, 1996.48],
  ["met5", 10.12, 2023.68],
  ["met5", 10.12, 2050.88],
  ["met5", 10.12, 2078.08],
  ["met5", 10.12, 2105.28],
  ["met5", 10.12, 2132.48],
  ["met5", 10.12, 2159.68],
  ["met5", 10.12, 2186.88],
  ["met5", 10.12, 2214.08],
  ["met5", 10.12, 2241.28],
  ["met5", 10.12, 2268.48],
  ["met5", 10.12, 2295.68],
  ["met5", 10.12, 2322.88],
  ["met5", 2962.40, 38.08],
  ["met5", 2962.40, 65.28],
  ["met5", 2962.40, 92.48],
  ["met5", 2962.40, 119.68],
  ["met5", 2962.40, 146.88],
  ["met5", 2962.40, 174.08],
  ["met5", 2962.40, 201.28],
  ["met5", 2962.40, 228.48],
  ["met5", 2962.40, 255.68],
  ["met5", 2962.40, 282.88],
  ["met5", 2962.40, 310.08],
  ["met5", 2962.40, 337.28],
  ["met5", 2962.40, 364.48],
  ["met5", 2962.40, 391.68],
  ["met5", 2962.40, 418.88],
  ["met5", 2962.40, 446.08],
  ["met5", 2962.40, 473.28],
  ["met5", 2962.40, 500.48],
  ["met5", 2962.40, 527.68],
  ["met5", 2962.40, 554.88],
  ["met5", 2962.40, 582.08],
  ["met5", 2962.40, 609.28],
  ["met5", 2962.40, 636.48],
  ["met5", 2962.40, 663.68],
  ["met5", 2962.40, 690.88],
  ["met5", 2962.40, 718.08],
  ["met5", 2962.40, 745.28],
  ["met5", 2962.40, 772.48],
  ["met5", 2962.40, 799.68],
  ["met5", 2962.40, 826.88],
  ["met5", 2962.40, 854.08],
  ["met5", 2962.40, 881.28],
  ["met5", 2962.40, 908.48],
  ["met5", 2962.40, 935.68],
  ["met5", 2962.40, 962.88],
  ["met5", 2962.40, 990.08],
  ["met5", 2962.40, 1017.28],
  ["met5", 2962.40, 1044.48],
  ["met5", 2962.40, 1071.68],
  ["met5", 2962.40, 1098.88],
  ["met5", 2962.40, 1126.08],
  ["met5", 2962.40, 1153.28],
]
sources.VGND = [
  ["met5", 10.12, 24.48],
  ["met5", 10.12, 51.68],
  ["met5", 10.12, 78.88],
  ["met5", 10.12, 106.08],
  ["met5", 10.12, 133.28],
  ["met5", 10.12, 160.48],
  ["met5", 10.12, 187.68],
  ["met5", 10.12, 214.88],
  ["met5", 10.12, 242.08],
  ["met5", 10.12, 269.28],
  ["met5", 10.12, 296.48],
  ["met5", 10.12, 323.68],
  ["met5", 10.12, 350.88],
  ["met5", 10.12, 378.08],
  ["met5", 10.12, 405.28],
  ["met5", 10.12, 432.48],
  ["met5", 10.12, 459.68],
  ["met5", 10.12, 486.88],
  ["met5", 10.12, 514.08],
  ["met5", 10.12, 541.28],
  ["met5", 10.12, 568.48],
  ["met5", 10.12, 595.68],
  ["met5", 10.12, 622.88],
  ["met5", 10.12, 650.08],
  ["met5", 10.12, 677.28],
  ["met5", 10.12, 704.48],
  ["met5", 10.12, 731.68],
  ["met5", 10.12, 758.88],
  ["met5", 10.12, 786.08],
  ["met5", 10.12, 813.28],
  ["met5", 10.12, 840.48],
  ["met5", 10.12, 867.68],
  ["met5", 10.12, 894.88],
  ["met5", 10.12, 922.08],
  ["met5", 10.12, 949.28],
  ["met5", 10.12, 976.48],
  ["met5", 10.12, 1003.68],
  ["met5", 10.12, 1030.88],
  ["met5", 10.12, 1058.08],
  ["met5", 10.12, 1085.28],
  ["met5", 10.12, 1112.48],
  ["met5", 10.12, 1139.68],
  ["met5", 10.12, 1166.88],
  ["met5", 10.12, 1194.08],
  ["met5", 10.12, 1221.28],
  ["met5", 10.12, 1248.48],
  ["met5", 10.12, 1275.68],
  ["met5", 10.12, 1302.88],
  ["met5", 10.12, 1330.08],
  ["met5", 10.12, 1357.28],
  ["met5", 10.12, 1384.48],
  ["met5", 10.12, 1411.68],
  ["met5", 10.12, 1438.88],
  ["met5", 10.12, 1466.08],
  ["met5", 10.12, 1493.28],
  ["met5", 10.12, 1520.48],
  ["met5", 10.12, 1547.68],
  ["met5", 10.12, 1574.88],
  ["met5", 10.12, 1602.08],
  ["met5", 10.12, 1629.28],
  ["met5", 10.12, 1656.48],
  ["met5", 10.12, 1683.68],
  ["met5", 10.12, 1710.88],
  ["met5", 10.12, 1738.08],
  ["met5", 10.12, 1765.28],
  ["met5", 10.12, 1792.48],
  ["met5", 10.12, 1819.68],
  ["met5", 10.12, 1846.88],
  ["met5", 10.12, 1874.08],
  ["met5", 10.12, 1901.28],
  ["met5", 10.12, 1928.48],
  ["met5", 10.12, 1955.68],
  ["met5", 10.12, 1982.88],
  ["met5", 10.12, 2010.08],
  ["met5", 10.12, 2037.28],
  ["met5", 10.12, 2064.48],
  ["met5", 10.12, 2091.68],
  ["met5", 10.12, 2118.88],
  ["met5", 10.12, 2146.08],
  ["met5", 10.12, 2173.28],
  ["met5", 10.12, 2200.48],
  ["met5", 10.12, 2227.68],
  ["met5", 10.12, 2254.88],
  ["met5", 10.12, 2282.08],
  ["met5", 10.12, 2309.28],
  ["met5", 2962.40, 24.48],
  ["met5", 2962.40, 51.68],
  ["met5", 2962.40, 78.88],
  ["met5", 2962.40, 106.08],
  ["met5", 2962.40, 133.28],
  ["met5", 2962.40, 160.48],
  ["met5", 2962.40, 187.68],
  ["met5", 2962.40, 214.88],
  ["met5", 2962.40, 242.08],
  ["met5", 2962.40, 269.28],
  ["met5", 2962.40, 296.48],
  ["met5", 2962.40, 323.68],
  ["met5", 2962.40, 350.88],
  ["met5", 2962.40, 378.08],
  ["met5", 2962.40, 405.28],
  ["met5", 2962.40, 432.48],
  ["met5", 2962.40, 459.68],
  ["met5", 2962.40, 486.88],
  ["met5", 2962.40, 514.08],
  ["met5", 2962.40, 541.28],
  ["met5", 2962.40, 568.48],
  ["met5", 2962.40, 595.68],
  ["met5", 2962.40, 622.88],
  ["met5", 2962.40, 650.08],
  ["met5", 2962.40, 677.28],
  ["met5", 2962.40, 704.48],
  ["met5", 2962.40, 731.68],
  ["met5", 2962.40, 758.88],
  ["met5", 2962.40, 786.08],
  ["met5", 2962.40, 813.28],
  ["met5", 2962.40, 840.48],
  ["met5", 2962.40, 867.68],
  ["met5", 2962.40, 894.88],
  ["met5", 2962.40, 922.08],
  ["met5", 2962.40, 949.28],
  ["met5", 2962.40, 976.48],
  ["met5", 2962.40, 1003.68],
  ["met5", 2962.40, 1030.88],
  ["met5", 2962.40, 1058.08],
  ["met5", 2962.40, 1085.28],
  ["met5", 2962.40, 1112.48],
  ["met5", 2962.40, 1139.68],
  ["met5", 2962.40, 1166.88],
]
