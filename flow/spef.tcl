# Parasitics of the routed database

source flow/load.tcl
suppress_message STA 1212

# Extract in a session of its own and never write the database back, because extraction
# rewrites the wires in memory: on run r18's routed database it dropped 270,000 of the
# router's 270,663 patches, and the ECO's router then met millions of markers.
load_stage [stage_path SPEF_IN 5_route.odb] slow
progress "extraction"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [stage_path SPEF_OUT 5_route.spef]
write_spef $spef
progress "wrote $spef"
