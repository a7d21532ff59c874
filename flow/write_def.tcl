# A stage's database as DEF, for timing checks and pictures in other sessions
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
