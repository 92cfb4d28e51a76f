# Layout constraints

# The flow copies its SDC into its own folders, where the functional
# constraints could not find the board file beside them, so read them from
# the project.
source [file join $::env(PROJECT_ROOT) constraints blesbok_tcs_func.sdc]

# Give long nets a driver. The kit allows 2.5 ns of slew, and a gate that
# drives 1.5 ns into a long net moves by a tenth of a nanosecond with a few
# percent of its wire's capacitance, so the layout holds every net to 1 ns.
# Sign-off keeps the kit's limit.
set_max_transition 1.0 [current_design]
