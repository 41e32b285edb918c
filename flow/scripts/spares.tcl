set block [ord::get_db_block]
set db [ord::get_db]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }
proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set pitch 130.0
set channel_gap 200.0

# island contents
# Each entry is a name, a master and its input pins with the tie they take.
# The flop's reset is tied high and everything else low, its clock included,
# so the tree builder leaves it alone and it draws no clock power.
set island_cells {
  {flop0 sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}}
  {flop1 sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}}
  {inv0 sg13g2_inv_2 {A low}}
  {inv1 sg13g2_inv_2 {A low}}
  {nand0 sg13g2_nand2_2 {A low B low}}
  {nand1 sg13g2_nand2_2 {A low B low}}
  {nor0 sg13g2_nor2_2 {A low B low}}
  {nor1 sg13g2_nor2_2 {A low B low}}
  {aoi sg13g2_a21oi_1 {A1 low A2 low B1 low}}
  {oai sg13g2_o21ai_1 {A1 low A2 low B1 low}}
  {mux sg13g2_mux2_1 {A0 low A1 low S low}}
  {xor sg13g2_xor2_1 {A low B low}}
  {buf sg13g2_buf_4 {A low}}
  {delay sg13g2_dlygate4sd3_1 {A low}}
  {diode0 sg13g2_antennanp {A low}}
  {diode1 sg13g2_antennanp {A low}}
}

# The cells start in three rows around the island's centre and detailed
# placement legalizes them with the logic.
set island_rows {{flop0 flop1} {inv0 inv1 nand0 nand1 nor0 nor1 aoi oai mux} {xor buf delay diode0 diode1 tielo tiehi}}

# free rows
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_left core_bottom core_right core_top
# The flow sources this script inside a procedure, so the rows and the
# island's half width are global for the procedure below.
set ::srch_rows {}
foreach row [$block getRows] {
  lappend ::srch_rows [box_of $row]
}
set row_height [expr {[lindex $::srch_rows 0 3] - [lindex $::srch_rows 0 1]}]
set ::srch_half_width 17.0

# nearest point on a row that holds an island's widest row of cells
proc nearest_free {x y} {
  set half_width $::srch_half_width
  set best ""
  set best_distance 1e9
  foreach row $::srch_rows {
    lassign $row left bottom right top
    if {$right - $left < 2 * $half_width} continue
    set free_x [expr {min(max($x, $left + $half_width), $right - $half_width)}]
    set free_y [expr {min(max($y, $bottom), $top)}]
    set distance [expr {hypot($free_x - $x, $free_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $free_x $free_y]
    }
  }
  return $best
}

# pin channels
# The channel between an R0 macro and the MX macro below it, whose pins face
# each other, lies between the grid's rows of islands. It gets islands of its
# own, at most 130 um apart along it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set centres {}
set channel_boxes {}
foreach upper $macros {
  if {[$upper getOrient] ne "R0"} continue
  lassign [box_of $upper] upper_left upper_bottom upper_right upper_top
  foreach lower $macros {
    if {[$lower getOrient] ne "MX"} continue
    lassign [box_of $lower] lower_left lower_bottom lower_right lower_top
    set left [expr {max($upper_left, $lower_left)}]
    set right [expr {min($upper_right, $lower_right)}]
    set gap [expr {$upper_bottom - $lower_top}]
    if {$right - $left < $pitch || $gap <= 0 || $gap > $channel_gap} continue
    lappend channel_boxes [list $left $lower_top $right $upper_bottom]
    set count [expr {int(ceil(($right - $left) / $pitch))}]
    set spacing [expr {($right - $left) / $count}]
    set y [expr {($upper_bottom + $lower_top) / 2}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$left + ($index + 0.5) * $spacing}]
      lappend centres [nearest_free $x $y]
    }
    puts [format "srch spares: pin channel %s / %s, %.1f um long, %d islands" \
      [$upper getName] [$lower getName] [expr {$right - $left}] $count]
  }
}
if {![llength $channel_boxes]} {
  utl::error FLW 140 "no pin channel between facing macros was found"
}

# grid
# The grid divides the core into whole cells of about 130 um with an island
# at the centre of each. A centre on a macro or its halo moves to the nearest
# free row rather than being dropped, so that the logic along the macros'
# edges keeps a spare within reach.
set columns [expr {max(1, round(($core_right - $core_left) / $pitch))}]
set lines [expr {max(1, round(($core_top - $core_bottom) / $pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom) / $lines}]
set moved 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $step_x}]
    set y [expr {$core_bottom + ($line + 0.5) * $step_y}]
    lassign [nearest_free $x $y] free_x free_y
    if {hypot($free_x - $x, $free_y - $y) > 0.01} {
      incr moved
    }
    lappend centres [list $free_x $free_y]
  }
}
puts [format "srch spares: grid of %d x %d at %.1f x %.1f um, %d centres moved off macros and halos" \
  $columns $lines $step_x $step_y $moved]

# islands
set lib_masters [dict create]
foreach entry $island_cells {
  dict set lib_masters [lindex $entry 0] [lindex $entry 1]
}
dict set lib_masters tielo sg13g2_tielo
dict set lib_masters tiehi sg13g2_tiehi
dict for {role master_name} $lib_masters {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 141 "spare cell $master_name is not in the library"
  }
}

set island 0
set spare_area 0.0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix "spare_${island}"
  set instances [dict create]
  dict for {role master_name} $lib_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    dict set instances $role $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  # ties
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  [[dict get $instances tielo] findITerm L_LO] connect $low
  [[dict get $instances tiehi] findITerm L_HI] connect $high
  foreach entry $island_cells {
    lassign $entry role master_name ties
    set inst [dict get $instances $role]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [expr {$tie eq "low" ? $low : $high}]
    }
  }

  # start positions
  set row_y [expr {$centre_y - 1.5 * $row_height}]
  foreach names $island_rows {
    set width 0.0
    foreach role $names {
      set width [expr {$width + [microns [[[dict get $instances $role] getMaster] getWidth]]}]
    }
    set x [expr {$centre_x - $width / 2}]
    foreach role $names {
      set inst [dict get $instances $role]
      $inst setLocation [dbu $x] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  incr island
}

# Supplies are joined before dont_touch is set, because global_connect
# skips a dont_touch instance. Repair must neither remove nor resize a spare
# gate, nor buffer a tie net. The flops stay free, because the tree builder
# stops on a dont_touch flop.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "srch spares: %d islands, %.0f um2" $island $spare_area]
