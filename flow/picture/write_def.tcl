source flow/settings.tcl
read_db $::env(DATABASE)
write_def $::env(DEF)
