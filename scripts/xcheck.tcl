# usage: tclsh scripts/xcheck.tcl NETLIST WORK_DIR [EDIT.sed]
# NETLIST is a Verilog netlist of srch, flat or hierarchical. With an edit
# script, an edited copy is simulated instead.

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts "usage: tclsh scripts/xcheck.tcl NETLIST WORK_DIR \[EDIT.sed\]"
  exit 2
}
lassign $argv netlist work_dir edit
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $work_dir

proc give_up {message} {
  puts "XCHECK ERROR: $message"
  exit 2
}

if {![file readable $netlist]} {
  give_up "cannot read $netlist"
}

# edited copy
if {$edit ne ""} {
  set edited [file join $work_dir edited.v]
  if {[catch {exec sed -f $edit $netlist > $edited} message]} {
    give_up "sed -f $edit: $message"
  }
  if {![catch {exec cmp -s $netlist $edited}]} {
    give_up "$edit changed nothing in $netlist"
  }
  puts "xcheck: simulating $netlist as edited by $edit"
  set netlist $edited
}

# simulation
set file [open $netlist]
set text [read $file]
close $file
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set sources [list [file join $root tests xcheck xcheck_tb.sv] $netlist \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v $memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v]
foreach type [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]] {
  lappend sources $memories/$type.v
}
set image [file join $work_dir xcheck.vvp]
set compile_log [file join $work_dir compile.log]
if {[catch {exec iverilog -g2012 -s xcheck_tb -o $image {*}$sources > $compile_log 2>@1}]} {
  give_up "iverilog failed, see $compile_log"
}

set run_log [file join $work_dir xcheck.log]
catch {exec vvp -n $image > $run_log 2>@1}
set file [open $run_log]
set output [read $file]
close $file
foreach line [split $output "\n"] {
  if {[regexp {^(\w+ (unknown|known) |XCHECK)} $line]} {
    puts $line
  }
}
if {[regexp -line {^XCHECK PASS$} $output]} {
  exit 0
}
if {[regexp -line {^XCHECK FAIL} $output]} {
  exit 1
}
give_up "the simulation stopped without a verdict, see $run_log"
