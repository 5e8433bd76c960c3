# DEF of a database, for the layout pictures
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
