# Netlist of a saved stage

read_db $::env(DB_FILE)

# Leave out cells without logic: bond pads, pad ring corners and fillers, core fill
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if { [regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler|sg13g2_fill_|sg13g2_decap_)} [$cell getName]] } {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
