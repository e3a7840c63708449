# Stage without changes

# Write the input database again as this stage's checkpoint
read_db $::env(STAGE_INPUT)
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
puts "checkpoint: $::env(STAGE_OUTPUT).odb $::env(STAGE_OUTPUT).def"
