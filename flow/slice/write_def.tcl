# DEF of a saved stage, for the open tools
read_db $::env(DEF_SOURCE_DB)
write_def $::env(DEF_TARGET)
