# DEF of a database, for flow/wire_diff.py
read_db $::env(ODB)
write_def $::env(DEF)
