# ECO STAGE
# The routed database's last slew misses are fixed on that database. The
# sign-off extraction gave long nets up to 15% more slew than the flow's own,
# so the stage aims at 0.40 ns against the constraints' 0.5 ns.
ECO_SLEW_LIMIT = 0.40
# A clock net is split only above 0.43 ns, since every cell added to the tree
# moves its sinks' arrival. Two clock buffers on the trunk took the insertion
# to 4.60 ns against 4.5, and one left 0.427 ns, 0.523 ns at the sign-off
# extraction; a pair of clock inverters splits the wire in three.
ECO_CLOCK_SLEW_LIMIT = 0.43
# A buffer that splits a net may itself need a larger size in the next round,
# and the reroute of a round can lengthen a neighbour's wire, so the stage
# allows seven rounds. With three, run 10 ended at 0.498 ns; with five, run
# 15's first layout left one net, rerouted in the last round, at 0.554 ns.
ECO_ROUNDS = 7
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_BUFFER = sky130_fd_sc_hd__buf_8
ECO_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_16
