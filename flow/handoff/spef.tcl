# Hand-off parasitics of one corner

set_thread_count $::env(THREADS)
set design $::env(HANDOFF_DESIGN)
set corner $::env(FLOW_CORNER)
set out $::env(HANDOFF_DIR)/${design}_$corner.spef
read_db $::env(HANDOFF_DB)

# extract with the platform's rules
# The rules hold a single model, which every corner takes, so the three files of a level carry the same values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out
puts "handoff: $out"
