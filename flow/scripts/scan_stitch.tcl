set block [ord::get_db_block]

# chain plan
# Eight chains on clk_core of at most one eighth of its flops each, and the
# few hclk flops on one chain of their own.
proc scan_flops_of {clock_name} {
  set names {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set core_flops [scan_flops_of clk_core]
set fabric_flops [scan_flops_of hclk]
set chain_length [expr {([llength $core_flops] + 7) / 8}]
if {[llength $fabric_flops] > $chain_length} {
  utl::error FLW 111 "[llength $fabric_flops] hclk flops do not fit one chain of $chain_length"
}

# The chains are stitched onto the scan ports of the RTL, which the stitcher
# finds by name.
set_dft_config -max_length $chain_length -max_chains 8 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_config
execute_dft_plan
report_dft_plan

proc scan_out_driver {index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc swap_ports {first second} {
  set block [ord::get_db_block]
  foreach port {scan_in scan_out} {
    set term_first [$block findBTerm "$port\[$first\]"]
    set term_second [$block findBTerm "$port\[$second\]"]
    set net_first [$term_first getNet]
    set net_second [$term_second getNet]
    $term_first disconnect
    $term_second disconnect
    $term_first connect $net_second
    $term_second connect $net_first
  }
}

# chain 8 is the hclk chain
for {set index 0} {$index < 8} {incr index} {
  if {[scan_out_driver $index] in $fabric_flops} {
    swap_ports $index 8
  }
}

# chain ends
# A chain must not end on the first stage of a synchronizer, which can go
# metastable in functional use. A first stage is the first flop of a
# wrapper (srch_sync, srch_sync_clear, srch_reset_sync) or a flop whose data
# come from flops of the other clock through at most three gates. The
# nearest flop before it that is no first stage is moved to the end of the
# chain.
set ::srch_flop_clock [dict create]
foreach clock_name {clk_core hclk} {
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    dict set ::srch_flop_clock [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

proc flops_behind {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $::srch_flop_clock [$inst getName]]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[flops_behind $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc is_first_stage {name} {
  if {[regexp {(g_stage\\?\[0\\?\]|u_first)} $name]} {
    return 1
  }
  if {![dict exists $::srch_flop_clock $name]} {
    return 0
  }
  set clock [dict get $::srch_flop_clock $name]
  set data [[[ord::get_db_block] findInst $name] findITerm D]
  foreach flop [flops_behind $data 3] {
    if {[dict get $::srch_flop_clock $flop] ne $clock} {
      return 1
    }
  }
  return 0
}

proc scan_in_net {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm SCD] getNet]
}

proc scan_out_net {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm Q] getNet]
}

proc chain_predecessor {inst_name} {
  foreach iterm [[scan_in_net $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

for {set index 0} {$index < 9} {incr index} {
  set last [scan_out_driver $index]
  if {![is_first_stage $last]} continue
  set follower $last
  set moved [chain_predecessor $last]
  while {$moved ne "" && [is_first_stage $moved]} {
    set follower $moved
    set moved [chain_predecessor $moved]
  }
  if {$moved eq ""} {
    utl::error FLW 112 "chain $index holds only synchronizer first stages behind $last"
  }
  set before_net [scan_in_net $moved]
  set moved_net [scan_out_net $moved]
  set last_net [scan_out_net $last]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  [[$block findInst $follower] findITerm SCD] disconnect
  [[$block findInst $moved] findITerm SCD] disconnect
  $out_term disconnect
  [[$block findInst $follower] findITerm SCD] connect $before_net
  [[$block findInst $moved] findITerm SCD] connect $last_net
  $out_term connect $moved_net
  puts "srch scan: chain $index now ends on $moved instead of $last"
}

# The RTL drives scan_out low until the chains exist, and those tie cells
# now drive nothing.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# port net names
# Moving a port to another chain leaves its net with the other port's name,
# and write_verilog wires a port by its net's name, so every scan port's net
# is renamed after its port. Each first takes a temporary name, so that two
# nets can trade theirs.
set renamed {}
foreach port {scan_in scan_out} {
  for {set index 0} {$index < 9} {incr index} {
    set term [$block findBTerm "$port\[$index\]"]
    set net [$term getNet]
    if {[$net getName] eq [$term getName]} continue
    $net rename "srch_scan_rename_${port}_$index"
    lappend renamed $net $term
  }
}
foreach {net term} $renamed {
  if {![$net rename [$term getName]]} {
    utl::error FLW 113 "net [$net getName] cannot take the name of port [$term getName]"
  }
}

# chain summary
for {set index 0} {$index < 9} {incr index} {
  puts "srch scan: chain $index ends on [scan_out_driver $index]"
}
