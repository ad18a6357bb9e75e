# Extraction for timing

# Extract the routed wires and give them to timing at each corner. Timing reads extracted
# parasitics only from a SPEF: without it, run r18's first ECO timed the routed database
# with no wire load (setup +191 ps, hold -77 ps).
proc read_extracted {spef corners} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
