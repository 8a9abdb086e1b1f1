# Database and DEF of a stage
# env: STAGE_NAME

write_db $results/$::env(STAGE_NAME).odb
write_def $results/$::env(STAGE_NAME).def
