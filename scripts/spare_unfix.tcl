read_db $::env(SPARE_ODB)

set inst [[ord::get_db_block] findInst $::env(SPARE_NAME)]
if {$inst eq "NULL"} {
  error "spare_unfix: no instance $::env(SPARE_NAME)"
}
$inst setPlacementStatus PLACED
write_db $::env(SPARE_BAD_ODB)
