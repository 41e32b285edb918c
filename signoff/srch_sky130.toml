include = "signoff/srch_sky130.limits.toml"
design = "designs/srch_sky130.json"
patience = 4

[files]
synth = "build/srch_sky130/results/sky130hd/srch/base/1_2_yosys.v"
# The reference is synthesized only, so its final database is the one that
# the synthesis step writes, with the netlist linked and nothing placed.
odb = "build/srch_sky130/results/sky130hd/srch/base/1_synth.odb"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# The locked limits of the reference give its clocks only. Its ports take the
# budgets of the SG13G2 level, with the reference kit's buffer as driver.
[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["dec_in_*"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["dec_out_*"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["pk_*"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["st_*"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hrdata*", "hreadyout", "hresp", "irq"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
