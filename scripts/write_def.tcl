# Write a checkpoint as DEF
read_db $::env(CHECKPOINT)
write_def $::env(DEF)
