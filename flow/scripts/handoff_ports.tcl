# Each compared port loses its budget and its reference register, and is
# timed from its clock's edge at the block's clock pin. An input gives its
# setup and hold slack at 0 ns, an output its latest and earliest arrival.
proc time_ports_alone {ports} {
  foreach {port clock} $ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      unset_input_delay $object
      set_input_delay 0 -clock [get_clocks $clock] $object
    } else {
      unset_output_delay $object
      set_output_delay 0 -clock [get_clocks $clock] $object
    }
  }
}

# {{port figure} ns}
proc port_figures {scene ports} {
  set figures [dict create]
  foreach {port clock} $ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      foreach {figure delay} {setup max hold min} {
        set ends [find_timing_paths -from $object -path_delay $delay -scenes $scene]
        if {[llength $ends]} {
          dict set figures [list $port $figure] [expr {[[lindex $ends 0] slack] * 1e9}]
        }
      }
    } else {
      foreach {figure delay} {latest max earliest min} {
        set ends [find_timing_paths -to $object -path_delay $delay -scenes $scene]
        if {[llength $ends]} {
          dict set figures [list $port $figure] [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
        }
      }
    }
  }
  return $figures
}

proc report_ports {corner scene ports} {
  dict for {key value} [port_figures $scene $ports] {
    puts [format "srch handoff port: %s %s %s %.6f" $corner {*}$key $value]
  }
}
