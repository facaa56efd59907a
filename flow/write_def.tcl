# ============================================================================
# write_def.tcl : a DEF copy of a database, for tools that read DEF only
# ============================================================================

read_db $::env(DEF_SOURCE)
write_def $::env(DEF_TARGET)
