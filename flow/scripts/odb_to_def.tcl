# Database to DEF
read_db $::env(IMAGE_ODB)
write_def $::env(IMAGE_DEF)
