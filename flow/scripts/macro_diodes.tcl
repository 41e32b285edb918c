# antenna diodes at the SRAMs
# check_antennas sees an SRAM only through its LEF, which leaves out part of
# the wire inside it, so a net across an SRAM's edge can break the rule in
# the GDS while check_antennas passes it. Every SRAM input on a driven net
# gets an sg13g2_antennanp on the nearest free sites beside the pin, just
# outside the macro's halo, and every cell input on a net that an SRAM
# drives gets one beside that input. Inputs on tie nets have their own tie
# cell beside them, whose output diffusion serves the same way.
#
# A pin that already has a diode of its net within reach of its place is
# left alone, so that the procedure can run again after repairs that split
# nets. Diodes are placed FIRM (fixed) on free sites: in placement, only fixed
# cells and other diodes block a site, and detailed placement then moves the
# logic off them; on a placed database every cell blocks its sites.

namespace eval srch_diodes {
  variable reach_um 40.0
  variable search_um 60.0
}

# place of the diode of a pin, in DBU: beside a cell's input, or just
# outside the macro's edge that holds the pin, from where the search for a
# free site reaches the first row beyond the halo
proc srch_diodes::target {iterm master} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 150 "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set x [expr {$x - [$master getWidth] / 2}]
  if {![[$inst getMaster] isBlock]} {
    return [list $x [lindex [$inst getLocation] 1]]
  }
  set box [$inst getBBox]
  set sides [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [$box yMax]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - [$master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [$box xMax] $y]]
  set best ""
  foreach {distance point} $sides {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_point $point
    }
  }
  return $best_point
}

proc srch_diodes::is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc srch_diodes::has_diode {net point} {
  variable reach_um
  lassign $point x y
  set reach [ord::microns_to_dbu $reach_um]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst]} continue
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc srch_diodes::tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The SRAM pins and cell inputs to protect, as {iterm target} pairs. Clock
# pins are left out while their nets are still the tree's root.
proc srch_diodes::pins {master with_clocks} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        if {[tie_net $net]} continue
        if {!$with_clocks && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![is_diode $load_inst]} {
            lappend pins $load
          }
        }
      }
    }
  }
  # in the order found, each pin once, so that runs repeat
  set seen [dict create]
  set found {}
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend found [list $iterm [target $iterm $master]]
  }
  return $found
}

# sites taken, by row: rows are keyed by their y, sites by their index
# from x = 0
proc srch_diodes::block_sites {taken box} {
  variable site_width
  variable row_height
  variable row_base
  upvar $taken sites
  set first [expr {int(floor(double([$box xMin]) / $site_width))}]
  set last [expr {int(ceil(double([$box xMax]) / $site_width)) - 1}]
  set bottom [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
  set top [expr {int(ceil(double([$box yMax] - $row_base) / $row_height)) - 1}]
  for {set line $bottom} {$line <= $top} {incr line} {
    set row_y [expr {$row_base + $line * $row_height}]
    for {set site $first} {$site <= $last} {incr site} {
      set sites($row_y,$site) 1
    }
  }
}

proc srch_diodes::read_rows {} {
  variable site_width
  variable row_height
  variable row_base
  variable rows
  array unset rows
  set row_base ""
  foreach row [[ord::get_db_block] getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    if {$row_base eq "" || [$box yMin] < $row_base} {
      set row_base [$box yMin]
    }
  }
}

# nearest free place for the diode, or "" when none is within the search
proc srch_diodes::free_place {taken master point} {
  variable site_width
  variable row_height
  variable rows
  variable search_um
  upvar $taken sites
  lassign $point x y
  set span [expr {([$master getWidth] + $site_width - 1) / $site_width}]
  set limit [ord::microns_to_dbu $search_um]
  set best ""
  foreach row_y [lsort -integer [array names rows]] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $limit || ($best ne "" && $dy >= [lindex $best 0])} continue
    foreach segment $rows($row_y) {
      lassign $segment left right orient
      set first [expr {int(ceil(double($left) / $site_width))}]
      set last [expr {int(floor(double($right) / $site_width)) - $span}]
      set start [expr {max($first, min($last, int(round(double($x) / $site_width))))}]
      for {set step 0} {$step * $site_width + $dy <= $limit} {incr step} {
        if {$best ne "" && $step * $site_width + $dy >= [lindex $best 0]} break
        foreach site [list [expr {$start - $step}] [expr {$start + $step}]] {
          if {$site < $first || $site > $last} continue
          set free 1
          for {set k 0} {$k < $span} {incr k} {
            if {[info exists sites($row_y,[expr {$site + $k}])]} {
              set free 0
              break
            }
          }
          if {!$free} continue
          set cost [expr {abs($site * $site_width - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost [expr {$site * $site_width}] $row_y $orient $site $span]
          }
        }
      }
    }
  }
  return $best
}

proc srch_diodes::distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Adds the missing diodes and returns them. With all_cells, every placed
# cell blocks its sites; otherwise only fixed cells do. A pin that a repair
# has put on a new net takes over a diode within reach that no pin of its
# own net needs any more, before a new one is added.
proc srch_macro_diodes {all_cells with_clocks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $::srch_diodes::reach_um]
  srch_diodes::read_rows

  array set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {!$all_cells && !([$inst isFixed] || [srch_diodes::is_diode $inst])} continue
    srch_diodes::block_sites taken [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      srch_diodes::block_sites taken [$blockage getBBox]
    }
  }

  # diodes that a pin of their own net needs
  set pins [srch_diodes::pins $master $with_clocks]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[string match srch_diode_* [$inst getName]]} {
      lappend diodes $inst
    }
  }
  array set used {}
  set bare {}
  foreach entry $pins {
    lassign $entry iterm point
    set found 0
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {[srch_diodes::is_diode $inst] && [srch_diodes::distance $inst $point] <= $reach} {
        set used([$inst getName]) 1
        set found 1
      }
    }
    if {!$found} {
      lappend bare $entry
    }
  }

  set index 0
  while {[$block findInst srch_diode_$index] ne "NULL"} {
    incr index
  }
  set added {}
  set moved 0
  foreach entry $bare {
    lassign $entry iterm point
    set net [$iterm getNet]
    if {[srch_diodes::has_diode $net $point]} continue
    set nearest ""
    foreach inst $diodes {
      if {[info exists used([$inst getName])]} continue
      set distance [srch_diodes::distance $inst $point]
      if {$distance <= $reach && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
        set spare $inst
      }
    }
    if {$nearest ne ""} {
      set pin [$spare findITerm A]
      $pin disconnect
      $pin connect $net
      set used([$spare getName]) 1
      incr moved
      continue
    }
    # A diode of the net beyond reach still serves when no free site is
    # nearer, as where the sites beside the pin are full.
    set place [srch_diodes::free_place taken $master $point]
    set own ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![srch_diodes::is_diode $inst]} continue
      set distance [srch_diodes::distance $inst $point]
      if {$own eq "" || $distance < $own} {
        set own $distance
      }
    }
    if {$own ne "" && ($place eq "" || $own <= [lindex $place 0])} continue
    if {$place eq ""} {
      utl::error FLW 151 "no free site for a diode within\
        $::srch_diodes::search_um um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $place cost x y orient site span
    for {set k 0} {$k < $span} {incr k} {
      set taken($y,[expr {$site + $k}]) 1
    }
    set diode [odb::dbInst_create $block $master srch_diode_$index]
    incr index
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    set used([$diode getName]) 1
    lappend diodes $diode
    lappend added $diode
  }
  if {[llength $added]} {
    global_connect
  }
  puts "srch diodes: [llength $pins] pins at the SRAMs, $moved diodes moved to new nets, [llength $added] added"
  return $added
}

# Distance from each pin's place to the nearest diode of its net, for the
# log: the greatest, and how many are beyond the reach.
proc srch_macro_diodes_report {} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set greatest 0.0
  set beyond 0
  set bare 0
  set pins [srch_diodes::pins $master 1]
  foreach entry $pins {
    lassign $entry iterm point
    lassign $point x y
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {![srch_diodes::is_diode $inst]} continue
      lassign [$inst getLocation] diode_x diode_y
      set distance [ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      incr bare
      continue
    }
    set greatest [expr {max($greatest, $nearest)}]
    if {$nearest > $::srch_diodes::reach_um} {
      incr beyond
    }
  }
  puts [format "srch diodes: %d pins at the SRAMs, %d without a diode, the farthest diode %.1f um\
    from its place, %d beyond %.0f um" [llength $pins] $bare $greatest $beyond $::srch_diodes::reach_um]
}

# Nets over the fanout limit only by their diodes, which STA counts as
# loads and sign-off does not.
proc srch_diode_fanout_nets {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators -no_line_splits
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^max fanout$|^\s*$|^Pin\s+Limit|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s.*\(VIOLATED\)$} $line -> pin limit fanout]} {
      utl::error FLW 152 "unexpected line in the fanout report: $line"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [sta::find_pin $pin]]]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[srch_diodes::is_diode [$iterm getInst]]} {
        incr diodes
      }
    }
    if {$diodes && $fanout - $diodes <= $limit} {
      lappend nets $net
    }
  }
  return $nets
}
