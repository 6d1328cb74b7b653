foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(ODB_FILE)
