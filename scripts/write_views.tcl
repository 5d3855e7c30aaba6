read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(VERILOG_FILE)
