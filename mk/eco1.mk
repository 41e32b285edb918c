# release 1.1: functional ECO eco1 (PREEMPTS register)
# The patches in eco/eco1 are applied, in name order, to a copy of the
# released sources in the build folder. rtl/, tb/, model/ and tests/cases
# stay as released.

eco1_dir := $(BUILD_DIR)/eco1
eco1_src := $(eco1_dir)/src
eco1_patches := $(sort $(wildcard eco/eco1/*.patch))
eco1_released := $(sort $(wildcard rtl/*.sv rtl/ihp/*.sv rtl/sky130/*.sv tb/*.sv model/*.py tests/cases/*))
eco1_src_hash := $(call digest,$(eco1_released) $(eco1_patches),eco1-src)

.PHONY: eco1-src
eco1-src: $(stamps)/eco1-src.$(eco1_src_hash)
$(stamps)/eco1-src.$(eco1_src_hash):
	rm -rf $(eco1_src)
	mkdir -p $(eco1_src)/tests
	cp -r rtl tb model $(eco1_src)/
	cp -r tests/cases $(eco1_src)/tests/
	for patch in $(eco1_patches); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(eco1_src) < $$patch || exit 1; \
	done
	$(call stamp,eco1-src,$(eco1_src_hash))

# The netlists depend on the RTL alone, so their stamps are named after the
# released RTL and the parts of the patches that change it, and a change to
# the bench or the model leaves them standing.
eco1_rtl_patch := $(firstword $(shell awk '/^diff /{ keep = ($$3 ~ /^a\/rtl\//) } keep' $(eco1_patches) /dev/null | sha1sum))

eco1_rtl_sg13g2 = $(sort $(wildcard $(eco1_src)/rtl/*.sv $(eco1_src)/rtl/ihp/*.sv))
eco1_rtl_sky130 = $(sort $(wildcard $(eco1_src)/rtl/*.sv $(eco1_src)/rtl/sky130/*.sv))

# patched SG13G2 netlist, the ECO's files.synth
eco1_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/srch/config.mk) WORK_HOME=$(eco1_dir)/srch NUM_CORES=$(NUM_CORES) \
  RTL_SG13G2="$(eco1_rtl_sg13g2)"
eco1_synth_results := $(eco1_dir)/srch/results/ihp-sg13g2/srch/base
eco1_synth_hash := $(call digest,$(RTL_SG13G2) flow/srch/config.mk $(flow_constraints),$(eco1_rtl_patch) $(platform_hash) $(NUM_CORES) $(SRCH_LANES))

.PHONY: eco1-synth
eco1-synth: $(stamps)/eco1-synth.$(eco1_synth_hash)
$(stamps)/eco1-synth.$(eco1_synth_hash): $(stamps)/platform.$(platform_hash) | $(stamps)/eco1-src.$(eco1_src_hash)
	rm -rf $(eco1_dir)/srch
	$(eco1_flow) do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp,eco1-synth,$(eco1_synth_hash))

# patched sky130hd reference, synthesized only
eco1_sky130_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/srch_sky130/config.mk) WORK_HOME=$(eco1_dir)/srch_sky130 NUM_CORES=$(NUM_CORES) \
  RTL_SKY130="$(eco1_rtl_sky130)"
eco1_sky130_results := $(eco1_dir)/srch_sky130/results/sky130hd/srch/base
eco1_sky130_hash := $(call digest,$(RTL_SKY130) flow/srch_sky130/config.mk $(sky130_constraints),$(eco1_rtl_patch) $(NUM_CORES) $(SRCH_LANES))

.PHONY: eco1-synth-sky130
eco1-synth-sky130: $(stamps)/eco1-synth-sky130.$(eco1_sky130_hash)
$(stamps)/eco1-synth-sky130.$(eco1_sky130_hash): | $(stamps)/eco1-src.$(eco1_src_hash)
	rm -rf $(eco1_dir)/srch_sky130
	$(eco1_sky130_flow) do-yosys-canonicalize do-yosys do-1_synth
	$(call stamp,eco1-synth-sky130,$(eco1_sky130_hash))

# ECO on the routed database of release 1.0
# The patch step copies the changed registers' fan-in cones from the patched
# netlist into the final database of the repair stage and routes what it
# touched. The resize step sizes the new cells again on extracted wires. The
# repair stage's own script then repairs the result on extracted wires, and
# the flow's report and stream steps finish it as for the base run.
eco1_results := $(BUILD_DIR)/srch/results/ihp-sg13g2/srch/eco1
# The patch step repairs the new cells to this setup slack at the slow
# corner, on placement estimates and again on extracted wires, so that the
# repair stage after it starts with setup met.
eco1_setup_margin := 0.3
eco1_patch_hash := $(call digest,$(addprefix flow/scripts/,eco1_cones.tcl eco1_patch.tcl eco1_loops.tcl),$(eco_hash) $(eco1_synth_hash) $(eco1_setup_margin))
eco1_resize_hash := $(call digest,$(addprefix flow/scripts/,eco1_resize.tcl eco_extract.tcl),$(eco1_patch_hash) $(eco1_setup_margin))
# The antenna step repairs the ratio to this margin in percent, since the
# nets are routed again after it.
eco1_antenna_margin := 20
eco1_antenna_hash := $(call digest,$(addprefix flow/scripts/,eco1_antenna.tcl eco1_diodes.tcl),$(eco1_resize_hash) $(eco1_antenna_margin))
eco1_repair_hash := $(call digest,$(addprefix flow/scripts/,eco1_repair.tcl eco1_diodes.tcl eco.tcl eco_extract.tcl),$(eco1_antenna_hash))
eco1_hash := $(call digest,$(addprefix flow/scripts/,eco1_slew.tcl eco_extract.tcl),$(eco1_repair_hash))
eco1_logs := $(BUILD_DIR)/srch/logs/ihp-sg13g2/srch/eco1
eco1_reports := $(BUILD_DIR)/srch/reports/ihp-sg13g2/srch/eco1
eco1_objects := $(BUILD_DIR)/srch/objects/ihp-sg13g2/srch/eco1

# Each step is a stage of its own, so that a change restarts the ECO from
# the step that it touches.
.PHONY: eco1 eco1-patch eco1-resize eco1-antenna eco1-repair
eco1-patch: $(stamps)/eco1-patch.$(eco1_patch_hash)
$(stamps)/eco1-patch.$(eco1_patch_hash): $(stamps)/srch-eco.$(eco_hash) $(stamps)/eco1-synth.$(eco1_synth_hash)
	rm -rf $(eco1_results) $(eco1_logs) $(eco1_reports) $(eco1_objects)
	rm -f $(stamps)/eco1-resize.* $(stamps)/eco1-antenna.* $(stamps)/eco1-repair.* $(stamps)/eco1.*
	$(srch_flow) FLOW_VARIANT=eco1 SRCH_ROUTED_DB=$(eco_results)/6_final.odb \
	  SRCH_PATCHED_DB=$(eco1_synth_results)/1_synth.odb SRCH_ECO1_SETUP_MARGIN=$(eco1_setup_margin) \
	  RUN_SCRIPT=$(abspath flow/scripts/eco1_patch.tcl) RUN_LOG_NAME_STEM=6_0_eco1 run
	$(call stamp,eco1-patch,$(eco1_patch_hash))

eco1-resize: $(stamps)/eco1-resize.$(eco1_resize_hash)
$(stamps)/eco1-resize.$(eco1_resize_hash): $(stamps)/eco1-patch.$(eco1_patch_hash)
	rm -f $(eco1_results)/6_0_eco1_sized.odb $(stamps)/eco1-antenna.* $(stamps)/eco1-repair.* $(stamps)/eco1.*
	$(srch_flow) FLOW_VARIANT=eco1 SRCH_ROUTED_DB=$(eco1_results)/6_0_eco1.odb SRCH_ECO1_SETUP_MARGIN=$(eco1_setup_margin) \
	  RUN_SCRIPT=$(abspath flow/scripts/eco1_resize.tcl) RUN_LOG_NAME_STEM=6_0_eco1_resize run
	$(call stamp,eco1-resize,$(eco1_resize_hash))

# The antenna step inserts the diodes that the new nets need, and takes
# out the wires of the nets that it repaired.
eco1-antenna: $(stamps)/eco1-antenna.$(eco1_antenna_hash)
$(stamps)/eco1-antenna.$(eco1_antenna_hash): $(stamps)/eco1-resize.$(eco1_resize_hash)
	rm -f $(eco1_results)/6_0_eco1_diodes.odb $(stamps)/eco1-repair.* $(stamps)/eco1.*
	$(srch_flow) FLOW_VARIANT=eco1 SRCH_ROUTED_DB=$(eco1_results)/6_0_eco1_sized.odb \
	  SRCH_ECO1_ANTENNA_MARGIN=$(eco1_antenna_margin) \
	  RUN_SCRIPT=$(abspath flow/scripts/eco1_antenna.tcl) RUN_LOG_NAME_STEM=6_0_eco1_antenna run
	$(call stamp,eco1-antenna,$(eco1_antenna_hash))

# The repair step runs the repair stage's script of release 1.0, unchanged,
# under eco1_repair.tcl, which keeps any antenna repair of its own clear of
# the diodes' names of release 1.0. Its result is kept under a name of its
# own, since the slew step writes the variant's 6_1_fill.
eco1-repair: $(stamps)/eco1-repair.$(eco1_repair_hash)
$(stamps)/eco1-repair.$(eco1_repair_hash): $(stamps)/eco1-antenna.$(eco1_antenna_hash)
	rm -f $(addprefix $(eco1_results)/,6_0_eco1_repaired.odb 6_0_eco1_repaired.sdc 6_1_fill.odb 6_1_fill.sdc 6_final.*) \
	  $(stamps)/eco1.*
	$(srch_flow) FLOW_VARIANT=eco1 SRCH_ROUTED_DB=$(eco1_results)/6_0_eco1_diodes.odb \
	  RUN_SCRIPT=$(abspath flow/scripts/eco1_repair.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	mv $(eco1_results)/6_1_fill.odb $(eco1_results)/6_0_eco1_repaired.odb
	mv $(eco1_results)/6_1_fill.sdc $(eco1_results)/6_0_eco1_repaired.sdc
	rm -f $(eco1_results)/6_final.sdc
	$(call stamp,eco1-repair,$(eco1_repair_hash))

# The slew step buffers the new cells' nets that still break the slew
# limit, and writes the variant's 6_1_fill, from which the flow's report
# and stream steps finish the ECO as for the base run.
eco1: $(stamps)/eco1.$(eco1_hash)
$(stamps)/eco1.$(eco1_hash): $(stamps)/eco1-repair.$(eco1_repair_hash)
	rm -f $(addprefix $(eco1_results)/,6_1_fill.odb 6_1_fill.sdc 6_final.*) \
	  $(eco1_reports)/eco1_slew_drc.rpt $(eco1_reports)/6_* $(eco1_reports)/final_*
	$(srch_flow) FLOW_VARIANT=eco1 SRCH_ROUTED_DB=$(eco1_results)/6_0_eco1_repaired.odb \
	  RUN_SCRIPT=$(abspath flow/scripts/eco1_slew.tcl) RUN_LOG_NAME_STEM=6_0_eco1_slew run
	$(srch_flow) FLOW_VARIANT=eco1 do-6_report do-gds
	$(call stamp,eco1,$(eco1_hash))

# hand-off views of release 1.1
handoff_1_1_hash := $(call digest,$(handoff_scripts),$(eco1_hash))

.PHONY: handoff
handoff: $(stamps)/srch-handoff-1.1.$(handoff_1_1_hash)
$(stamps)/srch-handoff-1.1.$(handoff_1_1_hash): $(stamps)/eco1.$(eco1_hash)
	$(srch_flow) FLOW_VARIANT=eco1 SRCH_HANDOFF_DIR=$(BUILD_DIR)/handoff \
	  RUN_SCRIPT=$(abspath flow/scripts/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff run
	$(call stamp,srch-handoff-1.1,$(handoff_1_1_hash))

# The patch step's loop check must stop on a ring of two buffers.
.PHONY: check-loops-case
check-loops-case: $(stamps)/platform.$(platform_hash)
	mkdir -p $(BUILD_DIR)/own-checks-1.1
	SRCH_PLATFORM=$(platform_dir) openroad -no_init -no_splash -exit flow/scripts/eco1_loops_case.tcl \
	  > $(BUILD_DIR)/own-checks-1.1/check-loops-case.log 2>&1; \
	status=$$?; cat $(BUILD_DIR)/own-checks-1.1/check-loops-case.log; \
	if [ $$status -eq 0 ] || ! grep -q '^\[ERROR FLW-0222\] 1 combinational loops in tests/cases/loop_ring.v' \
	  $(BUILD_DIR)/own-checks-1.1/check-loops-case.log; then \
	  echo "check_loops passed a ring of two buffers"; exit 1; fi
