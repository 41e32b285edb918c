FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
BUILD ?= build
NUM_CORES ?= 8
SRCH_LANES ?= 24

RTL_SG13G2 ?= $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv))
RTL_SKY130 ?= $(sort $(wildcard rtl/*.sv rtl/sky130/*.sv))

export BUILD_DIR := $(abspath $(BUILD))
export SRCH_LANES
export RTL_SG13G2 := $(abspath $(RTL_SG13G2))
export RTL_SKY130 := $(abspath $(RTL_SKY130))

stamps := $(BUILD_DIR)/stamps

# A stage is redone when the digest of its inputs changes, whatever their
# dates, because each stamp is named after that digest.
digest = $(firstword $(shell (echo '$(2)'; cat $(sort $(1)) /dev/null) | sha1sum))
stamp = mkdir -p $(stamps) && rm -f $(stamps)/$(1).* && touch $(stamps)/$(1).$(2)

.PHONY: all platform synth synth-sky130 floorplan place cts route final eco handoff clean
all: place synth-sky130

# platform

stock_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
sram_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
platform_dir := $(BUILD_DIR)/platform/ihp-sg13g2
sg13g2_macros := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
macro_views := $(foreach macro,$(sg13g2_macros),$(sram_kit)/lef/$(macro).lef $(sram_kit)/gds/$(macro).gds \
  $(wildcard $(sram_kit)/lib/$(macro)_*.lib))
platform_inputs := $(shell find $(stock_platform) -type f) $(macro_views) \
  flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl
platform_hash := $(call digest,$(platform_inputs),$(platform_dir))

platform: $(stamps)/platform.$(platform_hash)
$(stamps)/platform.$(platform_hash):
	rm -rf $(platform_dir)
	mkdir -p $(dir $(platform_dir))
	cp -r $(stock_platform) $(platform_dir)
	cp $(filter %.lef,$(macro_views)) $(platform_dir)/lef/
	cp $(filter %.gds,$(macro_views)) $(platform_dir)/gds/
	cp $(filter %.lib,$(macro_views)) $(platform_dir)/lib/
	cp flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl $(platform_dir)/
	$(call stamp,platform,$(platform_hash))

# sg13g2 block

srch_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/srch/config.mk) WORK_HOME=$(BUILD_DIR)/srch NUM_CORES=$(NUM_CORES)
srch_results := $(BUILD_DIR)/srch/results/ihp-sg13g2/srch/base
flow_constraints := $(addprefix flow/constraints/,srch_flow.sdc srch_func.sdc srch_common.sdc)

synth_hash := $(call digest,$(RTL_SG13G2) flow/srch/config.mk $(flow_constraints),$(platform_hash) $(NUM_CORES) $(SRCH_LANES))
floorplan_hash := $(call digest,$(addprefix flow/scripts/,floorplan.tcl macros.tcl pins.tcl tapcell.tcl pdn.tcl pdn_check.tcl scan_replace.tcl),$(synth_hash))
place_hash := $(call digest,$(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl pre_detail_place.tcl spares.tcl \
  macro_diodes.tcl),$(floorplan_hash))
cts_hash := $(call digest,$(addprefix flow/scripts/,cts_macros.tcl post_cts.tcl),$(place_hash))
route_hash := $(call digest,flow/scripts/global_route.tcl,$(cts_hash))
final_hash := $(call digest,,$(route_hash))

synth: $(stamps)/srch-synth.$(synth_hash)
$(stamps)/srch-synth.$(synth_hash): $(stamps)/platform.$(platform_hash)
	$(srch_flow) do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp,srch-synth,$(synth_hash))

floorplan: $(stamps)/srch-floorplan.$(floorplan_hash)
$(stamps)/srch-floorplan.$(floorplan_hash): $(stamps)/srch-synth.$(synth_hash)
	$(srch_flow) do-floorplan
	$(call stamp,srch-floorplan,$(floorplan_hash))

place: $(stamps)/srch-place.$(place_hash)
$(stamps)/srch-place.$(place_hash): $(stamps)/srch-floorplan.$(floorplan_hash)
	$(srch_flow) do-place
	cp $(srch_results)/3_place.odb $(BUILD_DIR)/srch/placed.odb
	cp $(srch_results)/3_place.sdc $(BUILD_DIR)/srch/placed.sdc
	$(call stamp,srch-place,$(place_hash))

cts: $(stamps)/srch-cts.$(cts_hash)
$(stamps)/srch-cts.$(cts_hash): $(stamps)/srch-place.$(place_hash)
	$(srch_flow) do-cts
	$(call stamp,srch-cts,$(cts_hash))

route: $(stamps)/srch-route.$(route_hash)
$(stamps)/srch-route.$(route_hash): $(stamps)/srch-cts.$(cts_hash)
	$(srch_flow) do-route
	$(call stamp,srch-route,$(route_hash))

final: $(stamps)/srch-final.$(final_hash)
$(stamps)/srch-final.$(final_hash): $(stamps)/srch-route.$(route_hash)
	$(srch_flow) do-final do-gds
	$(call stamp,srch-final,$(final_hash))

# ECO on the routed database
# The stage repairs what sign-off sees on extracted wires and the flow's
# estimates miss. It writes a flow variant of its own, whose final database,
# netlist, SPEF and GDS the flow's report and stream steps write as for the
# base run.

eco_hash := $(call digest,$(addprefix flow/scripts/,eco.tcl eco_extract.tcl macro_diodes.tcl),$(final_hash))
eco_results := $(BUILD_DIR)/srch/results/ihp-sg13g2/srch/eco

eco: $(stamps)/srch-eco.$(eco_hash)
$(stamps)/srch-eco.$(eco_hash): $(stamps)/srch-final.$(final_hash)
	$(srch_flow) FLOW_VARIANT=eco SRCH_ROUTED_DB=$(srch_results)/6_final.odb \
	  RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(srch_flow) FLOW_VARIANT=eco do-6_report do-gds
	$(call stamp,srch-eco,$(eco_hash))

# hand-off views
# The views are written from the ECO stage's final database. The script
# fills a folder of its own and gives it its final name only once every view
# is complete and checked.

handoff_scripts := $(addprefix flow/scripts/,handoff_views.tcl handoff_timing.tcl handoff_ports.tcl handoff_model.tcl \
  handoff_derate.tcl handoff_clock.tcl) $(addprefix flow/constraints/,srch_func.sdc srch_shift.sdc srch_common.sdc)
handoff_hash := $(call digest,$(handoff_scripts),$(eco_hash))

handoff: $(stamps)/srch-handoff.$(handoff_hash)
$(stamps)/srch-handoff.$(handoff_hash): $(stamps)/srch-eco.$(eco_hash)
	$(srch_flow) FLOW_VARIANT=eco SRCH_HANDOFF_DIR=$(BUILD_DIR)/handoff \
	  RUN_SCRIPT=$(abspath flow/scripts/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff run
	$(call stamp,srch-handoff,$(handoff_hash))

# layout picture
# The picture is of the ECO stage's final database. A database named on the
# command line is drawn as it is, without building the flow first.

picture_db = $(eco_results)/6_final.odb
picture_dir := $(BUILD_DIR)/picture

.PHONY: picture
picture: $(if $(filter command line,$(origin picture_db)),,eco)
	mkdir -p $(picture_dir)
	SRCH_DB=$(picture_db) SRCH_BOXES=$(picture_dir)/srch_routed.boxes \
	  openroad -exit -no_init -no_splash scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(picture_dir)/srch_routed.boxes \
	  -rd png=$(picture_dir)/srch_routed.png -rd width=800

# sky130hd reference, synthesized only

sky130_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/srch_sky130/config.mk) WORK_HOME=$(BUILD_DIR)/srch_sky130 NUM_CORES=$(NUM_CORES)
sky130_constraints := $(addprefix flow/constraints/,srch_sky130.sdc srch_func.sdc srch_common.sdc)
sky130_hash := $(call digest,$(RTL_SKY130) flow/srch_sky130/config.mk $(sky130_constraints),$(NUM_CORES) $(SRCH_LANES))
sky130_results := $(BUILD_DIR)/srch_sky130/results/sky130hd/srch/base

synth-sky130: $(stamps)/srch_sky130-synth.$(sky130_hash)
$(stamps)/srch_sky130-synth.$(sky130_hash):
	$(sky130_flow) do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp,srch_sky130-synth,$(sky130_hash))

# checks

own_checks := $(BUILD_DIR)/own-checks
own_synth := synth
own_synth_netlist = $(srch_results)/1_2_yosys.v
own_sky130 := synth-sky130
own_sky130_netlist = $(sky130_results)/1_2_yosys.v
own_layout := place
own_layout_db = $(BUILD_DIR)/srch/placed.odb
own_variant := eco

.PHONY: check-netlists check-netlists-case
check-netlists: $(own_synth) $(own_sky130)
	tclsh scripts/check_netlist.tcl $(own_synth_netlist) sg13g2
	tclsh scripts/check_netlist.tcl $(own_sky130_netlist) sky130

# The check must reject a sky130 netlist with one SG13G2 cell in it.
check-netlists-case: $(own_sky130)
	mkdir -p $(own_checks)
	sed '0,/^\( *\)sky130_fd_sc_hd__[a-z0-9_]* /s//\1sg13g2_buf_1 /' $(own_sky130_netlist) \
	  > $(own_checks)/mixed_kits.v
	if tclsh scripts/check_netlist.tcl $(own_checks)/mixed_kits.v sky130; then \
	  echo "check_netlist passed an SG13G2 cell in the sky130 netlist"; exit 1; fi

.PHONY: check-floorplan check-floorplan-final check-floorplan-case
check-floorplan: $(own_layout)
	SRCH_DB=$(own_layout_db) SRCH_CONFIG=flow/srch/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the same targets on the final database, routed wires and islands included
check-floorplan-final: $(own_variant)
	SRCH_DB=$(own_final_db) SRCH_CONFIG=flow/srch/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# A case edits a copy of the database, and the check must fail on it with
# the given line.
define floorplan_case
	SRCH_DB=$(own_layout_db) SRCH_BAD_DB=$(own_checks)/$(1).odb \
	  openroad -exit -no_init -no_splash tests/cases/$(1).tcl
	SRCH_DB=$(own_checks)/$(1).odb SRCH_CONFIG=flow/srch/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(own_checks)/$(1).log; \
	status=$$?; cat $(own_checks)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL: $(2)$$' $(own_checks)/$(1).log; then \
	  echo "check_floorplan passed the case $(1)"; exit 1; fi
endef

# The check must reject a macro turned R90, a signal net on TopMetal1, a
# missing island, a floating spare input, a used spare flop on no chain and
# a die wider than the frozen outline.
check-floorplan-case: $(own_layout)
	mkdir -p $(own_checks)
	SRCH_DB=$(own_layout_db) SRCH_BAD_DB=$(own_checks)/rotated_macro.odb \
	  openroad -exit -no_init -no_splash tests/cases/rotated_macro.tcl
	if SRCH_DB=$(own_checks)/rotated_macro.odb SRCH_CONFIG=flow/srch/config.mk \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; fi
	$(call floorplan_case,top_metal_wire,signal net srch_case_top_metal is routed on TopMetal1)
	$(call floorplan_case,island_removed,209 spare-cell islands instead of 210)
	$(call floorplan_case,spare_input_floating,input B of spare_5_nand0 is floating)
	$(call floorplan_case,spare_flop_unchained,used spare flop spare_9_flop0 is on no scan chain)
	$(call floorplan_case,die_widened,die 2307.76 x 1447.74 um is not the frozen 2297.76 x 1447.74 um)

# per-unit cell table of the specification

unit_table_run ?= Z3
unit_netlist ?= $(srch_results)/1_2_yosys.v
# the slow corner, which synthesis maps to
unit_libs := $(platform_dir)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(sg13g2_macros),$(platform_dir)/lib/$(macro)_slow_1p08V_125C.lib)
unit_table = /usr/bin/python3 scripts/unit_table.py --run $(unit_table_run)

.PHONY: unit-table check-unit-table check-unit-table-case unit-table-case
unit-table: synth
	$(unit_table) --out doc/unit_table.rst $(unit_netlist) $(unit_libs)

# The committed table must be the one that this build's netlist gives.
check-unit-table: synth
	mkdir -p $(own_checks)
	$(unit_table) --out $(own_checks)/unit_table.rst $(unit_netlist) $(unit_libs)
	diff doc/unit_table.rst $(own_checks)/unit_table.rst

# The comparison must fail on a netlist with one more cell in a lane.
check-unit-table-case: synth
	mkdir -p $(own_checks)/unit_table_extra_cell
	sed -f tests/cases/unit_table_extra_cell.sed $(unit_netlist) > $(own_checks)/unit_table_extra_cell/$(notdir $(unit_netlist))
	$(unit_table) --out $(own_checks)/unit_table_extra_cell.rst \
	  $(own_checks)/unit_table_extra_cell/$(notdir $(unit_netlist)) $(unit_libs)
	diff doc/unit_table.rst $(own_checks)/unit_table_extra_cell.rst; \
	if [ $$? -ne 1 ]; then echo "check-unit-table passed a table that misses a cell"; exit 1; fi

# The table must not be written when an instance lies outside every row.
unit-table-case: synth
	mkdir -p $(own_checks)
	sed -f tests/cases/unit_table_unknown_path.sed $(unit_netlist) > $(own_checks)/unit_table_unknown_path.v
	rm -f $(own_checks)/unit_table_case.rst
	$(unit_table) --out $(own_checks)/unit_table_case.rst $(own_checks)/unit_table_unknown_path.v $(unit_libs) \
	  > $(own_checks)/unit-table-case.log; \
	status=$$?; cat $(own_checks)/unit-table-case.log; \
	if [ $$status -ne 1 ] || [ -e $(own_checks)/unit_table_case.rst ] || \
	  ! grep -q '^FAIL: [0-9]* cells of u_bypass in no row$$' $(own_checks)/unit-table-case.log; then \
	  echo "unit_table passed a netlist with cells outside every row"; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)/srch $(BUILD_DIR)/srch_sky130 $(BUILD_DIR)/platform $(BUILD_DIR)/handoff \
	  $(BUILD_DIR)/handoff.partial $(stamps)

include mk/checks.mk
include mk/own_checks.mk
include mk/power.mk
