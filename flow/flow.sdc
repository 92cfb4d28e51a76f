# Layout constraints

# The flow copies its SDC into its own folders, where the functional
# constraints could not find the board file beside them, so read them from
# the project.
source [file join $::env(PROJECT_ROOT) constraints blesbok_tcs_func.sdc]
