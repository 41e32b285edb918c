# openroad -exit -no_init scripts/layout_boxes.tcl, with SRCH_DB and SRCH_BOXES set
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
set out [open $::env(SRCH_BOXES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# units by instance path, most specific first
set units {u_array/u_delay_line u_array/u_energy u_array/u_sorter u_array/u_buffer u_array u_sched u_report u_regs u_passthru u_ahb}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match clkbuf* $name] || [string match clk* $name]} {
    set kind clock
  } else {
    foreach unit $units {
      if {[string match $unit* $name]} {
        set kind $unit
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
