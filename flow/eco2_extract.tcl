# ============================================================================
# eco2_extract.tcl : start layout extracted in the recovery's session
# ============================================================================

source [file join [file dirname [info script]] eco2_load.tcl]

# Revision B's own stages read no Liberty for its RVT spare gates and tie
# cells, and the extractor then gives their pins capacitance as if they
# were wire. The start is extracted again with the recovery's views, so
# that the wire check compares two extractions made alike.
load_layout $::env(ECO2_START_DB) $::env(ECO2_START_SPEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/start.spef
