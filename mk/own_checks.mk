# scan shift and four-state reset checks

scan_netlist = $(own_layout_db)
xcheck_netlist = $(own_synth_netlist)

.PHONY: scan-shift scan-shift-case xcheck xcheck-case
scan-shift: $(own_layout)
	tclsh scripts/scan_shift.tcl $(scan_netlist) $(own_checks)/scan-shift

# The shift must fail on chains 1 and 2 with their scan inputs swapped, and
# on a used spare flop that is on no chain.
scan-shift-case: $(own_layout)
	mkdir -p $(own_checks)
	tclsh scripts/scan_shift.tcl $(scan_netlist) $(own_checks)/scan-shift-case \
	  tests/cases/scan_swapped_inputs.sed > $(own_checks)/scan-shift-case.log; \
	status=$$?; cat $(own_checks)/scan-shift-case.log; \
	if [ $$status -ne 1 ] || ! grep -q 'bits wrong$$' $(own_checks)/scan-shift-case.log; then \
	  echo "scan_shift did not report the swapped scan inputs"; exit 1; fi
	SRCH_DB=$(own_layout_db) SRCH_BAD_DB=$(own_checks)/scan_spare_unchained.odb \
	  openroad -exit -no_init -no_splash tests/cases/spare_flop_unchained.tcl
	tclsh scripts/scan_shift.tcl $(own_checks)/scan_spare_unchained.odb $(own_checks)/scan-shift-spare \
	  > $(own_checks)/scan-shift-spare.log; \
	status=$$?; grep -v '^left out' $(own_checks)/scan-shift-spare.log; \
	if [ $$status -ne 1 ] || ! grep -q '^scan shift: 1 scan flops are on no chain$$' $(own_checks)/scan-shift-spare.log; then \
	  echo "scan_shift passed a used spare flop on no chain"; exit 1; fi

xcheck: $(own_synth)
	tclsh scripts/xcheck.tcl $(xcheck_netlist) $(own_checks)/xcheck

# The check must fail with the reset of the pk_valid flop tied off.
xcheck-case: $(own_synth)
	mkdir -p $(own_checks)
	tclsh scripts/xcheck.tcl $(xcheck_netlist) $(own_checks)/xcheck-case \
	  tests/cases/xcheck_pk_valid_reset.sed > $(own_checks)/xcheck-case.log; \
	status=$$?; cat $(own_checks)/xcheck-case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^pk_valid unknown' $(own_checks)/xcheck-case.log; then \
	  echo "xcheck did not report the unknown pk_valid"; exit 1; fi

# SRAM early clock and port-register insertion delay on the final database
.PHONY: check-clocks check-clocks-case
# The script runs in the flow's environment, so it takes the slow libraries
# and the extraction rules from the flow's configuration.
check_clocks = $(srch_flow) FLOW_VARIANT=$(own_variant) RUN_SCRIPT=$(abspath scripts/check_clocks.tcl) run
own_final_db = $(BUILD_DIR)/srch/results/ihp-sg13g2/srch/$(own_variant)/6_final.odb

check-clocks: $(own_variant)
	$(check_clocks) SRCH_DB=$(own_final_db) SRCH_WORK=$(own_checks)/check-clocks \
	  RUN_LOG_NAME_STEM=check_clocks

# The check must reject the result SRAM clocked from a register's leaf net.
check-clocks-case: $(own_variant)
	mkdir -p $(own_checks)
	SRCH_DB=$(own_final_db) SRCH_BAD_DB=$(own_checks)/early_clock_on_leaf.odb \
	  openroad -exit -no_init -no_splash tests/cases/early_clock_on_leaf.tcl
	$(check_clocks) SRCH_DB=$(own_checks)/early_clock_on_leaf.odb SRCH_WORK=$(own_checks)/check-clocks-case \
	  RUN_LOG_NAME_STEM=check_clocks_case > $(own_checks)/check-clocks-case.log; \
	status=$$?; cat $(own_checks)/check-clocks-case.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL: u_report/u_result/u_macro/A_CLK leads the registers by .*, outside' \
	  $(own_checks)/check-clocks-case.log; then \
	  echo "check_clocks passed the result SRAM clocked from a register's leaf net"; exit 1; fi

# sky130 macros and clock cells against the map of the two kits
.PHONY: check-map check-map-case
check-map: $(own_sky130)
	tclsh scripts/check_map.tcl $(own_sky130_netlist) doc/integration.rst

# The check must reject clock gates turned into the type without scan enable.
check-map-case: $(own_sky130)
	mkdir -p $(own_checks)
	sed -f tests/cases/map_gate_without_scan.sed $(own_sky130_netlist) > $(own_checks)/map_gate_without_scan.v
	tclsh scripts/check_map.tcl $(own_checks)/map_gate_without_scan.v doc/integration.rst > $(own_checks)/check-map-case.log; \
	status=$$?; cat $(own_checks)/check-map-case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: sky130_fd_sc_hd__dlclkp_1 (clock cell) is not in the map$$' $(own_checks)/check-map-case.log \
	  || ! grep -q '^FAIL: sky130_fd_sc_hd__sdlclkp_1 (map row .*) is not in the netlist$$' $(own_checks)/check-map-case.log; then \
	  echo "check_map passed clock gates that the map does not name"; exit 1; fi

# hand-off views
own_handoff := handoff
handoff_views := $(BUILD_DIR)/handoff
signoff_run := $(BUILD_DIR)/signoff/srch
PYTHON_EXE ?= python3

.PHONY: check-lef check-lef-case check-handoff check-handoff-case check-models-case
own-checks: check-lef check-lef-case check-handoff check-handoff-case check-models-case

check-lef: $(own_handoff)
	$(PYTHON_EXE) scripts/check_lef.py $(handoff_views)/srch.lef $(platform_dir)/lef/sg13g2_tech.lef \
	  $(handoff_views)/srch.gds $(platform_dir)/sg13g2.map

# The check must reject the abstract with the signal pins under whole-layer
# obstructions.
check-lef-case: $(own_handoff)
	mkdir -p $(own_checks)
	sed -f tests/cases/lef_whole_layers.sed $(handoff_views)/srch.lef > $(own_checks)/lef_whole_layers.lef
	$(PYTHON_EXE) scripts/check_lef.py $(own_checks)/lef_whole_layers.lef $(platform_dir)/lef/sg13g2_tech.lef \
	  $(handoff_views)/srch.gds $(platform_dir)/sg13g2.map > $(own_checks)/check-lef-case.log; \
	status=$$?; cat $(own_checks)/check-lef-case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: dec_in_data\[0\]: the Metal3 obstruction comes within' \
	  $(own_checks)/check-lef-case.log; then \
	  echo "check_lef passed signal pins under the obstructions"; exit 1; fi

# The netlist and parasitics handed off must be those that sign-off timed,
# in the run in $(signoff_run).
check-handoff: $(own_handoff)
	cmp $(handoff_views)/srch.v $(signoff_run)/layout/final.v
	for corner in slow fast typ; do \
	  tclsh scripts/check_spef.tcl $(handoff_views)/srch_$$corner.spef $(signoff_run)/parasitics/$${corner}_*.spef \
	    clk_core hclk pk_valid 'scan_out[8]' || exit 1; \
	done

# The check must reject the typical parasitics handed off as the slow ones.
check-handoff-case: $(own_handoff)
	mkdir -p $(own_checks)
	tclsh scripts/check_spef.tcl $(handoff_views)/srch_typ.spef $(signoff_run)/parasitics/slow_*.spef \
	  > $(own_checks)/check-handoff-case.log; \
	status=$$?; cat $(own_checks)/check-handoff-case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: line [0-9]*: .* pF against .* pF in sign-off' \
	  $(own_checks)/check-handoff-case.log; then \
	  echo "check_spef passed the typical parasitics as the slow ones"; exit 1; fi

# The comparison with flat timing must reject the slow func model written
# without the derates. make handoff runs the comparison of every model.
compared_models = $(BUILD_DIR)/srch/objects/ihp-sg13g2/srch/$(own_variant)/handoff_models
bad_model := $(own_checks)/srch_func_slow.lib

check-models-case: $(own_handoff)
	mkdir -p $(own_checks)
	$(srch_flow) FLOW_VARIANT=$(own_variant) RUN_SCRIPT=$(abspath tests/cases/model_without_derate.tcl) \
	  RUN_LOG_NAME_STEM=model_without_derate SRCH_VIEWS=$(handoff_views) SRCH_MODE=func SRCH_CORNER=slow \
	  SRCH_MODEL=$(bad_model) run
	SRCH_MODEL=$(bad_model) SRCH_CELLS=$(platform_dir)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  SRCH_TOP=$(compared_models)/srch_top.v SRCH_READ_SDC=$(compared_models)/srch_func_model.sdc \
	  SRCH_FLAT=$(compared_models)/flat.txt SRCH_MODE=func SRCH_CORNER=slow SRCH_SCRIPTS=$(abspath flow/scripts) \
	  sta -no_init -no_splash -exit flow/scripts/handoff_model.tcl > $(own_checks)/check-models-case.log; \
	status=$$?; cat $(own_checks)/check-models-case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: srch_func_slow.lib: the setup figure of pk_ready is .* better than flat' \
	  $(own_checks)/check-models-case.log; then \
	  echo "the model comparison passed the slow func model without derates"; exit 1; fi

# proofs behind the surviving mutants
# Each proof must end PASS at 24, 32 and 40 lanes, and its case, with a
# false claim, must end FAIL on that claim. sby is run from the project
# root, since its file lists name the RTL from there.
formal_runs = $(own_checks)/mutant-proofs

define formal_run
	start=$$(date +%s); \
	PDK_ROOT=$(PDK_ROOT) sby -f -d $(formal_runs)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(formal_runs)/$(1)_$(2).log 2>&1; \
	status=$$?; result=$$(cut -d' ' -f1 $(formal_runs)/$(1)_$(2)/status 2>/dev/null); \
	echo "$(1) $(2): $${result:-no status}, rc $$status, $$(( $$(date +%s) - start )) s"; \
	grep 'failed assertion' $(formal_runs)/$(1)_$(2).log
endef

# An undecided proof fails the target, as does a run that ends in an error.
define formal_proof
	$(call formal_run,$(1),$(2)); \
	if [ $$status -ne 0 ] || [ "$$result" != PASS ]; then \
	  tail -n 20 $(formal_runs)/$(1)_$(2).log; echo "the proof $(1) $(2) did not pass"; exit 1; fi
endef

define formal_case
	$(call formal_run,$(1),$(2)); \
	if [ $$status -ne 2 ] || [ "$$result" != FAIL ] || \
	  ! grep -q 'summary:  *failed assertion .*[.]$(3) at ' $(formal_runs)/$(1)_$(2).log; then \
	  tail -n 20 $(formal_runs)/$(1)_$(2).log; echo "the proof $(1) did not fail its case $(2) on $(3)"; exit 1; fi
endef

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(formal_runs)
	mkdir -p $(formal_runs)
	$(call formal_proof,dispatch_round,lanes24)
	$(call formal_proof,dispatch_round,lanes32)
	$(call formal_proof,dispatch_round,lanes40)
	$(call formal_proof,energy_context,lanes24)
	$(call formal_proof,energy_context,lanes32)
	$(call formal_proof,energy_context,lanes40)
	$(call formal_case,dispatch_round,round_bit1,round_bit)
	$(call formal_case,energy_context,same_edge,context_loaded)

# antennas on the final GDS, with the metal and gates inside the SRAMs
# The kit's antenna deck is run with a diode counted on a layer only once
# the metal up to that layer joins it to the gate. It takes over half an
# hour on the block.
.PHONY: check-antenna check-antenna-case
own_final_gds = $(BUILD_DIR)/srch/results/ihp-sg13g2/srch/$(own_variant)/6_final.gds

check-antenna: $(own_variant)
	python3 scripts/check_antenna.py $(own_final_gds) srch $(own_checks)/check-antenna --threads $(NUM_CORES)

# The check must fail on the gate without a diode and on the gate whose
# diode only Metal3 joins, both at a Metal2 ratio of 302.3, and pass the
# gate whose diode Metal1 joins.
check-antenna-case:
	mkdir -p $(own_checks)
	klayout -b -r tests/cases/antenna_case.py -rd output=$(own_checks)/antenna_case.gds -rd top_name=antenna_case
	python3 scripts/check_antenna.py $(own_checks)/antenna_case.gds antenna_case $(own_checks)/check-antenna-case \
	  --threads 2 > $(own_checks)/check-antenna-case.log; \
	status=$$?; cat $(own_checks)/check-antenna-case.log; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL: ' $(own_checks)/check-antenna-case.log) -ne 2 ] || \
	  ! grep -q '^FAIL: gate at (0.935, 0.000) um in antenna_case: Ant.b_Metal2, ratio 302.3$$' $(own_checks)/check-antenna-case.log || \
	  ! grep -q '^FAIL: gate at (40.935, 0.000) um in antenna_case: Ant.b_Metal2, ratio 302.3$$' $(own_checks)/check-antenna-case.log; then \
	  echo "check_antenna did not flag exactly the two unprotected gates of its case"; exit 1; fi
