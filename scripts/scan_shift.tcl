# usage: tclsh scripts/scan_shift.tcl NETLIST WORK_DIR [EDIT.sed]
# NETLIST is a flat Verilog netlist or a placed database (.odb). With an edit
# script, the chains are traced in NETLIST and shifted through an edited copy.

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts "usage: tclsh scripts/scan_shift.tcl NETLIST WORK_DIR \[EDIT.sed\]"
  exit 2
}
lassign $argv netlist work_dir edit
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $work_dir

proc give_up {message} {
  puts "SCAN SHIFT ERROR: $message"
  exit 2
}

# netlist
if {[file extension $netlist] eq ".odb"} {
  set export [file join $work_dir netlist.tcl]
  set verilog [file join $work_dir netlist.v]
  set file [open $export w]
  puts $file "read_db [file normalize $netlist]"
  puts $file "write_verilog $verilog"
  close $file
  if {[catch {exec openroad -exit -no_init -no_splash $export > [file join $work_dir netlist.log] 2>@1}]} {
    give_up "openroad could not write $netlist as Verilog"
  }
  set netlist $verilog
}
if {![file readable $netlist]} {
  give_up "cannot read $netlist"
}
set file [open $netlist]
set text [read $file]
close $file
regsub -all {\(\*.*?\*\)} $text {} text
regsub -all -line {//.*$} $text {} text

# net drivers, by output pin name
set output_pins {Q Q_N X Y GCLK L_HI L_LO Z}
set drivers [dict create]
set scan_flops [dict create]
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    dict lappend drivers $left [list assign $left A $right]
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> type name body]} {
    continue
  }
  if {$type in {module input output inout wire reg}} continue
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)} $body] {
    dict set pins $pin $net
  }
  foreach pin $output_pins {
    if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
      dict lappend drivers [dict get $pins $pin] [list $type $name $pin $pins]
    }
  }
  if {[string match sg13g2_sdf* $type]} {
    dict set scan_flops $name $pins
  }
}
puts "scan shift: [dict size $scan_flops] scan flops in $netlist"

# An unused spare flop, with every input on a tie cell and its output open,
# stays off the chains. A used one must be on a chain like any other.
set spare_flops {}
dict for {name pins} $scan_flops {
  if {![string match spare_* $name]} continue
  set unused [expr {![dict exists $pins Q] || [dict get $pins Q] eq ""}]
  foreach pin {D SCD SCE CLK RESET_B} {
    set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    set tied 0
    if {$net ne "" && [dict exists $drivers $net]} {
      set tied [string match sg13g2_tie* [lindex [dict get $drivers $net] 0 0]]
    }
    if {!$tied} {
      set unused 0
    }
  }
  if {$unused} {
    lappend spare_flops $name
    puts "left out of the chains: $name, an unused spare with tied inputs and open output"
  }
}
puts "scan shift: [llength $spare_flops] unused spare flops left out of the chains"

# chains, traced back from each scan_out
set failures 0
set lengths {}
set inversions {}
set chained [dict create]
set visited [dict create]
for {set chain 0} {$chain < 9} {incr chain} {
  set net "scan_out\[$chain\]"
  set count 0
  set invert 0
  set start ""
  while 1 {
    if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} break
    if {[dict exists $visited $net]} {
      puts "chain $chain: net $net is reached twice"
      break
    }
    dict set visited $net $chain
    if {![dict exists $drivers $net]} {
      puts "chain $chain: net $net has no driver"
      break
    }
    if {[llength [dict get $drivers $net]] > 1} {
      puts "chain $chain: net $net has [llength [dict get $drivers $net]] drivers"
      break
    }
    lassign [lindex [dict get $drivers $net] 0] type name pin pins
    if {$type eq "assign"} {
      set net $pins
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $type]} {
      set net [dict get $pins A]
    } elseif {[string match sg13g2_inv_* $type]} {
      set invert [expr {!$invert}]
      set net [dict get $pins A]
    } elseif {[dict exists $scan_flops $name]} {
      dict set chained $name $chain
      incr count
      if {$pin eq "Q_N"} {
        set invert [expr {!$invert}]
      }
      set net [dict get $pins SCD]
    } else {
      puts "chain $chain: net $net is driven by $type $name, which is not on a scan path"
      break
    }
  }
  if {$start eq ""} {
    puts "chain $chain: broken after $count flops traced back from scan_out\[$chain\]"
    incr failures
  } elseif {$start ne $chain} {
    puts "chain $chain: runs from scan_in\[$start\] instead of scan_in\[$chain\]"
    incr failures
  }
  lappend lengths $count
  lappend inversions $invert
  puts "chain $chain: $count flops, [expr {$invert ? {inverted} : {not inverted}}]"
}

# An input port that is also driven inside is usually a net named after
# another port, which write_verilog prints as that port.
for {set chain 0} {$chain < 9} {incr chain} {
  if {[dict exists $drivers "scan_in\[$chain\]"]} {
    puts "scan_in\[$chain\] is an input port but is also driven in the netlist"
    incr failures
  }
}
set unchained 0
dict for {name pins} $scan_flops {
  if {![dict exists $chained $name] && $name ni $spare_flops} {
    incr unchained
  }
}
if {$unchained > 0} {
  puts "scan shift: $unchained scan flops are on no chain"
  incr failures
}
if {$failures} {
  puts "SCAN SHIFT FAIL: $failures faults in the chains of $netlist"
  exit 1
}

# edited copy
set simulated $text
if {$edit ne ""} {
  set edited [file join $work_dir edited.v]
  if {[catch {exec sed -f $edit $netlist > $edited} message]} {
    give_up "sed -f $edit: $message"
  }
  if {![catch {exec cmp -s $netlist $edited}]} {
    give_up "$edit changed nothing in $netlist"
  }
  puts "scan shift: simulating $netlist as edited by $edit"
  set file [open $edited]
  set simulated [read $file]
  close $file
}

# Every flop output is delayed by 1 ns in the simulated copy, because the
# kit's models have no delay and a flop on a deeper clock branch would
# otherwise capture its neighbor's new value.
if {[llength [regexp -all -inline -line {^\s*module\s} $simulated]] != 1} {
  give_up "$netlist is not a flat netlist"
}
set wires {}
set assigns {}
set statements {}
foreach statement [split $simulated ";"] {
  if {[regexp {^\s*module\s} $statement]} {
    set header [llength $statements]
  }
  if {[regexp {^\s*sg13g2_s?df} $statement]} {
    foreach {match pin net} [regexp -all -inline {\.(Q|Q_N)\s*\(\s*(\\\S+|[^\s()]+)\s*\)} $statement] {
      set undelayed "\\[string trimleft $net \\]_undelayed "
      set statement [string map [list $match ".$pin\($undelayed\)"] $statement]
      lappend wires "\n wire $undelayed"
      lappend assigns "\n assign #1 $net = $undelayed"
    }
  }
  lappend statements $statement
}
set statements [linsert $statements end-1 {*}$assigns]
set statements [linsert $statements [expr {$header + 1}] {*}$wires]
set simulated "`timescale 1ns / 10ps\n[join $statements ";"]"
set copy [file join $work_dir simulated.v]
set file [open $copy w]
puts -nonewline $file $simulated
close $file

# simulation
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sources [list [file join $root tests scan scan_shift_tb.sv] $copy \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
foreach type [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
  lappend sources $memories/$type.v
}
set image [file join $work_dir scan_shift.vvp]
set compile_log [file join $work_dir compile.log]
if {[catch {exec iverilog -g2012 -s scan_shift_tb -o $image {*}$sources > $compile_log 2>@1}]} {
  give_up "iverilog failed, see $compile_log"
}

set plusargs {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend plusargs +length$chain=[lindex $lengths $chain] +invert$chain=[lindex $inversions $chain]
}
set run_log [file join $work_dir scan_shift.log]
catch {exec vvp -n $image {*}$plusargs > $run_log 2>@1}
set file [open $run_log]
set output [read $file]
close $file
foreach line [split $output "\n"] {
  if {[regexp {^(chain |SCAN SHIFT)} $line]} {
    puts $line
  }
}
if {[regexp -line {^SCAN SHIFT PASS$} $output]} {
  exit 0
}
if {[regexp -line {^SCAN SHIFT FAIL} $output]} {
  exit 1
}
give_up "the simulation stopped without a verdict, see $run_log"
