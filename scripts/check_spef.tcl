# usage: tclsh scripts/check_spef.tcl HANDOFF.spef SIGNOFF.spef [NET ...]
# The hand-off SPEF must hold sign-off's parasitics of the same corner, with
# the corner's scale in the values and a unit of 1 PF. Names may differ only
# in the escaping of the hierarchy divider.

# The hand-off's scaled values are rounded to six digits.
set tolerance 2e-5
lassign $argv handoff_path signoff_path
set shown [lrange $argv 2 end]
if {$handoff_path eq "" || $signoff_path eq ""} {
  puts "usage: tclsh scripts/check_spef.tcl HANDOFF.spef SIGNOFF.spef \[NET ...\]"
  exit 2
}

set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

set handoff [open $handoff_path]
set signoff [open $signoff_path]
fconfigure $handoff -buffersize 1000000
fconfigure $signoff -buffersize 1000000

# capacitance units in pF
proc unit {line} {
  if {![regexp {^\*C_UNIT ([0-9.eE+-]+) (PF|FF)$} $line -> value unit]} {
    return ""
  }
  expr {$unit eq "PF" ? $value : $value * 1e-3}
}

set number 0
set section ""
set scale {}
set totals {0 0}
set largest 0
set names [dict create]
set net_totals [dict create]
while {1} {
  set more [gets $handoff ours]
  if {([gets $signoff theirs] >= 0) != ($more >= 0)} {
    fail "$handoff_path and $signoff_path differ in length, at line $number"
    break
  }
  if {$more < 0} break
  incr number

  regexp {^\*[A-Z_]+\M} $ours section
  switch -- $section {
    *DATE - *DIVIDER {
      continue
    }
    *C_UNIT {
      set scale [list [unit $ours] [unit $theirs]]
      if {[lindex $scale 0] ne "1" || [lindex $scale 1] eq ""} {
        fail "line $number: the units are '$ours' and '$theirs', not 1 PF in the hand-off"
        break
      }
      continue
    }
    *NAME_MAP {
      if {[regexp {^\*([0-9]+) (.*)$} $ours -> index name]} {
        dict set names $index [string map {\\/ / \\\[ \[ \\\] \]} $name]
      }
    }
  }

  # names, connections and resistances alike, capacitances to within rounding
  set ours_fields [split [string map {\\/ /} $ours]]
  set theirs_fields [split $theirs]
  set counted [expr {$section eq "*D_NET" || ($section eq "*CAP" && [string index $ours 0] ne "*" && $ours ne "")}]
  if {$counted} {
    set ours_value [lindex $ours_fields end]
    set theirs_value [expr {[lindex $theirs_fields end] * [lindex $scale 1]}]
    set ours_fields [lrange $ours_fields 0 end-1]
    set theirs_fields [lrange $theirs_fields 0 end-1]
    set difference [expr {abs($ours_value - $theirs_value)}]
    if {$difference > $tolerance * max(abs($ours_value), abs($theirs_value)) + 1e-12} {
      fail "line $number: $ours_value pF against [format %.6g $theirs_value] pF in sign-off's"
    }
    if {$theirs_value != 0} {
      set largest [expr {max($largest, $difference / abs($theirs_value))}]
    }
    if {$section eq "*D_NET"} {
      lset totals 0 [expr {[lindex $totals 0] + $ours_value}]
      lset totals 1 [expr {[lindex $totals 1] + $theirs_value}]
      set index [string range [lindex $ours_fields 1] 1 end]
      if {[dict exists $names $index] && [dict get $names $index] in $shown} {
        dict set net_totals [dict get $names $index] [list $ours_value $theirs_value]
      }
    }
  }
  if {$ours_fields ne $theirs_fields} {
    fail "line $number: '$ours' against '$theirs'"
  }
  if {$failures >= 10} {
    puts "check_spef: stopped after 10 differences"
    break
  }
}
close $handoff
close $signoff

if {$scale eq ""} {
  fail "no capacitance unit in $handoff_path"
}
foreach net $shown {
  if {![dict exists $net_totals $net]} {
    fail "no net $net in $handoff_path"
    continue
  }
  puts [format "check_spef: %s %.6f pF, sign-off %.6f pF" $net {*}[dict get $net_totals $net]]
}
if {$failures} {
  puts "check_spef: $handoff_path does not hold the parasitics of $signoff_path"
  exit 1
}
puts [format "check_spef: %d lines, total %.4f pF, sign-off %.4f pF (unit %s pF), largest relative difference %.1e" \
  $number {*}$totals [lindex $scale 1] $largest]
