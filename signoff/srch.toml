include = "signoff/srch.limits.toml"
design = "designs/srch.json"
patience = 4

[files]
synth = "build/srch/results/ihp-sg13g2/srch/base/1_2_yosys.v"
odb = "build/srch/results/ihp-sg13g2/srch/base/6_final.odb"
gds = "build/srch/results/ihp-sg13g2/srch/base/6_final.gds"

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

[power]
workload = "test=workload"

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
