# Write a stage's database as DEF, which sign-off and the pictures read
read_db $::env(DATABASE)
write_def $::env(DEF)
