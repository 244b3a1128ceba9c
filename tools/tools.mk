# ============================================================================
# tools.mk : command lines of synthesis, layout and equivalence
# ============================================================================

SYNTH_THREADS := 4
PNR_THREADS   := 8
EQUIV_THREADS := 4

# Synthesis: OUT_DIR SDC RTL...
SYNTH = SIGNOFF_ROLE=slow gatesyn tools/synth.tcl $(SYNTH_THREADS)

# Cell count and estimated slack from a synthesis log
SYNTH_SUMMARY = grep -h 'FLOW-040' $(1)

# Layout stage: one script of flow/
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Reference of the RTL for equivalence, $(1) the file written; with scan
# chains stitched, the scan outputs are left out of both sides.
SYNTH_REF = gatesyn ref --top tdmr $(addprefix --lib ,$(LIBERTY)) --findings $(1).findings -o $(1)
SCAN_PORTS = --remove-port scan_out

# Equivalence in $(1), a real folder with the inputs in $(1)/in: the job
# names the netlist $(2) and the hint folders $(3).
space := $(subst ,, )
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))
EQUIV_JOB = sed -e "s|@LIBERTY@|$(call quoted,$(LIBERTY))|" -e "s|@NETLIST@|$(2)|" \
                -e "s|@HINTS@|$(call quoted,$(3))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                tools/equiv.yaml > $(1)/job.yaml
EQUIV = cd $(1) && eqcheck --config job.yaml
