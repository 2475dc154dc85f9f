read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Search memory turned pins up, away from the band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist" && [string match *search* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# A VDD strap on the chip grid's layer
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set layer [[ord::get_db_tech] findLayer TopMetal2]
odb::dbSBox_create $swire $layer 100000 100000 2000000 105000 STRIPE

write_db $::env(BAD_OUTPUT)
