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
