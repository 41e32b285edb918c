# power analysis
# power-split splits the power of a sign-off run by group, kind, unit and
# clock network for its run record. stage-power gives the power of a
# placed or clock-tree database on the workload activity of a sign-off
# run, so that a change of the flow is judged before routing.

power_run ?= $(BUILD_DIR)/signoff/srch
power_name ?= $(notdir $(power_run))
power_dir := $(BUILD_DIR)/power

.PHONY: power-split stage-power
power-split: platform
	mkdir -p $(power_dir)
	SRCH_SIGNOFF_RUN=$(power_run) SRCH_PLATFORM=$(platform_dir) SRCH_OUT=$(power_dir)/$(power_name)_clock.tsv \
	  openroad -exit -no_init -no_splash scripts/clock_network.tcl
	/usr/bin/python3 scripts/power_split.py $(power_run) $(power_dir)/$(power_name)_clock.tsv $(power_name) \
	  > $(power_dir)/$(power_name)_split.rst
	cat $(power_dir)/$(power_name)_split.rst

stage_db ?= $(srch_results)/4_cts.odb
stage-power: platform
	mkdir -p $(power_dir)
	SRCH_PLATFORM=$(platform_dir) SRCH_DB=$(stage_db) SRCH_ACTIVITY_TCL=$(power_run)/activity/activity.tcl \
	  openroad -exit -no_init -no_splash -threads 1 scripts/stage_power.tcl | tee $(power_dir)/stage.log
