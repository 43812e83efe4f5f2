# Stage DEF

read_db $::env(CVA_ODB)
write_def $::env(CVA_DEF)
