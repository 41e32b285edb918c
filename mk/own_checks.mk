# scan shift and four-state reset checks

own_checks := $(BUILD_DIR)/own-checks
scan_netlist := $(BUILD_DIR)/srch/placed.odb
xcheck_netlist := $(srch_results)/1_2_yosys.v

.PHONY: scan-shift scan-shift-case xcheck xcheck-case
scan-shift: place
	tclsh scripts/scan_shift.tcl $(scan_netlist) $(own_checks)/scan-shift

# The shift must fail on chains 1 and 2 with their scan inputs swapped.
scan-shift-case: place
	mkdir -p $(own_checks)
	tclsh scripts/scan_shift.tcl $(scan_netlist) $(own_checks)/scan-shift-case \
	  tests/cases/scan_swapped_inputs.sed > $(own_checks)/scan-shift-case.log; \
	status=$$?; cat $(own_checks)/scan-shift-case.log; \
	if [ $$status -ne 1 ] || ! grep -q 'bits wrong$$' $(own_checks)/scan-shift-case.log; then \
	  echo "scan_shift did not report the swapped scan inputs"; exit 1; fi

xcheck: synth
	tclsh scripts/xcheck.tcl $(xcheck_netlist) $(own_checks)/xcheck

# The check must fail with the reset of the pk_valid flop tied off.
xcheck-case: synth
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
check_clocks = $(srch_flow) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath scripts/check_clocks.tcl) run

check-clocks: eco
	$(check_clocks) SRCH_DB=$(eco_results)/6_final.odb SRCH_WORK=$(own_checks)/check-clocks \
	  RUN_LOG_NAME_STEM=check_clocks

# The check must reject the result SRAM clocked from a register's leaf net.
check-clocks-case: eco
	mkdir -p $(own_checks)
	SRCH_DB=$(eco_results)/6_final.odb SRCH_BAD_DB=$(own_checks)/early_clock_on_leaf.odb \
	  openroad -exit -no_init -no_splash tests/cases/early_clock_on_leaf.tcl
	$(check_clocks) SRCH_DB=$(own_checks)/early_clock_on_leaf.odb SRCH_WORK=$(own_checks)/check-clocks-case \
	  RUN_LOG_NAME_STEM=check_clocks_case > $(own_checks)/check-clocks-case.log; \
	status=$$?; cat $(own_checks)/check-clocks-case.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL: u_report/u_result/u_macro/A_CLK leads the registers by .*, outside' \
	  $(own_checks)/check-clocks-case.log; then \
	  echo "check_clocks passed the result SRAM clocked from a register's leaf net"; exit 1; fi

# sky130 macros and clock cells against the map of the two kits
.PHONY: check-map check-map-case
check-map: synth-sky130
	tclsh scripts/check_map.tcl $(sky130_results)/1_2_yosys.v doc/integration.rst

# The check must reject clock gates turned into the type without scan enable.
check-map-case: synth-sky130
	mkdir -p $(own_checks)
	sed -f tests/cases/map_gate_without_scan.sed $(sky130_results)/1_2_yosys.v > $(own_checks)/map_gate_without_scan.v
	tclsh scripts/check_map.tcl $(own_checks)/map_gate_without_scan.v doc/integration.rst > $(own_checks)/check-map-case.log; \
	status=$$?; cat $(own_checks)/check-map-case.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: sky130_fd_sc_hd__dlclkp_1 (clock cell) is not in the map$$' $(own_checks)/check-map-case.log \
	  || ! grep -q '^FAIL: sky130_fd_sc_hd__sdlclkp_1 (map row .*) is not in the netlist$$' $(own_checks)/check-map-case.log; then \
	  echo "check_map passed clock gates that the map does not name"; exit 1; fi
