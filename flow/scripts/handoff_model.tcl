# A model may be slower than flat timing, never faster: an input's setup
# or hold slack and an output's earliest arrival must not be greater than
# flat timing's, and an output's latest arrival not less. 0.1 ps is
# allowed at both, because one clock-to-output table serves the earliest
# and the latest arrival, while flat timing takes each through the slews
# of its own side, which part them by a few hundredths of a picosecond.
set tolerance 0.0001

if {[catch {
  read_liberty $::env(SRCH_MODEL)
  read_liberty $::env(SRCH_CELLS)
  read_verilog $::env(SRCH_TOP)
  link_design srch_top
  read_sdc $::env(SRCH_READ_SDC)

  # flat figures of this mode and corner
  set flat [dict create]
  set ports {}
  set channel [open $::env(SRCH_FLAT)]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 6} {
      error "unread line in $::env(SRCH_FLAT): $line"
    }
    lassign $line mode corner port clock figure value
    if {$mode ne $::env(SRCH_MODE) || $corner ne $::env(SRCH_CORNER)} continue
    dict set ports $port $clock
    dict set flat [list $port $figure] $value
  }
  close $channel
  if {![llength $ports]} {
    error "no flat figures of $::env(SRCH_MODE) at $::env(SRCH_CORNER) in $::env(SRCH_FLAT)"
  }

  source $::env(SRCH_SCRIPTS)/handoff_ports.tcl
  time_ports_alone $ports
  set figures [port_figures [sta::cmd_scene] $ports]
} error]} {
  puts stderr "srch handoff model: $error"
  exit 2
}

set failures 0
dict for {key flat_value} $flat {
  lassign $key port figure
  if {![dict exists $figures $key]} {
    puts "FAIL: [file tail $::env(SRCH_MODEL)]: no $figure figure of $port"
    incr failures
    continue
  }
  set value [dict get $figures $key]
  set slower [expr {$figure eq "latest" ? $value - $flat_value : $flat_value - $value}]
  puts [format "srch handoff model: %s %s %s %s %.4f %.4f %.5f" $::env(SRCH_MODE) $::env(SRCH_CORNER) \
    $port $figure $flat_value $value $slower]
  if {$slower < -$tolerance} {
    puts [format "FAIL: %s: the %s figure of %s is %.4f ns, %.5f ns better than flat timing's %.4f ns" \
      [file tail $::env(SRCH_MODEL)] $figure $port $value [expr {-$slower}] $flat_value]
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
