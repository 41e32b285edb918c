# a model as write_timing_model leaves it, without the derates that
# handoff_derate.tcl carries into its setup and hold values
set corner $::env(SRCH_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner $corner $::env(SRCH_VIEWS)/srch_$corner.spef
read_sdc $::env(OBJECTS_DIR)/handoff_models/srch_$::env(SRCH_MODE)_undriven.sdc
write_timing_model -scene $corner -library_name [file rootname [file tail $::env(SRCH_MODEL)]] \
  -cell_name srch $::env(SRCH_MODEL)
