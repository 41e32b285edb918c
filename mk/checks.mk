# project checks, run by continuous integration through `make ci`

signoff_out := $(BUILD_DIR)/signoff-ci
sky130_netlist := $(BUILD_DIR)/srch_sky130/results/sky130hd/srch/base/1_2_yosys.v

.PHONY: ci model-test function early
ci: model-test function eco1-function check-loops-case place early check-floorplan check-floorplan-case check-netlists check-netlists-case \
  check-map check-map-case

model-test:
	/usr/bin/python3 model/test_model.py

function:
	signoff run signoff/srch.toml --only lock,design,bench,coverage,mutants --out $(signoff_out)/function

# release 1.1: the patched RTL and bench, from the copy that eco1-src writes
.PHONY: eco1-function
eco1-function: eco1-src
	signoff run signoff/srch_eco1.toml --only lock,design,bench,coverage,mutants --out $(signoff_out)/eco1-function

early: place synth-sky130
	signoff run signoff/srch.toml --early $(BUILD_DIR)/srch/placed.odb --out $(signoff_out)/early-srch
	signoff run signoff/srch_sky130.toml --early $(sky130_netlist) --out $(signoff_out)/early-srch_sky130

# full sign-off: every level from the sources to GDS, release 1.0 and the
# ECO of release 1.1, then the command and our own scripts on both; every
# step runs, and the target fails at the end if any of them failed. The four
# levels are targets of their own.
.PHONY: signoff signoff-srch signoff-srch_sky130 signoff-srch_eco1 signoff-srch_sky130_eco1
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-srch signoff-srch_sky130 signoff-srch_eco1 signoff-srch_sky130_eco1 || status=1; \
	$(MAKE) --no-print-directory -k own-checks scan_netlist=$(eco_results)/6_final.odb \
	  xcheck_netlist=$(eco_results)/6_final.v || status=1; \
	$(MAKE) --no-print-directory -k own-checks own_release=1.1 scan_netlist=$(eco1_results)/6_final.odb \
	  xcheck_netlist=$(eco1_results)/6_final.v || status=1; \
	exit $$status

signoff-srch: eco
	signoff run signoff/srch.toml --out $(BUILD_DIR)/signoff/srch

signoff-srch_sky130: synth-sky130
	signoff run signoff/srch_sky130.toml --only lock,function,logic --out $(BUILD_DIR)/signoff/srch_sky130

signoff-srch_eco1: eco1 eco1-synth
	signoff run signoff/srch_eco1.toml --out $(BUILD_DIR)/signoff/srch_eco1

signoff-srch_sky130_eco1: eco1-synth-sky130
	signoff run signoff/srch_sky130_eco1.toml --only lock,function,logic --out $(BUILD_DIR)/signoff/srch_sky130_eco1

# The per-unit cell table belongs to the synthesized netlist of release 1.0,
# so it is checked only there.
.PHONY: own-checks
own-checks: check-floorplan check-floorplan-case check-netlists check-netlists-case scan-shift scan-shift-case xcheck xcheck-case \
  check-clocks check-clocks-case check-map check-map-case
ifneq ($(own_release),1.1)
own-checks: check-unit-table check-unit-table-case unit-table-case
else
own-checks: check-loops-case
endif
