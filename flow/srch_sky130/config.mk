srch_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRCH_LANES ?= 24
RTL_SKY130 ?= $(sort $(wildcard $(srch_root)/rtl/*.sv $(srch_root)/rtl/sky130/*.sv))

export DESIGN_NAME = srch
export PLATFORM = sky130hd

# reference macros, black boxes with their typical view only
sram_kit = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
srch_macros = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(srch_macros),$(sram_kit)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(srch_macros),$(sram_kit)/lib/$(macro)_TT_1p8V_25C.lib)

# synthesis
# The reference is mapped at the slow corner like the SG13G2 block, with the
# full adders kept out of the stock map, which makes slow ripple chains here.
export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_SKY130)
export VERILOG_DEFINES = -D SRCH_LANES=$(SRCH_LANES)
export SDC_FILE = $(srch_root)/flow/constraints/srch_sky130.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8477
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE =
