# database to DEF, for tools that can't read the database
read_db $::env(DEF_DATABASE)
write_def $::env(DEF_OUTPUT)
