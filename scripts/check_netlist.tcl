# usage: tclsh scripts/check_netlist.tcl NETLIST sg13g2|sky130

lassign $argv netlist kit
set prefixes [dict create \
  sg13g2 {sg13g2_ RM_IHPSG13_} \
  sky130 {sky130_fd_sc_hd__ sky130_sram_}]
if {![dict exists $prefixes $kit]} {
  puts "check_netlist: unknown kit '$kit'"
  exit 2
}
set own [dict get $prefixes $kit]

set file [open $netlist]
set text [read $file]
close $file

# modules defined in the netlist, and what each instance is
set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
set defined {}
foreach {match name} [regexp -all -inline -line "^\\s*module\\s+$identifier" $text] {
  dict set defined $name 1
}
set counts [dict create]
foreach {match type name} [regexp -all -inline -line "^\\s*$identifier\\s+$identifier\\s*\\(\\s*\$" $text] {
  if {$type eq "module" || [dict exists $defined $type]} continue
  dict incr counts $type
}

# every leaf must come from the kit of this netlist
set failures 0
set own_cells 0
foreach type [lsort [dict keys $counts]] {
  set ours 0
  foreach prefix $own {
    if {[string match $prefix* $type]} { set ours 1 }
  }
  if {$ours} {
    incr own_cells [dict get $counts $type]
  } else {
    puts "FAIL: [dict get $counts $type] instances of $type, which is not a $kit cell"
    incr failures
  }
}
if {$own_cells == 0} {
  puts "FAIL: no $kit cell in $netlist"
  incr failures
}

if {$failures} {
  puts "check_netlist: $netlist has cells of another kit"
  exit 1
}
puts "check_netlist: $own_cells $kit cells of [dict size $counts] types, no other kit"
