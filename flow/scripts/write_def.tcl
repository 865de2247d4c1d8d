# A stage's database as DEF, since OpenROAD can't read the router's .odb
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
