include = "signoff/srch_sky130_eco1.limits.toml"
design = "designs/srch_sky130_eco1.json"
patience = 4

[files]
synth = "build/eco1/srch_sky130/results/sky130hd/srch/base/1_2_yosys.v"
# The reference is synthesized only, so its final database is the one that
# the synthesis step writes, with the netlist linked and nothing placed.
odb = "build/eco1/srch_sky130/results/sky130hd/srch/base/1_synth.odb"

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

# No scan chain is stitched into the reference, so its scan ports stay as
# the RTL declares them, with scan_out tied low.
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the scan inputs are declared for the chains of the SG13G2 level and drive nothing in the unstitched reference"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the scan outputs are tied low in the RTL until the flow stitches the chains, which it does only at the SG13G2 level"
