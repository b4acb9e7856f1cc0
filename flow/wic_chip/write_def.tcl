# A stage's database as DEF

read_db $::env(CHIP_ODB)
write_def $::env(CHIP_DEF)
