# Writes one row for each cell of the clock network of a signed-off
# database: its level below the clock port, its kind, the sinks that its
# output net drives, and that net's pin and wire capacitance at typical.
# A second table gives the branch of every flip-flop: the clock gate at
# its head, or the clock port. scripts/power_split.py joins both with
# sign-off's power table and activity.

set run $::env(SRCH_SIGNOFF_RUN)
set platform $::env(SRCH_PLATFORM)

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_typ_1p20V_25C.lib]] {
  read_liberty $lib
}
read_db $run/layout/final.odb

set spef [lindex [glob $run/parasitics/typ_*.spef] 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set scene [sta::cmd_scene]
set block [ord::get_db_block]

# timing nets by their database names, since names hold the hierarchy's /
set timing_nets [dict create]
foreach net [get_nets *] {
  dict set timing_nets [[sta::sta_to_db_net $net] getName] $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc kind_of {inst master} {
  set name [$inst getName]
  if {[string match *slgcp* $master] || [string match *lgcp* $master]} { return gate }
  if {[string match clkload* $name]} { return dummy_load }
  if {[string match srch_early_clock* $name]} { return sram_clock }
  if {[string match *delaybuf* $name]} { return delay_buffer }
  return tree
}

# walk down from each clock port through buffers, inverters and gates
set out [open $::env(SRCH_OUT) w]
puts $out "instance\tcell\tkind\tlevel\tclock\tflops\tsrams\tcells\tpin_cap_ff\twire_cap_ff"
set branches [open [file rootname $::env(SRCH_OUT)]_flops.tsv w]
puts $branches "instance\tbranch"
set unknown 0
foreach port {clk_core hclk} {
  set front [list [list [[$block findBTerm $port] getNet] 0 $port]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level branch
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          puts $branches "[[$iterm getInst] getName]\t$branch"
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} continue
        # a gate's enable is data, only its clock pin carries the clock
        if {[regexp {lgcp} $master] && $pin ne "CLK"} continue
        set driven [output_net $inst]
        set flops 0
        set srams 0
        set cells 0
        set pin_cap 0.0
        set wire_cap 0.0
        if {$driven ne "NULL"} {
          foreach load [$driven getITerms] {
            if {![$load isInputSignal]} continue
            set load_master [[$load getInst] getMaster]
            if {[$load_master isBlock]} {
              incr srams
            } elseif {[string match sg13g2_sdf* [$load_master getName]] || [string match sg13g2_df* [$load_master getName]]} {
              incr flops
            } else {
              incr cells
            }
          }
          if {![dict exists $timing_nets [$driven getName]]} {
            incr unknown
          } else {
            set sta_net [dict get $timing_nets [$driven getName]]
            set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
            set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
          }
          set below [expr {[kind_of $inst $master] eq "gate" ? [$inst getName] : $branch}]
          lappend next [list $driven [expr {$level + 1}] $below]
        }
        puts $out [join [list [$inst getName] $master [kind_of $inst $master] [expr {$level + 1}] $port \
          $flops $srams $cells [format %.3f $pin_cap] [format %.3f $wire_cap]] \t]
      }
    }
    set front $next
  }
}
close $out
close $branches
if {$unknown} {
  puts "FAIL: $unknown clock nets have no timing net"
  exit 1
}
puts "clock network written to $::env(SRCH_OUT)"
