include = "signoff/srch.limits.toml"
design = "designs/srch.json"
patience = 4

[files]
synth = "build/srch/results/ihp-sg13g2/srch/base/1_2_yosys.v"
odb = "build/srch/results/ihp-sg13g2/srch/eco/6_final.odb"
gds = "build/srch/results/ihp-sg13g2/srch/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/srch_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched onto the declared scan ports by the flow, after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req", "u_regs.cross_ack"]
stages = 3
gated_by = ["u_regs.u_fabric_ready_sync.g_stage[1].u_flop", "u_ahb.u_core_ready_sync.g_stage[1].u_flop"]
reason = "request and acknowledge toggles of the register crossing, three flops each, cleared synchronously while the other domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
reason = "interrupt level from the core, two flops into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_write", "u_ahb.cross_wdata", "u_ahb.cross_addr"]
reason = "address and data held by the AHB slave while its request toggle is open, taken by the core only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
reason = "read data held by the core while its acknowledge toggle is open, sampled by the AHB slave only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_fabric_ready_sync.g_stage[*].u_flop"]
reason = "fabric reset seen in the core through a two-flop synchronizer, used as the synchronous clear of the core end of the crossing"

[[crossing]]
scheme = "reset"
from = ["u_regs.ready_delay[15]"]
reason = "the core's ready state, held low for 16 cycles after its reset, seen in hclk through a two-flop synchronizer as the clear of the fabric end"

# structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only htrans[1] decides"

[[extra_bench]]
top = "srch_tb"
files = ["tb/srch_tb.sv"]
defines = { SRCH_LANES = "32" }
plusargs = ["+test=smoke"]

[[extra_bench]]
top = "srch_tb"
files = ["tb/srch_tb.sv"]
defines = { SRCH_LANES = "40" }
plusargs = ["+test=smoke"]

[[extra_bench]]
top = "srch_tb"
files = ["tb/srch_tb.sv"]
defines = { SRCH_LANES = "40" }
plusargs = ["+test=sweep_full"]

[power]
# The chip joins the TopMetal1 straps from TopMetal2 at points not known yet.
# Each strap is fed only at its two ends, as a ring at the north and south
# edges would feed it, which gives more drop than any TopMetal2 strap that
# crosses the block. The straps stand 75.6 um apart, VSS from x = 23.68 and
# VDD from x = 61.48 um.
sources.VDD = [
  ["TopMetal1", 61.48, 12.0], ["TopMetal1", 61.48, 1435.5], ["TopMetal1", 137.08, 12.0],
  ["TopMetal1", 137.08, 1435.5], ["TopMetal1", 212.68, 12.0], ["TopMetal1", 212.68, 1435.5],
  ["TopMetal1", 288.28, 12.0], ["TopMetal1", 288.28, 1435.5], ["TopMetal1", 363.88, 12.0],
  ["TopMetal1", 363.88, 1435.5], ["TopMetal1", 439.48, 12.0], ["TopMetal1", 439.48, 1435.5],
  ["TopMetal1", 515.08, 12.0], ["TopMetal1", 515.08, 1435.5], ["TopMetal1", 590.68, 12.0],
  ["TopMetal1", 590.68, 1435.5], ["TopMetal1", 666.28, 12.0], ["TopMetal1", 666.28, 1435.5],
  ["TopMetal1", 741.88, 12.0], ["TopMetal1", 741.88, 1435.5], ["TopMetal1", 817.48, 12.0],
  ["TopMetal1", 817.48, 1435.5], ["TopMetal1", 893.08, 12.0], ["TopMetal1", 893.08, 1435.5],
  ["TopMetal1", 968.68, 12.0], ["TopMetal1", 968.68, 1435.5], ["TopMetal1", 1044.28, 12.0],
  ["TopMetal1", 1044.28, 1435.5], ["TopMetal1", 1119.88, 12.0], ["TopMetal1", 1119.88, 1435.5],
  ["TopMetal1", 1195.48, 12.0], ["TopMetal1", 1195.48, 1435.5], ["TopMetal1", 1271.08, 12.0],
  ["TopMetal1", 1271.08, 1435.5], ["TopMetal1", 1346.68, 12.0], ["TopMetal1", 1346.68, 1435.5],
  ["TopMetal1", 1422.28, 12.0], ["TopMetal1", 1422.28, 1435.5], ["TopMetal1", 1497.88, 12.0],
  ["TopMetal1", 1497.88, 1435.5], ["TopMetal1", 1573.48, 12.0], ["TopMetal1", 1573.48, 1435.5],
  ["TopMetal1", 1649.08, 12.0], ["TopMetal1", 1649.08, 1435.5], ["TopMetal1", 1724.68, 12.0],
  ["TopMetal1", 1724.68, 1435.5], ["TopMetal1", 1800.28, 12.0], ["TopMetal1", 1800.28, 1435.5],
  ["TopMetal1", 1875.88, 12.0], ["TopMetal1", 1875.88, 1435.5], ["TopMetal1", 1951.48, 12.0],
  ["TopMetal1", 1951.48, 1435.5], ["TopMetal1", 2027.08, 12.0], ["TopMetal1", 2027.08, 1435.5],
  ["TopMetal1", 2102.68, 12.0], ["TopMetal1", 2102.68, 1435.5], ["TopMetal1", 2178.28, 12.0],
  ["TopMetal1", 2178.28, 1435.5], ["TopMetal1", 2253.88, 12.0], ["TopMetal1", 2253.88, 1435.5]
]
sources.VSS = [
  ["TopMetal1", 23.68, 12.0], ["TopMetal1", 23.68, 1435.5], ["TopMetal1", 99.28, 12.0],
  ["TopMetal1", 99.28, 1435.5], ["TopMetal1", 174.88, 12.0], ["TopMetal1", 174.88, 1435.5],
  ["TopMetal1", 250.48, 12.0], ["TopMetal1", 250.48, 1435.5], ["TopMetal1", 326.08, 12.0],
  ["TopMetal1", 326.08, 1435.5], ["TopMetal1", 401.68, 12.0], ["TopMetal1", 401.68, 1435.5],
  ["TopMetal1", 477.28, 12.0], ["TopMetal1", 477.28, 1435.5], ["TopMetal1", 552.88, 12.0],
  ["TopMetal1", 552.88, 1435.5], ["TopMetal1", 628.48, 12.0], ["TopMetal1", 628.48, 1435.5],
  ["TopMetal1", 704.08, 12.0], ["TopMetal1", 704.08, 1435.5], ["TopMetal1", 779.68, 12.0],
  ["TopMetal1", 779.68, 1435.5], ["TopMetal1", 855.28, 12.0], ["TopMetal1", 855.28, 1435.5],
  ["TopMetal1", 930.88, 12.0], ["TopMetal1", 930.88, 1435.5], ["TopMetal1", 1006.48, 12.0],
  ["TopMetal1", 1006.48, 1435.5], ["TopMetal1", 1082.08, 12.0], ["TopMetal1", 1082.08, 1435.5],
  ["TopMetal1", 1157.68, 12.0], ["TopMetal1", 1157.68, 1435.5], ["TopMetal1", 1233.28, 12.0],
  ["TopMetal1", 1233.28, 1435.5], ["TopMetal1", 1308.88, 12.0], ["TopMetal1", 1308.88, 1435.5],
  ["TopMetal1", 1384.48, 12.0], ["TopMetal1", 1384.48, 1435.5], ["TopMetal1", 1460.08, 12.0],
  ["TopMetal1", 1460.08, 1435.5], ["TopMetal1", 1535.68, 12.0], ["TopMetal1", 1535.68, 1435.5],
  ["TopMetal1", 1611.28, 12.0], ["TopMetal1", 1611.28, 1435.5], ["TopMetal1", 1686.88, 12.0],
  ["TopMetal1", 1686.88, 1435.5], ["TopMetal1", 1762.48, 12.0], ["TopMetal1", 1762.48, 1435.5],
  ["TopMetal1", 1838.08, 12.0], ["TopMetal1", 1838.08, 1435.5], ["TopMetal1", 1913.68, 12.0],
  ["TopMetal1", 1913.68, 1435.5], ["TopMetal1", 1989.28, 12.0], ["TopMetal1", 1989.28, 1435.5],
  ["TopMetal1", 2064.88, 12.0], ["TopMetal1", 2064.88, 1435.5], ["TopMetal1", 2140.48, 12.0],
  ["TopMetal1", 2140.48, 1435.5], ["TopMetal1", 2216.08, 12.0], ["TopMetal1", 2216.08, 1435.5]
]

# The kit's extra rules take over an hour on a core of 3.2 mm2 and are left
# out, as at a release of a design of over 10,000 cells. Metal density is
# left to the chip's fill.
[decks]
extra_rules = false

# outline fixed at RTL freeze: 1.6:1 at 52% starting utilization
[[goal]]
figure = "core_width_um"
min = 2277.59
max = 2277.61

[[goal]]
figure = "core_height_um"
min = 1425.05
max = 1425.07

[[goal]]
figure = "die_width_um"
min = 2297.75
max = 2297.77

[[goal]]
figure = "die_height_um"
min = 1447.73
max = 1447.75
