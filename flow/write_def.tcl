# a database written as DEF, for the sign-off command and the pictures
read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
