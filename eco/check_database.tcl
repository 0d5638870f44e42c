read_db $::env(ODB_FILE)
source [file dirname [info script]]/release_check.tcl
check_release [ord::get_db_block] [file dirname [info script]]/../doc/spare_table.inc
