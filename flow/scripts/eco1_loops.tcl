# check_loops: stops the session on a combinational loop in the linked
# design. OpenSTA's check_setup -loops prints nothing without a loop, and
# any text other than its count of loops stops the session too. Sourced by
# eco1_patch.tcl, and by the case check-loops-case on a ring of two
# buffers (tests/cases/loop_ring.v), on which it must stop.
proc check_loops {label} {
  sta::redirect_string_begin
  check_setup -loops
  set text [string trim [sta::redirect_string_end]]
  if {$text eq ""} {
    puts "srch eco1: no combinational loop $label"
    return
  }
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) combinational loops? in the design\.} $text -> count]} {
    utl::error FLW 222 "$count combinational loops $label: $text"
  }
  utl::error FLW 223 "unread output of check_setup -loops $label: $text"
}
