set final_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(SRCH_HANDOFF_DIR)

# The views are written into a folder of their own, which takes the final
# name only once every view is complete and checked.
set partial $views.partial
set scratch $::env(OBJECTS_DIR)/handoff
file delete -force $views $partial $scratch
file mkdir $partial $scratch

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "srch handoff: %s in %.1f s" $label [expr {([clock milliseconds] - $start) / 1e3}]]
}

# Each timing view is written in an openroad session of its own, with only
# the corners that it needs. A model written with several corners loaded
# takes the slow corner's clock to output at the fast one too.
proc timing_session {settings} {
  set ::env(SRCH_FINAL_DB) $::final_db
  set ::env(SRCH_VIEWS_DIR) $::partial
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set output [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 \
    $::env(SRCH_SCRIPTS)/handoff_timing.tcl 2>@ stderr]
  foreach {name value} $settings {
    unset ::env($name)
  }
  puts $output
  return [regexp -all -inline -line {^srch handoff slack: .*$} $output]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# layout
timed srch.gds {
  file copy $::env(RESULTS_DIR)/6_final.gds $partial/srch.gds
}

read_db $final_db
set block [ord::get_db_block]

# abstract
# TopMetal1 holds nothing but the supply straps, which are the block's
# pins, so the whole-layer obstruction that write_abstract_lef puts over
# them is taken out to leave the straps open to the chip's TopVia2.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $top_metal} continue
      dict set pin_boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal} continue
      if {![dict exists $pin_boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        utl::error FLW 144 "a TopMetal1 shape of [$net getName] is no pin"
      }
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $top_metal} {
      utl::error FLW 145 "[$master getName] has shapes on TopMetal1"
    }
  }
}

timed srch.lef {
  write_abstract_lef -bloat_occupied_layers $scratch/srch.lef
  set lef [read_text $scratch/srch.lef]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef span]} {
    utl::error FLW 146 "the abstract has no obstructions"
  }
  set obstructions [string range $lef {*}$span]
  if {![regsub {\n +LAYER TopMetal1 ;\n +RECT [^\n]*;\n} $obstructions "\n" obstructions]
      || [regexp -all -inline {LAYER \S+} $obstructions] ne
         {{LAYER Metal1} {LAYER Metal2} {LAYER Metal3} {LAYER Metal4} {LAYER Metal5}}} {
    utl::error FLW 147 "the abstract does not obstruct exactly Metal1 to Metal5: $obstructions"
  }
  set lef [string replace $lef {*}$span $obstructions]
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> pin]
        || ![string match "*USE $use ;*" $pin]
        || [lsort -unique [regexp -all -inline {LAYER \S+} $pin]] ne {{LAYER TopMetal1}}} {
      utl::error FLW 148 "$supply is no $use pin on TopMetal1 in the abstract"
    }
  }
  if {[regexp -all {\n  PIN } $lef] != [llength [$block getBTerms]]} {
    utl::error FLW 149 "the abstract does not have a pin for every port"
  }
  write_text $partial/srch.lef $lef
}

# netlist
# Fill and antenna diodes are left out, so the netlist serves timing and
# simulation but not LVS. The kit has no tap cells.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
timed srch.v {
  write_verilog -remove_cells $physical_only $partial/srch.v
}

# parasitics
# OpenRCX runs in a session of its own on the final database, as in the
# ECO stage. The kit's rules are nominal, and the slow and fast views take
# 12% more and 12% less capacitance, as sign-off's max and min RC do.
timed extraction {
  set ::env(SRCH_EXTRACT_DB) $final_db
  set ::env(SRCH_EXTRACT_SPEF) $scratch/srch_nominal.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 \
    $::env(SRCH_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
}
set nominal [read_text $scratch/srch_nominal.spef]
foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
  timed srch_$corner.spef {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 150 "no capacitance unit of 1 PF in the extracted SPEF"
    }
    write_text $partial/srch_$corner.spef $scaled
  }
}
unset nominal scaled

# constraints
# Each mode is written with every corner annotated, so that the reference
# register of the port budgets is the one nearest the mean at all three.
# The written file is then read in a fresh session, which must give the
# same worst slack.
foreach mode {func shift} {
  timed srch_$mode.sdc {
    set written [timing_session [list SRCH_CORNERS {slow fast typ} SRCH_MODE $mode \
      SRCH_WRITE_SDC $partial/srch_$mode.sdc]]
  }
  timed "srch_$mode.sdc read back" {
    set read_back [timing_session [list SRCH_CORNERS {slow fast typ} \
      SRCH_READ_SDC $partial/srch_$mode.sdc]]
  }
  if {[llength $written] != 3 || $written ne $read_back} {
    utl::error FLW 151 "srch_$mode.sdc read back gives other slack: $read_back, against $written"
  }
}

# timing models
# write_timing_model keeps the ports' driving cells, which would put the
# clk_core driver's delay into every arc, and in OpenSTA neither set_drive
# nor set_input_transition overrides a driving cell. The models are
# therefore read from the func constraints without their set_driving_cell
# lines.
set undriven [regsub -all -line {^set_driving_cell .*\n} [read_text $partial/srch_func.sdc] {} func]
if {!$undriven} {
  utl::error FLW 152 "no set_driving_cell in srch_func.sdc"
}
write_text $scratch/srch_func_undriven.sdc $func
foreach corner {slow fast typ} {
  timed srch_$corner.lib {
    timing_session [list SRCH_CORNERS $corner SRCH_READ_SDC $scratch/srch_func_undriven.sdc \
      SRCH_WRITE_LIB $partial/srch_$corner.lib]
  }
}

# complete set
set expected {srch.gds srch.lef srch.v srch_fast.lib srch_fast.spef srch_func.sdc
  srch_shift.sdc srch_slow.lib srch_slow.spef srch_typ.lib srch_typ.spef}
set found [lsort [lmap path [glob -directory $partial *] { file tail $path }]]
if {$found ne [lsort $expected]} {
  utl::error FLW 153 "the views are $found, not $expected"
}
foreach name $found {
  if {![file size $partial/$name]} {
    utl::error FLW 154 "$name is empty"
  }
}
file delete -force $scratch
file rename $partial $views
puts "srch handoff: views in $views"
