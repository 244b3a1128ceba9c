# ============================================================================
# extract.tcl : parasitics of the routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
load_stage routed

# Extraction drops the router's patches, so this session writes nothing but
# the parasitics, and the ECO reads them into a database of its own.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
