if {[catch {
  read_liberty $::env(SRCH_MODEL)
  read_liberty $::env(SRCH_CELLS)
  read_verilog $::env(SRCH_TOP)
  link_design srch_top
  read_sdc $::env(SRCH_READ_SDC)

  source $::env(SRCH_SCRIPTS)/handoff_ports.tcl
  time_ports_alone $::env(SRCH_PORTS)
  report_ports $::env(SRCH_CORNER) [sta::cmd_scene] $::env(SRCH_PORTS)
} error]} {
  puts stderr "srch handoff model: $error"
  exit 1
}
