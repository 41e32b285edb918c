foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRCH_ROUTED_DB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# extracted wires at the slow corner
# OpenRCX runs in a session of its own, as in the repair stage, and the
# slow corner takes 12% more capacitance, as sign-off's maximum RC does.
set spef $::env(OBJECTS_DIR)/eco1_routed
exec env SRCH_EXTRACT_DB=$::env(SRCH_ROUTED_DB) SRCH_EXTRACT_SPEF=$spef.spef \
  $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 $::env(SRCH_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
set channel [open $spef.spef]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text]} {
  utl::error FLW 220 "no capacitance unit of 1 PF in $spef.spef"
}
set channel [open $spef.slow.spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef.slow.spef
file delete $spef.slow.spef

# The resizer needs the wire resistance for its setup, though sizing alone
# reads only the extracted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SRCH_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Only the cells that the patch step added may change size: every cell of
# the release 1.0 database is held.
set channel [open $::env(OBJECTS_DIR)/eco1_released_insts.txt]
set released [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set released $name 1
}
close $channel
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  } else {
    dict set masters $inst [[$inst getMaster] getName]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

puts [format "srch eco1 resize: setup %.3f ns before" [expr {[sta::worst_slack_cmd max] * 1e9}]]
repair_timing -setup -setup_margin $::env(SRCH_ECO1_SETUP_MARGIN) -sequence sizeup -skip_last_gasp
puts [format "srch eco1 resize: setup %.3f ns after" [expr {[sta::worst_slack_cmd max] * 1e9}]]
report_checks -path_delay max -group_path_count 5 -format end
foreach inst $held {
  $inst setDoNotTouch 0
}

# resized cells, legalized with every other cell locked, and their nets
# routed again
set resized {}
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {400 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets [dict create]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "srch eco1 resize: [llength $resized] cells resized, [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_resize_drc.rpt -droute_end_iter 64 -verbose 1
check_placement

write_db $::env(RESULTS_DIR)/6_0_eco1_sized.odb
