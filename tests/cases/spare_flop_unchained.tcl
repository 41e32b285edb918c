# A placed database in which spare flop spare_9_flop0 is put to use as a
# metal-only change would, clocked from the leaf net of a clk_core register,
# with its data from that register and its output on a spare diode, but
# left off every scan chain. The floorplan check must reject it.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/spare_flop_unchained.tcl
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set flop [$block findInst spare_9_flop0]
set register [$block findInst {u_array/u_energy/sort_system$_DFF_P_}]
if {$register eq "NULL"} {
  error "register u_array/u_energy/sort_system is not in the database"
}

# A change clears dont_touch on the spares and tie net that it rewires.
[$block findNet spare_9_low] setDoNotTouch 0
[$block findInst spare_9_diode0] setDoNotTouch 0
foreach pin {CLK D} source {CLK Q} {
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect [[$register findITerm $source] getNet]
}
set output [odb::dbNet_create $block srch_case_spare_output]
[$flop findITerm Q] connect $output
set diode [[$block findInst spare_9_diode0] findITerm A]
$diode disconnect
$diode connect $output
puts "spare_9_flop0 in use, on no chain"
write_db $::env(SRCH_BAD_DB)
