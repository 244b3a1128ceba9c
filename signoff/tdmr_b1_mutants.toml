# ============================================================================
# tdmr_b1_mutants.toml : mutants of the RTL that revision B1 changes
# ============================================================================

# Run by CI with --only mutants. Every module but the one that the B1 patch
# rewrites, the datapath around it and the top (which no keep entry may
# name) is simulated as written, so that the draw of mutants falls on the
# settling window. The level's own run draws over all modules.
include  = ["signoff/tdmr.limits.toml", "signoff/tdmr_sources.toml", "signoff/tdmr_common.toml", "signoff/tdmr_eco1_common.toml"]
design   = "design_b1.json"
patience = 3

[files]
synth = "build/b/b1/synth/tdmr.v"
def   = "build/b/b1/final/tdmr.def"
gds   = "build/b/b1/final/tdmr.gds"

[[mode]]
name = "func"
sdc  = ["constraints/eco1/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eco1/shift.sdc"]

[power]
workload = "test=workload,seed=1,old_zone_last=1999,cases=cases"

# ----------------------------------------------------------------------------
# Modules without mutants
# ----------------------------------------------------------------------------

[[mutants.keep]]
module = "ch_acs"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_best_state"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_branch_metric"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_coefficients"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_deskew"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_equalizer"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_exchange"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_expected"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_input"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_sample_delay"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_timing_loop"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_traceback"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "ch_zone_apply"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "delay_ram"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "fab_zone"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "surv_ram"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

[[mutants.keep]]
module = "zone_ram"
reason = "unchanged by the B1 patch; its mutants are drawn in the level's own run"

# The AHB slave's draw is a run of its own (signoff/tdmr_b1_ahb_mutants.toml),
# so that this one stays on the settling window.
[[mutants.keep]]
module = "fab_ahb"
reason = "drawn in a run of its own, signoff/tdmr_b1_ahb_mutants.toml, so that this draw falls on the settling window"
