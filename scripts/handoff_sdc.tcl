define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ODB_FILE)
foreach corner {ss tt ff} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# The port budgets count from the mean clock arrival of the built tree. With the three corners
# loaded at once, the reference register is the one nearest the mean at all of them, so the file
# serves every corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(OUT_FILE)
