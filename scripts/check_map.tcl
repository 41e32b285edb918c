# usage: tclsh scripts/check_map.tcl NETLIST DOC
# NETLIST is the synthesized sky130hd reference with its hierarchy kept, DOC
# the integration notes with the map of the two kits.

if {[llength $argv] != 2} {
  puts "usage: tclsh scripts/check_map.tcl NETLIST DOC"
  exit 2
}
lassign $argv netlist doc

proc give_up {message} {
  puts "CHECK_MAP ERROR: $message"
  exit 2
}

proc read_text {path} {
  if {[catch {open $path} file]} {
    give_up "cannot read $path"
  }
  set text [read $file]
  close $file
  return $text
}

# instances, by module
set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
set defined {}
set instances {}
set module ""
foreach line [split [read_text $netlist] "\n"] {
  if {[regexp "^\\s*module\\s+$identifier" $line -> module]} {
    dict set defined $module 1
  } elseif {[regexp "^\\s*$identifier\\s+$identifier\\s*\\(\\s*\$" $line -> type name]} {
    lappend instances [list $module $type $name]
  }
}

# Synthesis names each copy of a wrapper srch_sync$PATH and so on, and
# keeps the kit cells' instance names, by which the synchronizer stages and
# the reset bypass are found.
set library sky130_fd_sc_hd__
set found {}
foreach instance $instances {
  lassign $instance module type name
  if {[dict exists $defined $type]} continue
  set wrapper [lindex [split [string trimleft $module \\] \$] 0]
  set leaf [lindex [split [string trimleft $name \\] .] end]
  if {![string match $library* $type]} {
    set use macro
  } elseif {[string match $library*clk* $type]} {
    set use "clock cell"
  } elseif {$wrapper in {srch_sync srch_sync_clear} && $leaf eq "u_flop"} {
    set use synchronizer
  } elseif {$wrapper eq "srch_reset_sync" && $leaf in {u_first u_second}} {
    set use synchronizer
  } elseif {$wrapper eq "srch_reset_sync" && $leaf eq "u_bypass"} {
    set use "reset bypass"
  } else {
    continue
  }
  dict incr found [list $use $type]
}
foreach use {macro "clock cell" synchronizer "reset bypass"} {
  if {![llength [dict filter $found key [list $use *]]]} {
    give_up "no $use found in $netlist"
  }
}

# the map
set title "Memories and clock cells of the two kits"
set lines [split [read_text $doc] "\n"]
set start [lsearch -exact $lines $title]
if {$start < 0 || ![regexp {^=+$} [lindex $lines $start+1]]} {
  give_up "$doc has no section '$title'"
}
set rows {}
set table 0
for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {!$table} {
    if {[regexp {^=+$} [lindex $lines $index+1]]} break
    if {$line eq ".. list-table::"} {
      set table 1
    }
    continue
  }
  if {[string trim $line] eq "" || [regexp {^   :[a-z-]+:} $line]} continue
  if {[regexp {^[^ ]} $line]} break
  if {[regexp {^   \* - (.*)$} $line -> text]} {
    lappend rows [list $text]
  } elseif {[llength $rows] && [regexp {^     - (.*)$} $line -> text]} {
    lset rows end end+1 $text
  } elseif {[llength $rows] && [regexp {^       (\S.*)$} $line -> text]} {
    lset rows end end "[lindex $rows end end] $text"
  } else {
    give_up "unparsed line [expr {$index + 1}] of $doc: $line"
  }
}
if {!$table} {
  give_up "no list-table in section '$title' of $doc"
}
set header [lindex $rows 0]
if {$header ne {Use {sky130 reference} {SG13G2 replacement}}} {
  give_up "the map's header is '[join $header {, }]'"
}
if {[llength $rows] < 2} {
  give_up "the map has no rows"
}

set failures 0
set mapped {}
foreach row [lrange $rows 1 end] {
  if {[llength $row] != 3} {
    give_up "the map row '[lindex $row 0]' has [llength $row] cells"
  }
  lassign $row use sky130 sg13g2
  set names [regexp -all -inline {``sky130_[^`]+``} $sky130]
  if {![llength $names]} {
    puts "FAIL: the map row '$use' names no sky130 type"
    incr failures
  }
  if {![regexp {``(sg13g2_|RM_IHPSG13_)[^`]+``} $sg13g2]} {
    puts "FAIL: the map row '$use' names no SG13G2 replacement"
    incr failures
  }
  foreach name $names {
    dict lappend mapped [string trim $name `] $use
  }
}

# both ways
foreach use {macro "clock cell" synchronizer "reset bypass"} {
  foreach key [lsort [dict keys [dict filter $found key [list $use *]]]] {
    set type [lindex $key 1]
    puts [format "%-13s %-36s %5d" $use $type [dict get $found $key]]
    set known 0
    foreach pattern [dict keys $mapped] {
      if {[string match $pattern $type]} {
        set known 1
      }
    }
    if {!$known} {
      puts "FAIL: $type ($use) is not in the map"
      incr failures
    }
  }
}
dict for {pattern uses} $mapped {
  set present 0
  foreach key [dict keys $found] {
    if {[string match $pattern [lindex $key 1]]} {
      set present 1
    }
  }
  if {!$present} {
    puts "FAIL: $pattern (map row '[lindex $uses 0]') is not in the netlist"
    incr failures
  }
}

if {$failures} {
  puts "check_map: the map in $doc does not match $netlist"
  exit 1
}
puts "check_map: [dict size $found] types of macros, clock cells, synchronizers and the reset bypass, all in the map, and [dict size $mapped] mapped types, all in the netlist"
