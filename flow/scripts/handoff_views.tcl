set final_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(SRCH_HANDOFF_DIR)

# The views are written into a folder of their own, which takes the final
# name only once every view is complete and checked.
set partial $views.partial
set scratch $::env(OBJECTS_DIR)/handoff
set compared_dir $::env(OBJECTS_DIR)/handoff_models
file delete -force $views $partial $scratch $compared_dir
file mkdir $partial $scratch $compared_dir

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "srch handoff: %s in %.1f s" $label [expr {([clock milliseconds] - $start) / 1e3}]]
}

# Each timing view is written in an openroad session of its own, with only
# the corners that it needs. A model written with several corners loaded
# takes the slow corner's clock to output at the fast one too. The settings
# go to the session's environment alone.
proc session {program script settings} {
  set assignments [lmap {name value} $settings { string cat $name = $value }]
  set output [exec env {*}$assignments {*}$program $::env(SRCH_SCRIPTS)/$script 2>@ stderr]
  puts $output
  return [regexp -all -inline -line {^srch handoff (?:slack|port): .*$} $output]
}

proc timing_session {settings} {
  session [list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4] handoff_timing.tcl \
    [concat [list SRCH_FINAL_DB $::final_db SRCH_VIEWS_DIR $::partial] $settings]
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
# pins, so it is left without an obstruction to keep the straps open to the
# chip's TopVia2. write_abstract_lef obstructs it whole like the layers
# below.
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

# Each signal pin gets a cut-out in the obstruction of its layer, from the
# die edge past the pin's inner end, so that a chip router can reach it
# along its track. The cut-out clears the pin by the spacing that the
# layer's table asks beside wide metal over a run as deep as the cut-out.
set die [$block getDieArea]
set wide [expr {min([$die dx], [$die dy])}]
set cut_outs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set gaps [list [expr {$x0 - [$die xMin]}] west [expr {[$die xMax] - $x1}] east \
        [expr {$y0 - [$die yMin]}] south [expr {[$die yMax] - $y1}] north]
      switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
        west { set x0 [$die xMin] }
        east { set x1 [$die xMax] }
        south { set y0 [$die yMin] }
        north { set y1 [$die yMax] }
      }
      set depth [expr {max($x1 - $x0, $y1 - $y0)}]
      set setback [$layer getSpacing $wide [expr {$depth + [$layer getSpacing]}]]
      if {[$layer getSpacing $wide [expr {$depth + $setback}]] > $setback} {
        utl::error FLW 155 "the cut-out of [$bterm getName] on [$layer getName] needs a wider setback"
      }
      dict lappend cut_outs [$layer getName] [list [expr {max($x0 - $setback, [$die xMin])}] \
        [expr {max($y0 - $setback, [$die yMin])}] [expr {min($x1 + $setback, [$die xMax])}] \
        [expr {min($y1 + $setback, [$die yMax])}]]
    }
  }
}

# the die less the cut-outs, in vertical slabs
proc obstruction {die holes} {
  set xs [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set boxes {}
  set start ""
  set previous ""
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    set y [$die yMin]
    foreach hole [lsort -integer -index 1 $holes] {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_x0 > $x0 || $hole_x1 < $x1} continue
      if {$hole_y0 > $y} {
        lappend spans [list $y $hole_y0]
      }
      set y [expr {max($y, $hole_y1)}]
    }
    if {$y < [$die yMax]} {
      lappend spans [list $y [$die yMax]]
    }
    if {$start eq "" || $spans ne $previous} {
      foreach span $previous {
        lappend boxes [list $start [lindex $span 0] $x0 [lindex $span 1]]
      }
      set start $x0
      set previous $spans
    }
  }
  foreach span $previous {
    lappend boxes [list $start [lindex $span 0] [$die xMax] [lindex $span 1]]
  }
  return $boxes
}

proc microns {value} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set text [format %.*f [expr {[string length $units] - 1}] [expr {double($value) / $units}]]
  string trimright [string trimright $text 0] .
}

timed srch.lef {
  write_abstract_lef -bloat_occupied_layers $scratch/srch.lef
  set lef [read_text $scratch/srch.lef]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef span]} {
    utl::error FLW 146 "the abstract has no obstructions"
  }
  set obstructions [string range $lef {*}$span]
  set layers [regexp -all -inline {LAYER \S+} $obstructions]
  if {$layers ne {{LAYER Metal1} {LAYER Metal2} {LAYER Metal3} {LAYER Metal4} {LAYER Metal5} {LAYER TopMetal1}}} {
    utl::error FLW 147 "the abstract does not obstruct exactly Metal1 to TopMetal1: $obstructions"
  }
  if {[lsort [dict keys $cut_outs]] ne {Metal3 Metal4}} {
    utl::error FLW 156 "the signal pins are on [dict keys $cut_outs], not on Metal3 and Metal4"
  }
  set obstructions "\n  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstructions "    LAYER $layer ;\n"
    foreach box [obstruction $die [expr {[dict exists $cut_outs $layer] ? [dict get $cut_outs $layer] : {}}]] {
      append obstructions "     RECT  [join [lmap value $box { microns $value }]] ;\n"
    }
  }
  append obstructions "  END\n"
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
# Only cells without a signal pin (fill) are left out. The antenna diodes
# stay, because sign-off times the database with their pins on the nets
# and the SPEF holds them. The netlist has no supply pins, so it serves
# timing and simulation but not LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
timed srch.v {
  write_verilog -remove_cells $physical_only $partial/srch.v
}

# parasitics
# OpenRCX runs in a session of its own on the final database, with the
# kit's rules as in the ECO stage and in sign-off. The slow and fast views
# take 12% more and 12% less capacitance than the nominal extraction, as
# sign-off's max and min RC do. The scale is written into every
# capacitance, ground and coupling, and the unit stays 1 PF, because an
# integrator's tools may not expect a scaled unit.
timed extraction {
  set ::env(SRCH_EXTRACT_DB) $final_db
  set ::env(SRCH_EXTRACT_SPEF) $scratch/srch_nominal.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 \
    $::env(SRCH_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
}

proc scale_spef {source_path target_path scale} {
  set source [open $source_path]
  set target [open $target_path w]
  fconfigure $source -buffersize 1000000
  fconfigure $target -buffersize 1000000
  set section ""
  set units 0
  while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      if {$line eq "*C_UNIT 1 PF"} {
        incr units
      }
    }
    if {$section eq "*D_NET" || ($section eq "*CAP" && [string index $line 0] ne "*" && $line ne "")} {
      set fields [split $line]
      lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
      set line [join $fields]
    }
    puts $target $line
  }
  close $source
  close $target
  if {$units != 1} {
    utl::error FLW 150 "no capacitance unit of 1 PF in $source_path"
  }
}

foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
  timed srch_$corner.spef {
    scale_spef $scratch/srch_nominal.spef $partial/srch_$corner.spef $scale
  }
}

# constraints
# Each mode is written with every corner annotated, so that the reference
# register of the port budgets is the one nearest the mean at all three.
# The written file is then read in a fresh session, which must give the
# same worst slack. Flat timing of the ports below, each on its own (see
# handoff_ports.tcl), is then taken one corner a session, as sign-off
# times, for the comparison with the models.
set compared {
  func {
    smp_1x_data[0] clk_core smp_do_valid clk_core
    dec_in_data[0] clk_core dec_in_valid clk_core dec_out_data[0] clk_core dec_out_valid clk_core
    pk_ready clk_core pk_data[0] clk_core pk_valid clk_core
    st_1x_load clk_core st_do_time[0] clk_core
    hsel hclk haddr[0] hclk hwdata[0] hclk hrdata[0] hclk hreadyout hclk irq hclk
  }
  shift {
    scan_in[0] clk_core scan_in[7] clk_core scan_in[8] hclk
    scan_out[0] clk_core scan_out[7] clk_core scan_out[8] hclk
  }
}
set flat [dict create]
foreach mode {func shift} {
  timed srch_$mode.sdc {
    set written [timing_session [list SRCH_CORNERS {slow fast typ} SRCH_MODE $mode \
      SRCH_WRITE_SDC $partial/srch_$mode.sdc]]
  }
  timed "srch_$mode.sdc read back" {
    set read_back [timing_session [list SRCH_CORNERS {slow fast typ} \
      SRCH_READ_SDC $partial/srch_$mode.sdc]]
  }
  set slack [lsearch -all -inline $read_back {srch handoff slack:*}]
  if {[llength $written] != 3 || $written ne $slack} {
    utl::error FLW 151 "srch_$mode.sdc read back gives other slack: $slack, against $written"
  }
  foreach corner {slow fast typ} {
    timed "srch_$mode.sdc at $corner" {
      set lines [timing_session [list SRCH_CORNERS $corner SRCH_READ_SDC $partial/srch_$mode.sdc \
        SRCH_PORTS [dict get $compared $mode] SRCH_WRITE_DRIVES $compared_dir/srch_${mode}_${corner}_drives.txt]]
    }
    foreach line [lsearch -all -inline $lines {srch handoff port:*}] {
      lassign [lrange $line 3 end] at port figure value
      dict set flat [list $mode $at $port [dict get $compared $mode $port] $figure] $value
    }
  }
}
foreach mode {func shift} {
  foreach corner {slow fast typ} {
    foreach {port clock} [dict get $compared $mode] {
      set pair [expr {[[$block findBTerm $port] getIoType] eq "INPUT" ? {setup hold} : {latest earliest}}]
      foreach figure $pair {
        if {![dict exists $flat [list $mode $corner $port $clock $figure]]} {
          utl::error FLW 168 "flat timing gives no $figure figure of $port in $mode at $corner"
        }
      }
    }
  }
}
write_text $compared_dir/flat.txt [join [lmap {key value} $flat { concat $key $value }] \n]\n

# a top for the models
# Each model is read into OpenSTA under a top of its own, with the hand-off
# constraints of its mode less their reference registers, which the model
# does not contain.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    if {![dict exists $buses $bus] || [dict get $buses $bus width] <= $bit} {
      dict set buses $bus [dict create direction $direction width [expr {$bit + 1}]]
    }
  } else {
    dict set buses [$bterm getName] [dict create direction $direction width 0]
  }
}
set names [lsort [dict keys $buses]]
set declarations [lmap bus $names {
  dict with buses $bus {
    format "  %s %s%s;" $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}] $bus
  }
}]
write_text $compared_dir/srch_top.v "module srch_top ([join $names {, }]);
[join $declarations \n]
  srch u_block ([join [lmap bus $names { format .%s(%s) $bus $bus }] {, }]);
endmodule
"

foreach mode {func shift} {
  set sdc [regsub -line {^current_design .*$} [read_text $partial/srch_$mode.sdc] {}]
  if {![regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $sdc {} sdc]} {
    utl::error FLW 157 "no reference register in srch_$mode.sdc"
  }
  write_text $compared_dir/srch_${mode}_model.sdc $sdc
}

proc model_settings {mode corner} {
  list SRCH_MODEL=$::partial/srch_${mode}_$corner.lib SRCH_SCRIPTS=$::env(SRCH_SCRIPTS) \
    SRCH_CELLS=[lindex $::env([string toupper $corner]_LIB_FILES) 0] SRCH_TOP=$::compared_dir/srch_top.v \
    SRCH_READ_SDC=$::compared_dir/srch_${mode}_model.sdc SRCH_FLAT=$::compared_dir/flat.txt \
    SRCH_MODE=$mode SRCH_CORNER=$corner
}

# timing models
# write_timing_model keeps the ports' driving cells, which would put the
# clk_core driver's delay into every arc, and in OpenSTA neither set_drive
# nor set_input_transition overrides a driving cell. The models are
# therefore read from each mode's constraints without their
# set_driving_cell lines, and the ports take the slews of the drivers
# from the flat session of their corner.
foreach mode {func shift} {
  set undriven [regsub -all -line {^set_driving_cell .*\n} [read_text $partial/srch_$mode.sdc] {} sdc]
  if {!$undriven} {
    utl::error FLW 152 "no set_driving_cell in srch_$mode.sdc"
  }
  write_text $compared_dir/srch_${mode}_undriven.sdc $sdc
  foreach corner {slow fast typ} {
    timed srch_${mode}_$corner.lib {
      timing_session [list SRCH_CORNERS $corner SRCH_READ_SDC $compared_dir/srch_${mode}_undriven.sdc \
        SRCH_DRIVES $compared_dir/srch_${mode}_${corner}_drives.txt SRCH_WRITE_LIB $partial/srch_${mode}_$corner.lib \
        SRCH_LOADS $compared_dir/srch_${mode}_${corner}_loads.txt]
      puts [exec env {*}[model_settings $mode $corner] SRCH_DRIVES=$compared_dir/srch_${mode}_${corner}_drives.txt \
        SRCH_LOADS=$compared_dir/srch_${mode}_${corner}_loads.txt $::env(OPENSTA_EXE) -no_init -no_splash -exit \
        $::env(SRCH_SCRIPTS)/handoff_clock.tcl 2>@ stderr]
    }
  }
}

# models against flat timing
# The compared ports are timed as in the flat sessions. A session that
# finds a model better than flat timing exits with 1, which fails the
# views only once every model is compared.
set report_lines {}
set failures {}
foreach mode {func shift} {
  foreach corner {slow fast typ} {
    timed "srch_${mode}_$corner.lib against flat timing" {
      set status [catch {exec env {*}[model_settings $mode $corner] $::env(OPENSTA_EXE) -no_init -no_splash -exit \
        $::env(SRCH_SCRIPTS)/handoff_model.tcl 2>@ stderr} output options]
      puts $output
      if {$status && ([lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"
          || [lindex [dict get $options -errorcode] 2] != 1)} {
        utl::error FLW 158 "srch_${mode}_$corner.lib was not compared: $output"
      }
      lappend report_lines {*}[regexp -all -inline -line {^srch handoff model: .*$} $output]
      lappend failures {*}[regexp -all -inline -line {^FAIL: .*$} $output]
    }
  }
}

set report [open $::env(REPORTS_DIR)/handoff_models.rpt w]
puts $report [format "%-5s %-4s %-15s %-8s %8s %8s %8s" mode corner port figure flat model slower]
foreach line $report_lines {
  puts $report [format "%-5s %-4s %-15s %-8s %8s %8s %8s" {*}[lrange $line 3 end]]
}
foreach line $failures {
  puts $report $line
}
close $report
if {[llength $failures]} {
  utl::error FLW 159 "[llength $failures] figures of the models are better than flat timing, see handoff_models.rpt"
}

# complete set
set expected {srch.gds srch.lef srch.v srch_slow.spef srch_fast.spef srch_typ.spef
  srch_func.sdc srch_shift.sdc srch_func_slow.lib srch_func_fast.lib srch_func_typ.lib
  srch_shift_slow.lib srch_shift_fast.lib srch_shift_typ.lib}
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
