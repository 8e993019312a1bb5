# DEF of a saved stage, for tools that read no database of the router
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
