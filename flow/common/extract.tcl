# EXTRACTED TIMING
# Extracts the routed wires and hands them to the timer through a SPEF file,
# read back for every corner. The kit has one set of extraction rules, so
# every corner gets the same values. Extraction stops on a layout with
# shorts; the error then goes to the caller.
proc time_extracted {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
