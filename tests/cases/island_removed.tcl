# A placed database with spare-cell island 7 deleted, which the floorplan
# check must reject.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/island_removed.tcl
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_7_*]
set nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_7_*]
foreach name $insts {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}
foreach name $insts {
  odb::dbInst_destroy [$block findInst $name]
}
puts "removed [llength $insts] cells of island 7"
write_db $::env(SRCH_BAD_DB)
