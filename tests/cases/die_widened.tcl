# A placed database whose die is 10 um wider than the frozen outline, which
# the floorplan check must reject.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/die_widened.tcl
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMax] + [ord::microns_to_dbu 10.0]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
puts [format "die widened to %.2f um" [ord::dbu_to_microns [expr {$wider - [$die xMin]}]]]
write_db $::env(SRCH_BAD_DB)
