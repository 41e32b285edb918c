# The regions stay in the database, and the flow places the pins inside
# them after the first global placement.
proc boxes_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

# the placed macros give the channels
set buffers [lsort -real -index 1 [boxes_of RM_IHPSG13_2P_512x32_c2_bm_bist]]
set contexts [lsort -real -index 0 [boxes_of RM_IHPSG13_1P_512x32_c2_bm_bist]]
set results [lindex [boxes_of RM_IHPSG13_1P_256x48_c2_bm_bist] 0]
set table [lindex [boxes_of RM_IHPSG13_1P_64x64_c2_bm_bist] 0]
set queue [lindex [boxes_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set channel_do [list [lindex $buffers 0 3] [lindex $buffers 1 1]]
set spine [list [lindex $buffers 1 3] [lindex $buffers 2 1]]
set channel_1x [list [lindex $buffers 2 3] [lindex $buffers 3 1]]
set column_right [lindex $buffers 0 2]

# west: samples at the mouths of their pin channels, soft symbols at the spine
set_io_pin_constraint -pin_names [get_ports {smp_1x_data* smp_1x_valid}] \
  -region left:[join $channel_1x -]
set_io_pin_constraint -pin_names [get_ports {smp_do_data* smp_do_valid}] \
  -region left:[join $channel_do -]
set_io_pin_constraint -pin_names [get_ports {dec_in_data* dec_in_valid}] \
  -region left:[join $spine -]

# east: soft symbols level with the spine, peak link between the result
# SRAM and the spine
# The result SRAM ends at the core edge, so pins beside it could only
# leave on Metal5.
lassign $::env(MACRO_PLACE_HALO) halo
set_io_pin_constraint -pin_names [get_ports {dec_out_data* dec_out_valid}] \
  -region right:[join $spine -]
set_io_pin_constraint -pin_names [get_ports {pk_data* pk_valid pk_ready}] \
  -region right:[expr {[lindex $results 3] + $halo}]-[lindex $spine 0]

# north: AHB, fabric clock and reset between the table and the task queue
set_io_pin_constraint -pin_names [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready
  hrdata* hreadyout hresp irq}] -region top:[lindex $table 2]-[lindex $queue 0]

# south: core clock and reset, system time, test and scan between the
# sample buffer column and the first context SRAM
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n st_1x_load st_1x_time* st_do_load st_do_time*
  test_mode scan_en scan_in* scan_out*}] -region bottom:$column_right-[lindex $contexts 0 0]
