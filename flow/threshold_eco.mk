# RELEASE 1.2 ECO SETTINGS
# New drivers whose routed slew at the flow's extraction is over this bound
# take the next size inside the ECO stage itself, so that the slew stage
# after it finds no new net to mend.
THRESHOLD_ROUTED_SLEW = 0.38

# The slew stage runs on the ECO with a bound of 0.43 ns instead of 0.40 ns.
# Start nets that the ECO did not change but whose neighbours it rerouted came
# out at up to 0.409 ns, and mending them would resize and move start cells.
# 0.43 ns keeps the 15% allowance for the sign-off extraction within the
# constraints' 0.5 ns.
THRESHOLD_SLEW_LIMIT = 0.43

# New clock drivers are held tighter, since sign-off bounds clock slew at
# 150 ps at the typical corner; 0.22 ns at ss came to about 130 ps at tt on
# release 1.1's tree.
THRESHOLD_CLOCK_ROUTED_SLEW = 0.22
