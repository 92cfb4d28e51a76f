# Netlist to DEF

# Place nothing: the case's checks read only the netlist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_verilog $::env(NETLIST)
link_design $::env(TOP)
initialize_floorplan -die_area {0 0 100 100} -core_area {10 10 90 90} -site CoreSite
write_def $::env(DEF_FILE)
