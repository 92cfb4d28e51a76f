# Timing modes after the clock tree

# Time the functional and the shift mode together, each at the slow and the
# fast corner, so that every repair from here on sees the four scenes. The
# shift mode leaves scan_en free and clocks every tree from clk, which times
# the scan paths and the capture paths between trees; only there do hold
# misses between the digitizer, serial and core trees show. The stage's
# saved constraints are those of the functional mode.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  set libraries $::env([string toupper $corner]_LIB_FILES)
  define_scene shift_$corner -mode shift -liberty $libraries
}
set_mode func
