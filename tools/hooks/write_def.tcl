# DEF copy of a stage database for tools that cannot read it
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
