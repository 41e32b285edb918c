# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 stays empty
# for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only, as upright
# bars of unequal length, and Metal5 straps cross them to reach TopMetal1.
# The strap pitch is taken from the shortest bar (VDDARRAY! of the
# pilot-set table, about 19 um), so that every bar of every SRAM meets a
# whole strap of its own net in any orientation.
set strap_width 2.0
set sram_masters {}
set shortest_bar ""
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $sram_masters} continue
  lappend sram_masters [$master getName]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set length [ord::dbu_to_microns [$box getDY]]
        if {$shortest_bar eq "" || $length < $shortest_bar} {
          set shortest_bar $length
        }
      }
    }
  }
}

# One micron of the bar is kept beyond each strap edge, and the pitch is a
# whole number of Metal5 track pairs.
set strap_pitch [expr {floor(($shortest_bar - $strap_width - 2.0) / 0.84) * 0.84}]
puts [format "srch pdn: shortest SRAM supply bar %.2f um, Metal5 strap pitch %.2f um" $shortest_bar $strap_pitch]

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
