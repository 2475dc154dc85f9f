read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Search memory turned pins up, away from the band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist" && [string match *search* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

# clk_core moved on Metal2 to the west end of the north edge, where the first north macro obstructs it
set clock [$block findBTerm clk_core]
foreach pin [$clock getBPins] { odb::dbBPin_destroy $pin }
set pin [odb::dbBPin_create $clock]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin [$tech findLayer Metal2] 200000 [expr {$top - 1000}] 200200 $top
$pin setPlacementStatus PLACED

# A VDD strap on the chip grid's layer
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] 100000 100000 2000000 105000 STRIPE

write_db $::env(BAD_OUTPUT)
