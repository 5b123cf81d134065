# Brno-IST sign-off configuration, 138 MHz revision
include = "signoff/brno_ist.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "eco"
base = "base"

# Revision built by the ECO rounds
# The frozen netlist is the signed-off base's final netlist, so equiv proves
# each round's netlist against it, scan included.
[files]
synth = "build/flow/results/ihp-sg13g2/brno_ist/$base/6_final.v"
odb = "build/flow/results/ihp-sg13g2/brno_ist/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/brno_ist/$variant/6_final.gds"

# Frozen against the signed-off base
# Cells may be resized, added or moved, so netlist and placement are not
# kept. Macro placement, the power grid and the instance budget are held by
# scripts/check_eco.py.
[frozen]
start = "build/flow/results/ihp-sg13g2/brno_ist/$base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 138 MHz revision is met by timing ECO rounds on the routed base, with function, pins, outline and clock tree frozen"

# Clocks at 138 MHz
# The SDC scales every port delay with CLK_PERIOD_NS and keeps the base's
# setup uncertainty (0.2256 ns), which is more than 3% of 7.25 ns. The locked
# clock entries match first and bind the period at 7.52 and 15.04 ns, and a
# later entry for the same clock does not tighten them, so the revision's
# periods are held by these goals.
[[goal]]
figure = "period_ns"
max = 7.25

[[goal]]
figure = "period_axi_clk_ns"
max = 14.5

# Modes
[[mode]]
name = "func"
sdc = ["flow/brno_ist_func.sdc"]
vars = { CLK_PERIOD_NS = "7.25" }

[[mode]]
name = "shift"
sdc = ["flow/brno_ist_shift.sdc"]

# Functional ports in shift mode, at their functional shares of test_clk
[[timing.port]]
name = "chain_so*"
modes = ["shift"]
input_pct = [0, 55]

[[timing.port]]
name = "chain_si*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "chain_se"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "capture_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "quiesce_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "core_release"
modes = ["shift"]
output_pct = [0, 45]

[[timing.port]]
name = "fault"
modes = ["shift"]
output_pct = [0, 45]

# Scan ports, timed in both modes once the chains are stitched
[[timing.port]]
name = "dft_scan_in*"
modes = ["func", "shift"]
input_pct = [0, 50]

[[timing.port]]
name = "dft_scan_out*"
modes = ["func", "shift"]
output_pct = [0, 50]

# Save memory macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
to = ["*_reset_sync.stage*"]
modes = ["func"]
reason = "the register handshake samples both raw resets through two-stage level synchronizers without reset of their own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer of the main domain; axi_rst_n reaches the AXI registers only through its level synchronizer, which the entry above takes"

# AXI4-Lite ports that the register file does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and both have a low response bit of 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned byte addresses, so the byte offset within a word is not decoded"

# Scan added after synthesis
[[inserted]]
hold = { dft_scan_en = 0, dft_test_mode = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "synthesis"
reason = "the flow swaps in the scan flops after the floorplan and stitches the chains after global placement, and the RTL ties the scan outputs low; the frozen netlist has the chains, so equiv compares them too"

# IR drop feed
# The chip feeds the block where its TopMetal2 straps cross the block's
# TopMetal1 straps of the same net. The chip's straps are taken as horizontal,
# one of each net every 150 um, VDD from y = 75 um and VSS from y = 150 um. The
# block's TopMetal1 straps of each net repeat every 151.2 um, VSS from
# x = 82.8 um and VDD from x = 158.4 um, alternating.
[power]
mode = "func"
# Run the workload at 7.25 ns. The bench reads the first +period_ns, and
# design.json's 7.52 ns is appended after this one.
workload = "test=workload +period_ns=7.25"
sources.VDD = [
    ["TopMetal1", 158.4, 75.0], ["TopMetal1", 158.4, 225.0], ["TopMetal1", 158.4, 375.0], ["TopMetal1", 158.4, 525.0], ["TopMetal1", 158.4, 675.0],
    ["TopMetal1", 158.4, 825.0], ["TopMetal1", 158.4, 975.0], ["TopMetal1", 158.4, 1125.0], ["TopMetal1", 158.4, 1275.0], ["TopMetal1", 158.4, 1425.0],
    ["TopMetal1", 158.4, 1575.0], ["TopMetal1", 158.4, 1725.0], ["TopMetal1", 158.4, 1875.0], ["TopMetal1", 158.4, 2025.0], ["TopMetal1", 158.4, 2175.0],
    ["TopMetal1", 309.6, 75.0], ["TopMetal1", 309.6, 225.0], ["TopMetal1", 309.6, 375.0], ["TopMetal1", 309.6, 525.0], ["TopMetal1", 309.6, 675.0],
    ["TopMetal1", 309.6, 825.0], ["TopMetal1", 309.6, 975.0], ["TopMetal1", 309.6, 1125.0], ["TopMetal1", 309.6, 1275.0], ["TopMetal1", 309.6, 1425.0],
    ["TopMetal1", 309.6, 1575.0], ["TopMetal1", 309.6, 1725.0], ["TopMetal1", 309.6, 1875.0], ["TopMetal1", 309.6, 2025.0], ["TopMetal1", 309.6, 2175.0],
    ["TopMetal1", 460.8, 75.0], ["TopMetal1", 460.8, 225.0], ["TopMetal1", 460.8, 375.0], ["TopMetal1", 460.8, 525.0], ["TopMetal1", 460.8, 675.0],
    ["TopMetal1", 460.8, 825.0], ["TopMetal1", 460.8, 975.0], ["TopMetal1", 460.8, 1125.0], ["TopMetal1", 460.8, 1275.0], ["TopMetal1", 460.8, 1425.0],
    ["TopMetal1", 460.8, 1575.0], ["TopMetal1", 460.8, 1725.0], ["TopMetal1", 460.8, 1875.0], ["TopMetal1", 460.8, 2025.0], ["TopMetal1", 460.8, 2175.0],
    ["TopMetal1", 612.0, 75.0], ["TopMetal1", 612.0, 225.0], ["TopMetal1", 612.0, 375.0], ["TopMetal1", 612.0, 525.0], ["TopMetal1", 612.0, 675.0],
    ["TopMetal1", 612.0, 825.0], ["TopMetal1", 612.0, 975.0], ["TopMetal1", 612.0, 1125.0], ["TopMetal1", 612.0, 1275.0], ["TopMetal1", 612.0, 1425.0],
    ["TopMetal1", 612.0, 1575.0], ["TopMetal1", 612.0, 1725.0], ["TopMetal1", 612.0, 1875.0], ["TopMetal1", 612.0, 2025.0], ["TopMetal1", 612.0, 2175.0],
    ["TopMetal1", 763.2, 75.0], ["TopMetal1", 763.2, 225.0], ["TopMetal1", 763.2, 375.0], ["TopMetal1", 763.2, 525.0], ["TopMetal1", 763.2, 675.0],
    ["TopMetal1", 763.2, 825.0], ["TopMetal1", 763.2, 975.0], ["TopMetal1", 763.2, 1125.0], ["TopMetal1", 763.2, 1275.0], ["TopMetal1", 763.2, 1425.0],
    ["TopMetal1", 763.2, 1575.0], ["TopMetal1", 763.2, 1725.0], ["TopMetal1", 763.2, 1875.0], ["TopMetal1", 763.2, 2025.0], ["TopMetal1", 763.2, 2175.0],
    ["TopMetal1", 914.4, 75.0], ["TopMetal1", 914.4, 225.0], ["TopMetal1", 914.4, 375.0], ["TopMetal1", 914.4, 525.0], ["TopMetal1", 914.4, 675.0],
    ["TopMetal1", 914.4, 825.0], ["TopMetal1", 914.4, 975.0], ["TopMetal1", 914.4, 1125.0], ["TopMetal1", 914.4, 1275.0], ["TopMetal1", 914.4, 1425.0],
    ["TopMetal1", 914.4, 1575.0], ["TopMetal1", 914.4, 1725.0], ["TopMetal1", 914.4, 1875.0], ["TopMetal1", 914.4, 2025.0], ["TopMetal1", 914.4, 2175.0],
    ["TopMetal1", 1065.6, 75.0], ["TopMetal1", 1065.6, 225.0], ["TopMetal1", 1065.6, 375.0], ["TopMetal1", 1065.6, 525.0], ["TopMetal1", 1065.6, 675.0],
    ["TopMetal1", 1065.6, 825.0], ["TopMetal1", 1065.6, 975.0], ["TopMetal1", 1065.6, 1125.0], ["TopMetal1", 1065.6, 1275.0], ["TopMetal1", 1065.6, 1425.0],
    ["TopMetal1", 1065.6, 1575.0], ["TopMetal1", 1065.6, 1725.0], ["TopMetal1", 1065.6, 1875.0], ["TopMetal1", 1065.6, 2025.0], ["TopMetal1", 1065.6, 2175.0],
    ["TopMetal1", 1216.8, 75.0], ["TopMetal1", 1216.8, 225.0], ["TopMetal1", 1216.8, 375.0], ["TopMetal1", 1216.8, 525.0], ["TopMetal1", 1216.8, 675.0],
    ["TopMetal1", 1216.8, 825.0], ["TopMetal1", 1216.8, 975.0], ["TopMetal1", 1216.8, 1125.0], ["TopMetal1", 1216.8, 1275.0], ["TopMetal1", 1216.8, 1425.0],
    ["TopMetal1", 1216.8, 1575.0], ["TopMetal1", 1216.8, 1725.0], ["TopMetal1", 1216.8, 1875.0], ["TopMetal1", 1216.8, 2025.0], ["TopMetal1", 1216.8, 2175.0],
    ["TopMetal1", 1368.0, 75.0], ["TopMetal1", 1368.0, 225.0], ["TopMetal1", 1368.0, 375.0], ["TopMetal1", 1368.0, 525.0], ["TopMetal1", 1368.0, 675.0],
    ["TopMetal1", 1368.0, 825.0], ["TopMetal1", 1368.0, 975.0], ["TopMetal1", 1368.0, 1125.0], ["TopMetal1", 1368.0, 1275.0], ["TopMetal1", 1368.0, 1425.0],
    ["TopMetal1", 1368.0, 1575.0], ["TopMetal1", 1368.0, 1725.0], ["TopMetal1", 1368.0, 1875.0], ["TopMetal1", 1368.0, 2025.0], ["TopMetal1", 1368.0, 2175.0],
    ["TopMetal1", 1519.2, 75.0], ["TopMetal1", 1519.2, 225.0], ["TopMetal1", 1519.2, 375.0], ["TopMetal1", 1519.2, 525.0], ["TopMetal1", 1519.2, 675.0],
    ["TopMetal1", 1519.2, 825.0], ["TopMetal1", 1519.2, 975.0], ["TopMetal1", 1519.2, 1125.0], ["TopMetal1", 1519.2, 1275.0], ["TopMetal1", 1519.2, 1425.0],
    ["TopMetal1", 1519.2, 1575.0], ["TopMetal1", 1519.2, 1725.0], ["TopMetal1", 1519.2, 1875.0], ["TopMetal1", 1519.2, 2025.0], ["TopMetal1", 1519.2, 2175.0],
    ["TopMetal1", 1670.4, 75.0], ["TopMetal1", 1670.4, 225.0], ["TopMetal1", 1670.4, 375.0], ["TopMetal1", 1670.4, 525.0], ["TopMetal1", 1670.4, 675.0],
    ["TopMetal1", 1670.4, 825.0], ["TopMetal1", 1670.4, 975.0], ["TopMetal1", 1670.4, 1125.0], ["TopMetal1", 1670.4, 1275.0], ["TopMetal1", 1670.4, 1425.0],
    ["TopMetal1", 1670.4, 1575.0], ["TopMetal1", 1670.4, 1725.0], ["TopMetal1", 1670.4, 1875.0], ["TopMetal1", 1670.4, 2025.0], ["TopMetal1", 1670.4, 2175.0],
]
sources.VSS = [
    ["TopMetal1", 82.8, 150.0], ["TopMetal1", 82.8, 300.0], ["TopMetal1", 82.8, 450.0], ["TopMetal1", 82.8, 600.0], ["TopMetal1", 82.8, 750.0],
    ["TopMetal1", 82.8, 900.0], ["TopMetal1", 82.8, 1050.0], ["TopMetal1", 82.8, 1200.0], ["TopMetal1", 82.8, 1350.0], ["TopMetal1", 82.8, 1500.0],
    ["TopMetal1", 82.8, 1650.0], ["TopMetal1", 82.8, 1800.0], ["TopMetal1", 82.8, 1950.0], ["TopMetal1", 82.8, 2100.0], ["TopMetal1", 82.8, 2250.0],
    ["TopMetal1", 234.0, 150.0], ["TopMetal1", 234.0, 300.0], ["TopMetal1", 234.0, 450.0], ["TopMetal1", 234.0, 600.0], ["TopMetal1", 234.0, 750.0],
    ["TopMetal1", 234.0, 900.0], ["TopMetal1", 234.0, 1050.0], ["TopMetal1", 234.0, 1200.0], ["TopMetal1", 234.0, 1350.0], ["TopMetal1", 234.0, 1500.0],
    ["TopMetal1", 234.0, 1650.0], ["TopMetal1", 234.0, 1800.0], ["TopMetal1", 234.0, 1950.0], ["TopMetal1", 234.0, 2100.0], ["TopMetal1", 234.0, 2250.0],
    ["TopMetal1", 385.2, 150.0], ["TopMetal1", 385.2, 300.0], ["TopMetal1", 385.2, 450.0], ["TopMetal1", 385.2, 600.0], ["TopMetal1", 385.2, 750.0],
    ["TopMetal1", 385.2, 900.0], ["TopMetal1", 385.2, 1050.0], ["TopMetal1", 385.2, 1200.0], ["TopMetal1", 385.2, 1350.0], ["TopMetal1", 385.2, 1500.0],
    ["TopMetal1", 385.2, 1650.0], ["TopMetal1", 385.2, 1800.0], ["TopMetal1", 385.2, 1950.0], ["TopMetal1", 385.2, 2100.0], ["TopMetal1", 385.2, 2250.0],
    ["TopMetal1", 536.4, 150.0], ["TopMetal1", 536.4, 300.0], ["TopMetal1", 536.4, 450.0], ["TopMetal1", 536.4, 600.0], ["TopMetal1", 536.4, 750.0],
    ["TopMetal1", 536.4, 900.0], ["TopMetal1", 536.4, 1050.0], ["TopMetal1", 536.4, 1200.0], ["TopMetal1", 536.4, 1350.0], ["TopMetal1", 536.4, 1500.0],
    ["TopMetal1", 536.4, 1650.0], ["TopMetal1", 536.4, 1800.0], ["TopMetal1", 536.4, 1950.0], ["TopMetal1", 536.4, 2100.0], ["TopMetal1", 536.4, 2250.0],
    ["TopMetal1", 687.6, 150.0], ["TopMetal1", 687.6, 300.0], ["TopMetal1", 687.6, 450.0], ["TopMetal1", 687.6, 600.0], ["TopMetal1", 687.6, 750.0],
    ["TopMetal1", 687.6, 900.0], ["TopMetal1", 687.6, 1050.0], ["TopMetal1", 687.6, 1200.0], ["TopMetal1", 687.6, 1350.0], ["TopMetal1", 687.6, 1500.0],
    ["TopMetal1", 687.6, 1650.0], ["TopMetal1", 687.6, 1800.0], ["TopMetal1", 687.6, 1950.0], ["TopMetal1", 687.6, 2100.0], ["TopMetal1", 687.6, 2250.0],
    ["TopMetal1", 838.8, 150.0], ["TopMetal1", 838.8, 300.0], ["TopMetal1", 838.8, 450.0], ["TopMetal1", 838.8, 600.0], ["TopMetal1", 838.8, 750.0],
    ["TopMetal1", 838.8, 900.0], ["TopMetal1", 838.8, 1050.0], ["TopMetal1", 838.8, 1200.0], ["TopMetal1", 838.8, 1350.0], ["TopMetal1", 838.8, 1500.0],
    ["TopMetal1", 838.8, 1650.0], ["TopMetal1", 838.8, 1800.0], ["TopMetal1", 838.8, 1950.0], ["TopMetal1", 838.8, 2100.0], ["TopMetal1", 838.8, 2250.0],
    ["TopMetal1", 990.0, 150.0], ["TopMetal1", 990.0, 300.0], ["TopMetal1", 990.0, 450.0], ["TopMetal1", 990.0, 600.0], ["TopMetal1", 990.0, 750.0],
    ["TopMetal1", 990.0, 900.0], ["TopMetal1", 990.0, 1050.0], ["TopMetal1", 990.0, 1200.0], ["TopMetal1", 990.0, 1350.0], ["TopMetal1", 990.0, 1500.0],
    ["TopMetal1", 990.0, 1650.0], ["TopMetal1", 990.0, 1800.0], ["TopMetal1", 990.0, 1950.0], ["TopMetal1", 990.0, 2100.0], ["TopMetal1", 990.0, 2250.0],
    ["TopMetal1", 1141.2, 150.0], ["TopMetal1", 1141.2, 300.0], ["TopMetal1", 1141.2, 450.0], ["TopMetal1", 1141.2, 600.0], ["TopMetal1", 1141.2, 750.0],
    ["TopMetal1", 1141.2, 900.0], ["TopMetal1", 1141.2, 1050.0], ["TopMetal1", 1141.2, 1200.0], ["TopMetal1", 1141.2, 1350.0], ["TopMetal1", 1141.2, 1500.0],
    ["TopMetal1", 1141.2, 1650.0], ["TopMetal1", 1141.2, 1800.0], ["TopMetal1", 1141.2, 1950.0], ["TopMetal1", 1141.2, 2100.0], ["TopMetal1", 1141.2, 2250.0],
    ["TopMetal1", 1292.4, 150.0], ["TopMetal1", 1292.4, 300.0], ["TopMetal1", 1292.4, 450.0], ["TopMetal1", 1292.4, 600.0], ["TopMetal1", 1292.4, 750.0],
    ["TopMetal1", 1292.4, 900.0], ["TopMetal1", 1292.4, 1050.0], ["TopMetal1", 1292.4, 1200.0], ["TopMetal1", 1292.4, 1350.0], ["TopMetal1", 1292.4, 1500.0],
    ["TopMetal1", 1292.4, 1650.0], ["TopMetal1", 1292.4, 1800.0], ["TopMetal1", 1292.4, 1950.0], ["TopMetal1", 1292.4, 2100.0], ["TopMetal1", 1292.4, 2250.0],
    ["TopMetal1", 1443.6, 150.0], ["TopMetal1", 1443.6, 300.0], ["TopMetal1", 1443.6, 450.0], ["TopMetal1", 1443.6, 600.0], ["TopMetal1", 1443.6, 750.0],
    ["TopMetal1", 1443.6, 900.0], ["TopMetal1", 1443.6, 1050.0], ["TopMetal1", 1443.6, 1200.0], ["TopMetal1", 1443.6, 1350.0], ["TopMetal1", 1443.6, 1500.0],
    ["TopMetal1", 1443.6, 1650.0], ["TopMetal1", 1443.6, 1800.0], ["TopMetal1", 1443.6, 1950.0], ["TopMetal1", 1443.6, 2100.0], ["TopMetal1", 1443.6, 2250.0],
    ["TopMetal1", 1594.8, 150.0], ["TopMetal1", 1594.8, 300.0], ["TopMetal1", 1594.8, 450.0], ["TopMetal1", 1594.8, 600.0], ["TopMetal1", 1594.8, 750.0],
    ["TopMetal1", 1594.8, 900.0], ["TopMetal1", 1594.8, 1050.0], ["TopMetal1", 1594.8, 1200.0], ["TopMetal1", 1594.8, 1350.0], ["TopMetal1", 1594.8, 1500.0],
    ["TopMetal1", 1594.8, 1650.0], ["TopMetal1", 1594.8, 1800.0], ["TopMetal1", 1594.8, 1950.0], ["TopMetal1", 1594.8, 2100.0], ["TopMetal1", 1594.8, 2250.0],
]
