# A database with one signal net routed on TopMetal1, which the floorplan
# check must reject.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/top_metal_wire.tcl
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set net [odb::dbNet_create $block srch_case_top_metal]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
puts "routed [$net getName] on TopMetal1"
write_db $::env(SRCH_BAD_DB)
