# Runs in a session of its own on the patched netlist (its 1_synth.odb) and
# writes the fan-in cones of the changed registers as a Tcl file for
# eco1_patch.tcl. Names follow the flat naming of the routed database.

read_db $::env(SRCH_PATCHED_DB)
set block [ord::get_db_block]

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# released names
set released_insts [dict create]
foreach name [read_lines $::env(SRCH_RELEASED_INSTS)] {
  dict set released_insts $name 1
}
set released_nets [dict create]
foreach name [read_lines $::env(SRCH_RELEASED_NETS)] {
  dict set released_nets $name 1
}

# Registers of the change whose next state differs from release 1.0: the
# core's read data hold, whose multiplexer gains word 14 and the new
# version, and the AHB slave's registers behind the address decode.
# Synthesis names a register after the output that it drives, so the read
# data hold is cross_rdata and the held request is cross_addr, cross_write
# and cross_req. Registers that release 1.0 lacks are found by name.
set changed_registers {
  u_regs/cross_rdata
  u_ahb/hresp u_ahb/wait_data u_ahb/open u_ahb/cross_req u_ahb/cross_addr u_ahb/cross_write
}

# Units whose gates are copied. Cones stop at registers, macros and ports,
# and at named nets of other units that the routed database holds, since
# those units are unchanged.
proc copied_unit {name} {
  if {[string first / $name] < 0} {
    return 1
  }
  foreach prefix {u_regs/ u_ahb/ u_sched/u_dispatch/} {
    if {[string match $prefix* $name]} {
      return 1
    }
  }
  return 0
}

proc register_name {inst_name} {
  regsub {\$_.*$} $inst_name {} base
  regsub {\\\[[0-9]+\\\]$} $base {} base
  return $base
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return $pins
}

# targets
set targets {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || ![copied_unit [$inst getName]]} continue
  set name [$inst getName]
  if {![dict exists $released_insts $name]} {
    lappend targets $name new
  } elseif {[register_name $name] in $changed_registers} {
    lappend targets $name changed
  }
}
if {![llength $targets]} {
  utl::error FLW 200 "no changed register found in $::env(SRCH_PATCHED_DB)"
}

# cones
set gates [dict create]
set boundary [dict create]
set visited [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace {net} {
  set name [$net getName]
  if {[dict exists $::visited $name]} return
  dict set ::visited $name 1

  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set ::boundary $name [list port [$bterm getName]]
      return
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    utl::error FLW 201 "net $name of a cone has no driver"
  }
  set inst [$driver getInst]
  set inst_name [$inst getName]
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    dict set ::boundary $name [list pin $inst_name [[$driver getMTerm] getName]]
    return
  }
  # Auto-named nets (_123_) of other units are renumbered by every
  # synthesis, so only named ones are taken as they stand.
  set generated [regexp {(^|/)_[0-9]+_$} $name]
  if {![copied_unit $inst_name] && !$generated && [dict exists $::released_nets $name]} {
    dict set ::boundary $name [list net $name]
    return
  }

  dict set ::gates $inst_name [list [[$inst getMaster] getName] [signal_pins $inst]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input ne "NULL"} {
      trace $input
    }
  }
}

set flops {}
foreach {name kind} $targets {
  set inst [$block findInst $name]
  lappend flops [list $name $kind [[$inst getMaster] getName] [signal_pins $inst]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    if {$kind eq "changed" && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      trace $net
    }
  }
}

# output
set channel [open $::env(SRCH_CONE_FILE) w]
puts $channel "set eco1_flops [list $flops]"
puts $channel "set eco1_gates [list $gates]"
puts $channel "set eco1_boundary [list $boundary]"
close $channel

set units [dict create]
dict for {name gate} $gates {
  dict incr units [lindex [split $name /] 0]
}
puts "srch eco1 cones: [expr {[llength $targets] / 2}] registers, [dict size $gates] gates, [dict size $boundary] boundary nets"
dict for {unit count} $units {
  puts "srch eco1 cones: $count gates in $unit"
}
foreach {name kind} $targets {
  puts "srch eco1 cones: $kind $name"
}
