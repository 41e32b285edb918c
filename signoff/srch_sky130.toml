include = "signoff/srch_sky130.limits.toml"
design = "designs/srch_sky130.json"
patience = 4

[files]
synth = "build/srch_sky130/results/sky130hd/srch/base/1_2_yosys.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
