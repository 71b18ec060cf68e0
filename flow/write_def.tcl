# DEF of a saved layout, for sign-off and pictures
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
