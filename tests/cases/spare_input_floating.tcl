# A placed database with input B of a spare nand2 taken off its tie net,
# which the floorplan check must reject.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/spare_input_floating.tcl
read_db $::env(SRCH_DB)
set inst [[ord::get_db_block] findInst spare_5_nand0]
set iterm [$inst findITerm B]
$inst setDoNotTouch 0
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
puts "left spare_5_nand0/B floating"
write_db $::env(SRCH_BAD_DB)
