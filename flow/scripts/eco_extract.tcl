# Extract a routed database in a session of its own and write its SPEF
# Environment: ECO_EXTRACT_DB, ECO_EXTRACT_SPEF, RCX_RULES. The database is read and not written, since
# extract_parasitics orders every wire again and drops the router's minimum-area patches.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
