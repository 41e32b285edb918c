set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign $::env(MACRO_PLACE_HALO) halo
set pin_channel 80.0
set pin_gap 100.0
set gap 60.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The system of a macro is read from its instance path (1x or do). Where the
# path names neither, the macros are taken in name order, 1x first.
proc by_system {names} {
  set systems [dict create 1x {} do {}]
  foreach name $names {
    if {[regexp -nocase {(^|[^a-z0-9])(1x|sys1x)([^a-z0-9]|$)} $name]} {
      dict lappend systems 1x $name
    } elseif {[regexp -nocase {(^|[^a-z0-9])(do|evdo|sysdo)([^a-z0-9]|$)} $name]} {
      dict lappend systems do $name
    }
  }
  if {[llength [dict get $systems 1x]] != [llength $names] / 2} {
    set half [expr {[llength $names] / 2}]
    set systems [dict create 1x [lrange $names 0 $half-1] do [lrange $names $half end]]
  }
  return $systems
}

# Origins go down and left onto the track grid (0.48 um across, 0.42 um
# up), which also puts them on the manufacturing grid.
proc place_on_grid {name x y orientation} {
  set x [format %.2f [expr {floor($x / 0.48 + 1e-6) * 0.48}]]
  set y [format %.2f [expr {floor($y / 0.42 + 1e-6) * 0.42}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "srch macro %-48s %-2s at %9.2f %9.2f" $name $orientation $x $y]
}

set sample_buffers [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set contexts [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set results [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set table [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set queue [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $sample_buffers] != 4 || [llength $contexts] != 2 || [llength $results] != 1
    || [llength $table] != 1 || [llength $queue] != 1} {
  utl::error FLW 101 "expected nine SRAMs (4, 2, 1, 1, 1), found\
    [llength $sample_buffers], [llength $contexts], [llength $results], [llength $table], [llength $queue]"
}

# west column: two facing pairs of sample buffers, 1x to the north
# Every pin is on the bottom edge, so R0 faces down and MX faces up, and
# each pair shares one pin channel.
lassign [macro_size [lindex $sample_buffers 0]] buffer_width buffer_height
lassign [dict values [by_system $sample_buffers]] buffers_1x buffers_do
place_on_grid [lindex $buffers_1x 0] $core_left [expr {$core_top - $buffer_height}] R0
place_on_grid [lindex $buffers_1x 1] $core_left [expr {$core_top - 2 * $buffer_height - $pin_channel}] MX
place_on_grid [lindex $buffers_do 1] $core_left [expr {$core_bottom + $buffer_height + $pin_channel}] R0
place_on_grid [lindex $buffers_do 0] $core_left $core_bottom MX
set spine [expr {$core_top - $core_bottom - 4 * $buffer_height - 2 * $pin_channel}]
if {$spine < 2 * $halo + 40} {
  utl::error FLW 102 [format "core is %.1f um high, too low for the sample buffer column" \
    [expr {$core_top - $core_bottom}]]
}

# south edge: context SRAMs facing north, east of the south pins
lassign [macro_size [lindex $contexts 0]] context_width context_height
lassign [dict values [by_system $contexts]] context_1x context_do
# Nothing passes between the two, so they stand two halos apart, which
# leaves the result SRAM in the corner one halo clear of them.
set context_x [expr {$core_left + $buffer_width + $pin_gap}]
set context_gap [expr {2 * $halo}]
place_on_grid $context_1x $context_x $core_bottom MX
place_on_grid $context_do [expr {$context_x + $context_width + $context_gap}] $core_bottom MX

# north edge: pilot-set table and task queue facing south, AHB pins between
lassign [macro_size $table] table_width table_height
lassign [macro_size $queue] queue_width queue_height
set table_x [expr {$core_left + $buffer_width + $gap}]
set queue_x [expr {$core_right - $queue_width}]
if {$queue_x - $table_x - $table_width < $pin_gap} {
  utl::error FLW 103 "no room for the AHB pins between the table and the task queue"
}
place_on_grid $table $table_x [expr {$core_top - $table_height}] R0
place_on_grid $queue $queue_x [expr {$core_top - $queue_height}] R0

# south-east: result SRAM in the corner, facing the sorter and report
# MX turns its pins north, toward the logic, and the peak-link pins stand on
# the east edge between it and the spine, so that the report logic, the
# SRAM's pins and the ports lie together with no macro between them.
lassign [macro_size $results] results_width results_height
set context_do_right [expr {$context_x + 2 * $context_width + $context_gap}]
if {$core_right - $results_width < $context_do_right + $halo} {
  utl::error FLW 104 "no room for the result SRAM east of the context SRAMs"
}
place_on_grid $results [expr {$core_right - $results_width}] $core_bottom MX
