# =============================================================================
# write_def.tcl  DEF of a layout database, for the cell-list audit
# =============================================================================

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
