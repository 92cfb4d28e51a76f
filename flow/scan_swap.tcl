# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Pair each plain flop with its scan twin
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Find the scan enable at the core side of its pad
set enable_pad [$block findInst pad_scan_en]
if { $enable_pad == "NULL" } {
  utl::error FLW 720 "The netlist has no pad_scan_en."
}
set scan_enable [[$enable_pad findITerm p2c] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 721 "pad_scan_en drives no net."
}

# Collect the flops first, since the loop below changes the instance list.
# A flop or latch of any other master stops the swap rather than staying off
# the chains. Clock gates stay as they are, with the test enable on their own
# pin.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [dict exists $scan_twin [$master getName]] } {
    lappend flops $inst
  } elseif { [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]] } {
    utl::error FLW 722 "[string map {\\ {}} [$inst getName]] is a [$master getName], which has no scan twin."
  }
}
if { $flops == {} } {
  utl::error FLW 723 "The netlist has no flops to swap."
}

# Swap each flop by hand: the masters differ in pins, so swapMaster refuses.
# Until the chains are stitched, each flop shifts its own output.
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan_swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { $net == "NULL" || [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
      continue
    }
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  set q [$scan_flop findITerm Q]
  if { [$q getNet] == "NULL" } {
    $q connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_flop findITerm SCD] connect [$q getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
}
puts "Scan swap: [llength $flops] flops replaced"
