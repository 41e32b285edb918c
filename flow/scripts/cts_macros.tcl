# The SRAMs are clocked ahead of the registers, so their clock pins are
# taken off the clock net here and the tree is built for the registers
# alone. post_cts.tcl hangs each pin on an upstream tree net.
set ::srch_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::srch_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "srch cts: [llength $::srch_macro_clocks] macro clock pins held out of the tree"
