# The stock step leaves its supply check out, so a strap that misses an
# SRAM supply bar would only show at the final report. Both nets are checked
# here, standard cells aside, since they are not placed yet.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
