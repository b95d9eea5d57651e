# run by laypnr: the sign-off reads DEF, not the database
read_db $env(DGM_IN)
write_def $env(DGM_OUT)
