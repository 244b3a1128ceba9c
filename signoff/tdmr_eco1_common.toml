# ============================================================================
# tdmr_eco1_common.toml : what release 1.2's ECO adds at both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_datapath.u_saturation.saturated"]
reason = "each equalizer saturation flag is a single bit that holds its value from edge to edge, read by the fabric side through its own two clk_fab flip-flops (specification, section 7.6)"
