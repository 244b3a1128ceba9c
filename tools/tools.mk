# ============================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH_THREADS := 4
PNR_THREADS   := 8
EQUIV_THREADS := 4

# Share of the clock period that synthesis aims at: 1, the whole period,
# builds the signed-off netlist of release 1.0; run margin-01 laid out 0.96
# and 0.92 as trials.
SYNTH_AIM ?= 1

# Synthesis: OUT_DIR SDC RTL...
SYNTH = SIGNOFF_ROLE=slow SYNTH_AIM=$(SYNTH_AIM) gatesyn tools/synth.tcl $(SYNTH_THREADS)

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

# Gate-level workload run for the power target. The driver adds the files
# and plusargs, and for one window TARGETS_SIM_WINDOW with the activity file
# and the window's bounds in ps. Registers start from seeded random values,
# as at power-up, so that no net spends a window at X, which the power
# analysis cannot price.
TARGETS_SIM_THREADS := 2
TARGETS_SIM         = poppy sim -nospecify -initreg random:1 --threads $(TARGETS_SIM_THREADS) \
                      --build-threads $(TARGETS_SIM_THREADS) --top tdmr_tb
TARGETS_SIM_WINDOW  = --activity {saif} --activity-scope tdmr_tb.dut --activity-from {from_ps} -timeout {to_ps}

# Clock tree: the builder trades skew for slack unless it is bounded, and
# the port registers must stay near the mean arrival.
export FLOW_CTS_OPTIONS := -max_skew 30

# Scan shift and reset checks in four states. The scripts fill in {files},
# a list of sources, and {top}, then add their plusargs. Netlists run from X
# on the kit's cell models with the specify blocks off.
CHECK_SIM_THREADS := 4
CHECK_SIM         = poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --seed 1 -f {files} --top {top}
CHECK_SIM_GATES   = $(CHECK_SIM) -nospecify

# Reset sweep: the bench built once into the folder $(1) by the simulator,
# which takes Verilator's options, and the binary that each seed runs.
SWEEP_BUILD_THREADS := 4
SWEEP_BUILD         = poppy verilate --binary --timing -Wno-fatal -j $(SWEEP_BUILD_THREADS) \
                      --top-module tdmr_tb -Mdir $(1)
SWEEP_BINARY        = $(1)/Vtdmr_tb

# Revision B1's new runs on the function of every level, in four states,
# each function built once into the cache folder that the script gives.
LEVEL_SIM_THREADS := 4
LEVEL_SIM         = poppy sim --threads 1 --build-threads $(LEVEL_SIM_THREADS) --cache {cache} -f {files} --top {top}
