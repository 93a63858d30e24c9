# ECO STAGE
# The routed database's last slew misses are fixed on that database. The
# sign-off extraction gave long nets up to 15% more slew than the flow's own,
# so the stage aims at 0.40 ns against the constraints' 0.5 ns.
ECO_SLEW_LIMIT = 0.40
# A clock net is split above 0.36 ns, since sign-off's extraction reads the
# tree's wide-rule wires up to 36% above the flow's: in run 15 the trunk's
# 0.402 ns read 0.546 ns and three gate and leaf pins at 0.42 ns read 0.52.
# Every cell added to the tree moves its sinks' arrival, so a pair of clock
# inverters splits the wire in three (about 0.07 ns more on that branch).
# In release 1.0, at 4.2 ns of insertion, two clock buffers on the trunk took
# the insertion to 4.60 ns against 4.5.
ECO_CLOCK_SLEW_LIMIT = 0.36
# A buffer that splits a net may itself need a larger size in the next round,
# and the reroute of a round can lengthen a neighbour's wire, so the stage
# allows seven rounds. With three, run 10 ended at 0.498 ns; with five, run
# 15's first layout left one net, rerouted in the last round, at 0.554 ns.
ECO_ROUNDS = 7
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_BUFFER = sky130_fd_sc_hd__buf_8
ECO_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_16
