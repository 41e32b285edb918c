proc derate_factors {sdc_path} {
  set channel [open $sdc_path]
  set sdc [read $channel]
  close $channel
  set factors [dict create]
  foreach line [regexp -all -inline -line {^set_timing_derate .*$} $sdc] {
    set words [lrange $line 1 end]
    set value [lindex $words end]
    set options [lrange $words 0 end-1]
    set sides [lmap option $options { if {$option ni {-early -late}} continue; string range $option 1 end }]
    if {[llength $sides] != 1 || [llength [lsearch -all -inline -not -regexp $options {^-(early|late|cell_delay|net_delay)$}]]} {
      utl::error FLW 160 "the model takes one early and one late derate of cells and nets, not: $line"
    }
    set side [lindex $sides 0]
    if {[dict exists $factors $side] && [dict get $factors $side] != $value} {
      utl::error FLW 161 "cells and nets have different $side derates in $sdc_path"
    }
    dict set factors $side $value
  }
  if {[lsort [dict keys $factors]] ne {early late}} {
    utl::error FLW 162 "no early and late derates in $sdc_path"
  }
  return $factors
}

# {clock {setup seconds hold seconds}}: the most that the derates add to a
# setup or hold value at any register of the clock, with data and check
# value as seen from the register's clock pin:
#   setup' = late * setup + (late - early) * latency - (late - 1) * check
#   hold' = early * hold + (late - early) * latency + (1 - early) * check
proc clock_bounds {late early} {
  set bounds [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set latency [dict create]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set edge [lindex [[sta::find_clock $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]
        set time [expr {[$path arrival] - $edge}]
        if {![dict exists $latency $clock] || [dict get $latency $clock] < $time} {
          dict set latency $clock $time
        }
      }
      $paths finish
    }

    set setup_least 0.0
    set hold_most 0.0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role ni {setup hold recovery removal}} continue
      foreach arc [$edge timing_arcs] {
        foreach value [$edge arc_delays $arc] {
          if {$role in {setup recovery}} {
            set setup_least [expr {min($setup_least, $value)}]
          } else {
            set hold_most [expr {max($hold_most, $value)}]
          }
        }
      }
    }
    $edges finish

    dict for {clock time} $latency {
      set setup [expr {($late - $early) * $time - ($late - 1) * $setup_least}]
      set hold [expr {($late - $early) * $time + (1 - $early) * $hold_most}]
      if {[dict exists $bounds $clock]} {
        set setup [expr {max($setup, [dict get $bounds $clock setup])}]
        set hold [expr {max($hold, [dict get $bounds $clock hold])}]
      }
      dict set bounds $clock [dict create setup $setup hold $hold]
    }
  }
  if {![dict size $bounds]} {
    utl::error FLW 163 "no propagated clock reaches a register"
  }
  return $bounds
}

# {{clock edge port rf} seconds}: the block's latest arrival at each
# output from each clock edge
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set from [expr {$mark eq "^" ? "rise" : "fall"}]
        set edge [lindex [[sta::find_clock $clock] waveform] [expr {$from eq "rise" ? 0 : 1}]]
        set key [list $clock $from $name $rf]
        set time [expr {[$path arrival] - $edge}]
        if {![dict exists $arrivals $key] || [dict get $arrivals $key] < $time} {
          dict set arrivals $key $time
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# {port {rf {max seconds min seconds}}}: how late each input's loads see
# its edges after the port itself, the driving cell included, as the
# largest and the least over the loads
proc port_load_arrivals {} {
  set found [dict create]
  foreach port [all_inputs] {
    if {[get_property $port direction] ne "input"} continue
    set pin [sta::get_port_pin $port]
    set loads {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      lappend loads [[$edges next] to_pin]
    }
    $edges finish
    if {![llength $loads]} continue
    foreach rf {rise fall} {
      foreach side {max min} {
        set start [get_property $pin arrival_${side}_$rf]
        if {![finite $start]} continue
        set times [lmap load $loads {
          set time [get_property $load arrival_${side}_$rf]
          if {![finite $time]} continue
          expr {($time - $start) * [sta::unit_scale time]}
        }]
        if {![llength $times]} continue
        dict set found [get_full_name $port] $rf $side [tcl::mathfunc::$side {*}$times]
      }
    }
  }
  return $found
}

# get_property gives INF where no arrival reaches
proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}
}

proc table_values {text} {
  if {![regexp {values\("([^"]*)"\)} $text -> values]} {
    utl::error FLW 164 "no values in a table of the model: $text"
  }
  return [split [string map {" " ""} $values] ,]
}

proc with_values {table values} {
  regsub {values\("[^"]*"\)} $table "values(\"[join $values ,]\")"
}

# linear, and straight on past the ends, as OpenSTA reads a table
proc table_at {indices values x} {
  set last [expr {[llength $indices] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $indices [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Each timing group of the model goes through command, called with the
# pin, related pin, timing type and text of the group, which returns the
# text to write.
proc rewrite_groups {model_path command} {
  set channel [open $model_path]
  set lines [split [read $channel] \n]
  close $channel
  set written {}
  set pin ""
  set group {}
  foreach line $lines {
    regexp {^ +(?:pin|bus)\("([^"]+)"\) \{$} $line -> pin
    if {![llength $group] && [regexp {^ +capacitance : ([-0-9.e]+);$} $line -> capacitance]} {
      dict set ::pin_capacitance $pin $capacitance
    }
    if {![llength $group] && ![regexp {^( +)timing\(\) \{$} $line -> indent]} {
      lappend written $line
      continue
    }
    lappend group $line
    if {$line ne "$indent\}"} continue

    set text [join $group \n]
    set group {}
    set related ""
    regexp {related_pin : "([^"]+)"} $text -> related
    set type combinational
    regexp {timing_type : ([a-z_]+)} $text -> type
    lappend written {*}[split [{*}$command $pin $related $type $text] \n]
  }
  set channel [open $model_path w]
  puts -nonewline $channel [join $written \n]
  close $channel
}

proc clock_of_port {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] [get_name $clock]
    }
  }
  return $clocks
}

# write_timing_model sets the derates aside, and a chip's derates reach
# only the model's delay arcs. The setup and hold values take them here,
# each with the bound of its clock, because the model does not name the
# register that sets a value. The clock-to-output values are set to the
# block's own arrival at the constraints' output load, taken with the
# ports' driving cells, which write_timing_model misses by the wire after
# the last cell.
proc derate_model {model_path sdc_path arrivals loads_path} {
  set factors [derate_factors $sdc_path]
  set ::derate_late [dict get $factors late]
  set ::derate_early [dict get $factors early]

  # The bounds are taken without the derates, which the model must not
  # carry twice.
  unset_timing_derate
  sta::find_timing
  set ::derate_bounds [clock_bounds $::derate_late $::derate_early]
  set channel [open $loads_path w]
  puts $channel [port_load_arrivals]
  close $channel
  set ::derate_clocks [clock_of_port]
  set ::derate_arrivals $arrivals
  set ::derate_counts [dict create]
  rewrite_groups $model_path derate_group

  set units [sta::unit_scale time]
  dict for {clock bound} $::derate_bounds {
    puts [format "srch handoff derate: %s setup %.4f * value + %.5f, hold %.4f * value + %.5f" $clock \
      $::derate_late [expr {[dict get $bound setup] / $units}] \
      $::derate_early [expr {[dict get $bound hold] / $units}]]
  }
  puts "srch handoff derate: arcs rewritten $::derate_counts"
}

proc derate_group {pin related type text} {
  set units [sta::unit_scale time]
  set clock [expr {[dict exists $::derate_clocks $related] ? [dict get $::derate_clocks $related] : ""}]
  switch -glob $type {
    setup_* - hold_* {
      if {![dict exists $::derate_bounds $clock]} {
        utl::error FLW 165 "$pin has a $type arc to $related, which clocks no register"
      }
      set check [lindex [split $type _] 0]
      set scale [expr {$check eq "setup" ? $::derate_late : $::derate_early}]
      set offset [expr {[dict get $::derate_bounds $clock $check] / $units}]
      foreach table [regexp -all -inline {[a-z_]+_constraint\([^)]*\) \{[^\}]*\}} $text] {
        set values [lmap value [table_values $table] {
          format %.5f [expr {ceil(($scale * $value + $offset) * 1e5) / 1e5}]
        }]
        set text [string map [list $table [with_values $table $values]] $text]
      }
      dict incr ::derate_counts $type
    }
    combinational {
      utl::error FLW 167 "$pin has a path from $related, which would take the input's budget into its clock-to-output arcs"
    }
    rising_edge - falling_edge {
      set from [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set port [get_ports $pin]
      set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) \
        / [sta::unit_scale capacitance] + [dict get $::pin_capacitance $pin]}]
      foreach to {rise fall} {
        if {![regexp [format {cell_%s\([^)]*\) \{[^\}]*\}} $to] $text table]} continue
        set key [list $clock $from $pin $to]
        if {![dict exists $::derate_arrivals $key]} {
          utl::error FLW 169 "no $from edge of $clock reaches $pin as a $to"
        }
        if {![regexp {index_1\("([^"]*)"\)} $table -> indices]} {
          utl::error FLW 166 "the $to arc of $pin from $related has no load index"
        }
        set indices [split [string map {" " ""} $indices] ,]
        set values [table_values $table]
        set shift [expr {[dict get $::derate_arrivals $key] / $units - [table_at $indices $values $load]}]
        set values [lmap value $values { format %.7f [expr {$value + $shift}] }]
        set text [string map [list $table [with_values $table $values]] $text]
        dict incr ::derate_counts cell_$to
      }
    }
  }
  return $text
}

# The values above count from the model's pins, and a chip adds the delay
# of its own drivers into them. The drivers of the constraints' SDC have
# other delays into the model's pins, as the chip's timer finds them, than
# into the block's nets, where the same timer counts part of the wire in
# the driver. settle_model takes the difference out again: the
# clock-to-output values lose the chip's delay into the clock pin, and the
# setup and hold values take how much later flat timing has each input's
# data and each clock at their loads than the model and the chip together.
# This runs in a session that has the model under a top of its own.
proc settle_model {model_path instance flat_loads model_loads sdc_path} {
  set factors [derate_factors $sdc_path]
  set ::settle_late [dict get $factors late]
  set ::settle_early [dict get $factors early]
  unset_timing_derate
  sta::find_timing
  set units [sta::unit_scale time]

  # the chip's delay from each port into the model's pin
  set ::settle_differences [dict create]
  foreach port [all_inputs] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    if {![dict exists $flat_loads $name] || ![dict exists $model_loads $name]} continue
    set pin [get_pins $instance/$name]
    foreach rf {rise fall} {
      foreach side {max min} {
        if {![dict exists $flat_loads $name $rf $side] || ![dict exists $model_loads $name $rf $side]} continue
        set chip [expr {([get_property $pin arrival_${side}_$rf] \
          - [get_property [sta::get_port_pin $port] arrival_${side}_$rf]) * $units}]
        dict set ::settle_differences $name $rf $side [expr {([dict get $flat_loads $name $rf $side] \
          - [dict get $model_loads $name $rf $side] - $chip) / $units}]
      }
    }
  }
  set ::settle_delays [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set vertex [lindex [[get_pins $instance/[get_full_name $source]] vertices] 0]
      foreach {rf index} {rise 0 fall 1} {
        set paths [$vertex path_iterator $rf max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] || $name ne [get_name $clock]} continue
          dict set ::settle_delays [list [get_full_name $source] $rf] \
            [expr {([$path arrival] - [lindex [$clock waveform] $index]) / $units}]
        }
        $paths finish
      }
    }
  }
  rewrite_groups $model_path settle_group
  dict for {key delay} $::settle_delays {
    puts [format "srch handoff clock pin: %s %s %.5f" {*}$key $delay]
  }
  set spread [concat {*}[dict values [dict map {port sides} $::settle_differences { concat {*}[dict values $sides] }]]]
  set values [lmap {side value} $spread { set value }]
  puts [format "srch handoff input pins: flat timing later than the model by %.5f to %.5f ns" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc settle_group {pin related type text} {
  set edge [expr {[string match *_falling $type] || $type eq "falling_edge" ? "fall" : "rise"}]
  switch -glob $type {
    rising_edge - falling_edge {
      set key [list $related $edge]
      foreach table [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{[^\}]*\}} $text] {
        set values [lmap value [table_values $table] { format %.7f [expr {$value - [dict get $::settle_delays $key]}] }]
        set text [string map [list $table [with_values $table $values]] $text]
      }
    }
    setup_* - hold_* {
      set clock [dict get $::settle_differences $related $edge]
      foreach rf {rise fall} {
        if {![regexp [format {%s_constraint\([^)]*\) \{[^\}]*\}} $rf] $text table]} continue
        set data [dict get $::settle_differences $pin $rf]
        if {[string match setup_* $type]} {
          set shift [expr {$::settle_late * [dict get $data max] - $::settle_early * [dict get $clock min]}]
        } else {
          set shift [expr {$::settle_late * [dict get $clock max] - $::settle_early * [dict get $data min]}]
        }
        set values [lmap value [table_values $table] { format %.5f [expr {ceil(($value + $shift) * 1e5) / 1e5}] }]
        set text [string map [list $table [with_values $table $values]] $text]
      }
    }
  }
  return $text
}
