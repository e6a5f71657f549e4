# Writes the DEF of a database: ODB and DEF from the environment
read_db $::env(ODB)
write_def $::env(DEF)
