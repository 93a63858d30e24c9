source [file join [file dirname [info script]] padding.tcl]

# The repair after global routing keeps the setup margin of the repair after
# the tree. Without it the first estimate of the routed wires took the worst
# slack from +0.50 to +0.17 ns, and a repair to zero left it there.
set ::env(SETUP_SLACK_MARGIN) $::env(POST_CTS_SETUP_MARGIN)
