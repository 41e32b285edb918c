# project checks, run by continuous integration through `make ci`

signoff_out := $(BUILD_DIR)/signoff-ci
sky130_netlist := $(BUILD_DIR)/srch_sky130/results/sky130hd/srch/base/1_2_yosys.v

.PHONY: ci model-test function early
ci: model-test function place early check-floorplan check-floorplan-case check-netlists check-netlists-case \
  check-map check-map-case check-antenna-case

model-test:
	/usr/bin/python3 model/test_model.py

function:
	signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants --out $(signoff_out)/function

early: place synth-sky130
	signoff run signoff/srch.toml --early $(BUILD_DIR)/srch/placed.odb --out $(signoff_out)/early-srch
	signoff run signoff/srch_sky130.toml --early $(sky130_netlist) --out $(signoff_out)/early-srch_sky130

# full sign-off: both levels from the sources, the SG13G2 block to GDS
# through its repair stage, then the command and our own scripts; every
# step runs, and the target fails at the end if any of them failed. The two
# levels are targets of their own.
.PHONY: signoff signoff-srch signoff-srch_sky130
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-srch signoff-srch_sky130 || status=1; \
	$(MAKE) --no-print-directory -k own-checks scan_netlist=$(eco_results)/6_final.odb \
	  xcheck_netlist=$(eco_results)/6_final.v || status=1; \
	exit $$status

signoff-srch: eco
	signoff run signoff/srch.toml --out $(BUILD_DIR)/signoff/srch

signoff-srch_sky130: synth-sky130
	signoff run signoff/srch_sky130.toml --only lock,function,logic --out $(BUILD_DIR)/signoff/srch_sky130

.PHONY: own-checks
own-checks: check-floorplan check-floorplan-final check-floorplan-case check-netlists check-netlists-case scan-shift scan-shift-case xcheck xcheck-case \
  check-clocks check-clocks-case check-map check-map-case check-unit-table check-unit-table-case unit-table-case \
  check-antenna check-antenna-case
