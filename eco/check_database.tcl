# the rebuilt top against a release's figures and the committed spare table
# (ECO_RELEASE, release 1.3 unless given)
read_db $::env(ODB_FILE)
source [file dirname [info script]]/release_check.tcl
set release [expr {[info exists ::env(ECO_RELEASE)] ? $::env(ECO_RELEASE) : "1.3"}]
check_release [ord::get_db_block] [file dirname [info script]]/../doc/spare_table.inc $release
