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
