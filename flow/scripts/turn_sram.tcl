# A bad copy of a slice for the floorplan check's self-test: one north SRAM turned over
read_db $::env(IN_DB)
set block [ord::get_db_block]
set turned ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [$inst getOrient] eq "R0"} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  error "no SRAM in R0 to turn"
}
set box [$turned getBBox]
$turned setPlacementStatus PLACED
$turned setOrient MX
$turned setLocation [$box xMin] [$box yMin]
$turned setPlacementStatus FIRM
puts "[$turned getName] turned to MX"
write_db $::env(OUT_DB)
