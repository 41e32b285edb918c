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
# metastable in functional use. Such a flop is moved ahead of the one before
# it. The stages are named by the wrappers srch_sync and srch_reset_sync.
proc is_first_stage {name} {
  return [regexp {(g_stage\[0\]|u_first)} $name]
}

proc scan_in_net {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm SCD] getNet]
}

proc scan_out_net {inst_name} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm Q] getNet]
}

for {set index 0} {$index < 9} {incr index} {
  set last [scan_out_driver $index]
  if {![is_first_stage $last]} continue
  set previous ""
  foreach iterm [[scan_in_net $last] getITerms] {
    if {[$iterm isOutputSignal]} {
      set previous [[$iterm getInst] getName]
    }
  }
  if {$previous eq "" || [is_first_stage $previous]} {
    utl::error FLW 112 "chain $index ends on synchronizer stage $last and cannot be reordered"
  }
  set before_net [scan_in_net $previous]
  set previous_net [scan_out_net $previous]
  set last_net [scan_out_net $last]
  set out_term [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  [[[ord::get_db_block] findInst $previous] findITerm SCD] disconnect
  [[[ord::get_db_block] findInst $last] findITerm SCD] disconnect
  $out_term disconnect
  [[[ord::get_db_block] findInst $last] findITerm SCD] connect $before_net
  [[[ord::get_db_block] findInst $previous] findITerm SCD] connect $last_net
  $out_term connect $previous_net
  puts "srch scan: chain $index now ends on $previous instead of $last"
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

# chain summary
for {set index 0} {$index < 9} {incr index} {
  puts "srch scan: chain $index ends on [scan_out_driver $index]"
}
