# release 1.1's top with one spare moved by a site, for the release check
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set inst [$block findInst spare_1_nand2_0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
write_db $::env(OUTPUT_FILE)
