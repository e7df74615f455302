# extraction for the route, final and ECO stages, with spef_file set by the caller
# Router violations that short two nets would stop the extraction, so -allow_connection_faults
# keeps their parasitics and reports the faults instead.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
