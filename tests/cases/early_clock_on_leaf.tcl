# A final database with the result SRAM's clock pin moved onto the leaf
# clock net of the nearest register, which the clock check must reject.
# usage: SRCH_DB=in.odb SRCH_BAD_DB=out.odb openroad -exit -no_init tests/cases/early_clock_on_leaf.tcl
read_db $::env(SRCH_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port above a net, through tree buffers and clock gates
proc clock_port {net} {
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    set sram $inst
  }
}
set clock_pin [$sram findITerm A_CLK]
lassign [$clock_pin getAvgXY] found x y

set leaf ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_port $net] ne "clk_core"} continue
  lassign [$inst getLocation] register_x register_y
  set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
  if {$leaf eq "" || $distance < $nearest} {
    set leaf $net
    set nearest $distance
    set register [$inst getName]
  }
}

set early [[$clock_pin getNet] getName]
$clock_pin disconnect
$clock_pin connect $leaf
puts "moved [$sram getName]/A_CLK from $early to [$leaf getName], the clock net of $register"
write_db $::env(SRCH_BAD_DB)
