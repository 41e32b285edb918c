# The outline was fixed at RTL freeze: a 1.6:1 core at 52% starting
# utilization of the synthesized cells without ABC's buffers (752,927 um2)
# and the macros (932,868 um2). The cell area is still measured, for the
# utilization that the floorplan check holds.
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core on the site width (0.48 um) and row height (3.78 um)
set core_width 2277.60
set core_height 1425.06
set margin_x [expr {21 * 0.48}]
set margin_y [expr {3 * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block srch_start_cell_area $cell_area

puts [format "srch outline: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "srch outline: core %.2f x %.2f um, die %.2f x %.2f um, start utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
