# usage: make check-clocks, which runs this script in the flow's environment
# (SLOW_LIB_FILES and RCX_RULES of flow/srch/config.mk and the platform) with
# SRCH_DB and SRCH_WORK set. Run from the project root, where the
# constraints find one another.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc stop {message} {
  puts "CHECK CLOCKS FAIL: $message"
  exit 1
}

foreach name {SRCH_DB SRCH_WORK SLOW_LIB_FILES RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# database and slow libraries
read_db $::env(SRCH_DB)
set block [ord::get_db_block]
foreach library $::env(SLOW_LIB_FILES) {
  if {![file readable $library]} {
    stop "no slow library $library"
  }
  read_liberty $library
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    stop "no slow library holds [$master getName]"
  }
}

# extracted parasitics
# OpenRCX rewrites the wires that it measures, so the extraction runs in a
# session of its own, as in the ECO. The kit's rules are nominal, and the
# slow corner takes 12% more capacitance, as sign-off's max RC does.
file mkdir $::env(SRCH_WORK)
set spef $::env(SRCH_WORK)/check_clocks.spef
set ::env(SRCH_EXTRACT_DB) $::env(SRCH_DB)
set ::env(SRCH_EXTRACT_SPEF) $spef
file delete $spef
exec openroad -exit -no_init -no_splash -threads 2 \
  flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr

set channel [open $spef]
set nominal [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $nominal {*C_UNIT 1.12 PF} scaled]} {
  stop "no capacitance unit of 1 PF in $spef"
}
set channel [open $::env(SRCH_WORK)/check_clocks.slow.spef w]
puts -nonewline $channel $scaled
close $channel
read_spef $::env(SRCH_WORK)/check_clocks.slow.spef
file delete $::env(SRCH_WORK)/check_clocks.slow.spef

# Only drivers without loads may go without parasitics.
proc has_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] in {input inout}} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] in {output inout}} {
      return 1
    }
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set sections {}
foreach line [split $text \n] {
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
    lappend sections $section
    continue
  }
  if {[string trim $line] eq ""} continue
  if {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> load]} {
    fail "$driver reaches $load without parasitics"
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> driver]} {
    stop "unexpected line in the annotation report: $line"
  }
  set pin [sta::find_pin $driver]
  if {$section eq "unannotated" && $pin ne "NULL" && [has_loads $pin]} {
    fail "the net of $driver has no parasitics"
  }
}
if {[llength $sections] != 2} {
  stop "the annotation report has no section of unannotated or partially unannotated drivers"
}

# func constraints
set ::clock_tree_built 1
source flow/constraints/srch_func.sdc
set_propagated_clock [all_clocks]

# The arrival at a pin lies midway between its early and late rise, as for
# the mean that the port budgets count from.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e3} {
      return ""
    }
  }
  return [expr {($early + $late) / 2}]
}

# register mean
set registers [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  dict set registers [get_full_name $inst] [list [get_full_name $pin] $time]
}
if {![dict size $registers]} {
  stop "no register clock pin of clk_core"
}
set total 0.0
dict for {name entry} $registers {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [dict size $registers]}]
puts [format "registers: %d clock pins of clk_core, mean arrival %.3f ns" [dict size $registers] $mean]

# SRAM leads
set lead_min 0.75
set lead_max 1.6
foreach name [lsort [lmap inst $macros { $inst getName }]] {
  set inst [$block findInst $name]
  set results {}
  set faults {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin_name]} continue
    set pin [sta::find_pin $name/$pin_name]
    set time [arrival $pin]
    if {[$iterm getNet] eq "NULL" || $time eq ""
        || "clk_core" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
      lappend results "$pin_name not clocked"
      lappend faults "$name/$pin_name is not clocked by clk_core"
      continue
    }
    set lead [expr {$mean - $time}]
    lappend results [format "%s at %.3f ns, lead %.3f ns" $pin_name $time $lead]
    if {$lead < $lead_min || $lead > $lead_max} {
      lappend faults [format "%s/%s leads the registers by %.3f ns, outside %.2f to %.2f ns" \
        $name $pin_name $lead $lead_min $lead_max]
    }
  }
  if {![llength $results]} {
    lappend results "no clock pin"
    lappend faults "$name has no clock pin"
  }
  puts "sram $name ([[$inst getMaster] getName]): [join $results {, }]"
  foreach fault $faults {
    fail $fault
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] SRAMs instead of nine"
}

# port registers
# A register is on a port path where a timed path of clk_core joins it to a
# clk_core port. Paths from the ports end at the registers' data pins, so
# the inputs are found through the endpoints' instances.
# Every search along the hresetn crossing warns that hclk and clk_core have
# no common period, so the warning is held back here.
suppress_message STA 1010
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  foreach path_end [sta::find_timing_paths -from $port -path_delay min_max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock eq "NULL" || [get_full_name $start_clock] ne "clk_core"} continue
    if {$end_clock eq "NULL" || [get_full_name $end_clock] ne "clk_core"} continue
    set endpoint [get_property $path_end endpoint]
    if {[$endpoint is_top_level_port]} continue
    set inst [get_full_name [$endpoint instance]]
    if {[dict exists $registers $inst]} {
      dict set port_registers $inst 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $registers $inst]} continue
    foreach path_end [sta::find_timing_paths -from $pin -to $port -path_delay min_max] {
      set start_clock [get_property $path_end startpoint_clock]
      if {$start_clock ne "NULL" && [get_full_name $start_clock] eq "clk_core"} {
        dict set port_registers $inst 1
      }
    }
  }
}
unsuppress_message STA 1010
if {![dict size $port_registers]} {
  stop "no register on a port path of clk_core"
}
set times {}
set farthest ""
set deviation 0.0
foreach inst [dict keys $port_registers] {
  lassign [dict get $registers $inst] pin time
  lappend times $time
  if {$farthest eq "" || abs($time - $mean) > $deviation} {
    set farthest $pin
    set deviation [expr {abs($time - $mean)}]
  }
}
puts [format "port registers: %d, insertion delay %.3f min, %.3f mean, %.3f max ns" \
  [llength $times] [tcl::mathfunc::min {*}$times] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
puts [format "port registers: largest deviation from the register mean %.3f ns, at %s" $deviation $farthest]

if {$failures} {
  puts "CHECK CLOCKS FAIL: $failures failures"
  exit 1
}
puts "CHECK CLOCKS PASS"
