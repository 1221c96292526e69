# A stage's database as DEF, for the open tools and sign-off
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
