# Slack of the layout with the hand-off constraints alone, as a timer outside
# the project would read them.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design kanab_fec
read_spef $::env(SPEF_FILE)
read_sdc $::env(HANDOFF_SDC)

if {[info commands at_mean_arrival] ne ""} {
  error "handoff_slack: the sign-off helper is loaded"
}
source $::env(SLACK_SCRIPT)
write_slack_figures $::env(SLACK_OUT)
