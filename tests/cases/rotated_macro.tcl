# A placed database with one sample buffer turned R90, which the floorplan
# check must reject.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/rotated_macro.tcl
read_db $::env(SRCH_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R90"
    break
  }
}
write_db $::env(SRCH_BAD_DB)
