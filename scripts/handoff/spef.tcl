# Parasitics of one level at one corner

# Open the final database
set checkpoint $::env(CHECKPOINT)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
puts "Reading $checkpoint"
read_db $checkpoint

# Extract with the corner's rules
puts "Extracting at $corner with $::env(RCX_RULES)"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "SPEF written: $::env(SPEF) ($corner)"
