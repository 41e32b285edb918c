# openroad -exit -no_init scripts/layout_boxes.tcl, with SRCH_DB and SRCH_BOXES set
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set out [open $::env(SRCH_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
