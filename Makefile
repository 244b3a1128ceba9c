# ============================================================================
# Makefile : synthesis and layout stages of tdmr
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# GRADE is empty for the 850 MHz block and 1ghz for the 1.0 GHz grade. Each
# grade has its own mode constraints, sign-off configuration and build
# folder; both share the RTL, the layout scripts and the outline.
# REVISION=b selects revision B of the 850 MHz block: the function of
# release 1.2 from the patched sources, laid out anew with spare cells and
# the release 1.3 recovery in its flow, in build/b/.
GRADE    ?=
REVISION ?=
SPARES   ?= no
ifneq ($(REVISION),)
ifneq ($(REVISION)$(GRADE),b)
$(error REVISION is empty or b, and b has no GRADE)
endif
BUILD          := build/b
NAME           := tdmr_b
CONSTRAINT_DIR := constraints/eco1
SPARES         := yes
else ifeq ($(GRADE),)
BUILD          := build
NAME           := tdmr
CONSTRAINT_DIR := constraints
else ifeq ($(GRADE),1ghz)
BUILD          := build/1ghz
NAME           := tdmr_1ghz
CONSTRAINT_DIR := constraints/1ghz
# Every path built for 96% of the period gained 11 ps at sign-off (run
# grade-03).
SYNTH_AIM      ?= 0.96
else
$(error GRADE is empty or 1ghz, not $(GRADE))
endif
export FLOW_GRADE = $(GRADE)
export FLOW_SPARES = $(SPARES)
export FLOW_REVISION = $(REVISION)

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD         ?= openroad

FLOW        := $(BUILD)/flow
STAMPS      := $(FLOW)/stamps

# The equivalence checker refuses paths through the build link.
FLOW_REAL    = $(realpath build)$(if $(GRADE),/$(GRADE))/flow

ifeq ($(REVISION),b)
RTL          = $(sort $(wildcard build/eco1/src/rtl/*.sv))
RTL_SOURCE  := build/eco1/src/applied
CONSTRAINTS := constraints/tdmr.tcl constraints/eco1.tcl $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc
else
RTL         := $(sort $(wildcard rtl/*.sv))
RTL_SOURCE  :=
CONSTRAINTS := constraints/tdmr.tcl $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc
endif
LIBERTY     := $(shell echo 'source flow/settings.tcl; puts [join $$liberty_files]' | FLOW_HOME=$(FLOW_HOME) FLOW_GRADE=$(GRADE) tclsh)
LAYOUT      := flow/setup.tcl flow/settings.tcl tools/tools.mk $(CONSTRAINTS)

export FLOW_BUILD = $(abspath $(FLOW))
export FLOW_SDC   = $(abspath $(CONSTRAINT_DIR)/func.sdc)
export FLOW_FINAL = $(abspath $(BUILD)/final)
export FLOW_HANDOFF = $(abspath $(BUILD)/handoff)

.DEFAULT_GOAL := place

.PHONY: synth floorplan grid scan global spares place ci-flow check-floorplan equiv equiv-flow picture clean-flow FORCE
.PHONY: cts route eco final gds views handoff layout-picture power-sources layout
.PHONY: model cases bench early ci

# ============================================================================
# Stamps
# ============================================================================

# $(call hash,NAME,FILES) renews the stamp only when the content of the
# files changes, so that a stage runs again for a new input and not for a
# new date. Each call writes its own temporary file, so that make runs side
# by side in one tree do not collide.
define hash
	@mkdir -p $(STAMPS)
	@new=$(STAMPS)/$(1).new.$$$$; sha256sum $(2) > $$new; \
	  cmp -s $$new $(STAMPS)/$(1).sha && rm -f $$new || mv $$new $(STAMPS)/$(1).sha
endef

# $(call layout,STAGE) runs one stage script into its log.
define layout
	$(PNR) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || (tail -n 20 $(FLOW)/$(1).log; exit 1)
	@grep -h '^TIMING\|^FLOORPLAN' $(FLOW)/$(1).log || true
endef

build:
	mkdir -p build

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

synth: $(FLOW)/synth/tdmr.v

# The aim of synthesis is a make variable, so its value goes into a file of
# its own that the stamp hashes with the sources.
$(STAMPS)/synth.sha: $(RTL_SOURCE) FORCE | build
	@mkdir -p $(STAMPS); echo "SYNTH_AIM $(SYNTH_AIM)" > $(STAMPS)/synth.options.new.$$$$; \
	  cmp -s $(STAMPS)/synth.options.new.$$$$ $(STAMPS)/synth.options && rm -f $(STAMPS)/synth.options.new.$$$$ \
	  || mv $(STAMPS)/synth.options.new.$$$$ $(STAMPS)/synth.options
	$(call hash,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/settings.tcl $(STAMPS)/synth.options)

$(FLOW)/synth/tdmr.v: $(STAMPS)/synth.sha
	@mkdir -p $(FLOW)/synth
	$(SYNTH) $(FLOW)/synth $(CONSTRAINT_DIR)/func.sdc $(RTL) > $(FLOW)/synth.log 2>&1 || (tail -n 20 $(FLOW)/synth.log; exit 1)
	@$(call SYNTH_SUMMARY,$(FLOW)/synth.log)

# ============================================================================
# Layout
# ============================================================================

floorplan: $(FLOW)/floorplan.odb

$(STAMPS)/floorplan.sha: $(FLOW)/synth/tdmr.v FORCE
	$(call hash,floorplan,$(FLOW)/synth/tdmr.v flow/floorplan.tcl flow/pins.tcl flow/pin_positions.tcl $(LAYOUT))

$(FLOW)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout,floorplan)

grid: $(FLOW)/grid.odb

$(STAMPS)/grid.sha: $(FLOW)/floorplan.odb FORCE
	$(call hash,grid,$(FLOW)/floorplan.odb flow/grid.tcl $(LAYOUT))

$(FLOW)/grid.odb: $(STAMPS)/grid.sha
	$(call layout,grid)

scan: $(FLOW)/scan.odb

$(STAMPS)/scan.sha: $(FLOW)/grid.odb FORCE
	$(call hash,scan,$(FLOW)/grid.odb flow/scan.tcl flow/chains.tcl flow/pins.tcl flow/pin_positions.tcl $(LAYOUT))

$(FLOW)/scan.odb: $(STAMPS)/scan.sha
	$(call layout,scan)

global: $(FLOW)/global.odb

$(STAMPS)/global.sha: $(FLOW)/scan.odb FORCE
	$(call hash,global,$(FLOW)/scan.odb flow/global.tcl $(LAYOUT))

$(FLOW)/global.odb: $(STAMPS)/global.sha
	$(call layout,global)

# Spare cells, where the level has them, join after global placement.
spares: $(FLOW)/spares.odb

$(STAMPS)/spares.sha: $(FLOW)/global.odb FORCE
	$(call hash,spares,$(FLOW)/global.odb flow/spares.tcl flow/spares.plan $(LAYOUT))

$(FLOW)/spares.odb: $(STAMPS)/spares.sha
	$(call layout,spares)
	@grep -h '^SPARES created' $(FLOW)/spares.log

PLACE_START := $(FLOW)/$(if $(filter yes,$(SPARES)),spares,global).odb

place: $(FLOW)/placed.odb

$(STAMPS)/place.sha: $(PLACE_START) FORCE
	$(call hash,place,$(PLACE_START) flow/place.tcl flow/chains.tcl $(LAYOUT))

$(FLOW)/placed.odb: $(STAMPS)/place.sha
	$(call layout,place)

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

FINAL   := $(BUILD)/final
HANDOFF := $(BUILD)/handoff
LATE    := flow/corners.tcl $(LAYOUT)

cts: $(FLOW)/cts.odb

$(STAMPS)/cts.sha: $(FLOW)/placed.odb FORCE
	$(call hash,cts,$(FLOW)/placed.odb flow/cts.tcl $(LATE))

$(FLOW)/cts.odb: $(STAMPS)/cts.sha
	$(call layout,cts)

route: $(FLOW)/routed.odb

$(STAMPS)/route.sha: $(FLOW)/cts.odb FORCE
	$(call hash,route,$(FLOW)/cts.odb flow/route.tcl $(LATE))

$(FLOW)/routed.odb: $(STAMPS)/route.sha
	$(call layout,route)

eco: $(FLOW)/eco.odb

$(STAMPS)/eco.sha: $(FLOW)/routed.odb FORCE
	$(call hash,eco,$(FLOW)/routed.odb flow/extract.tcl flow/eco.tcl flow/chains.tcl $(LATE))

$(FLOW)/eco.odb: $(STAMPS)/eco.sha
	$(call layout,extract)
	$(call layout,eco)

final: $(FINAL)/tdmr.def

$(STAMPS)/final.sha: $(FLOW)/eco.odb FORCE
	$(call hash,final,$(FLOW)/eco.odb flow/finish.tcl $(LATE))

$(FINAL)/tdmr.def: $(STAMPS)/final.sha
	@mkdir -p $(FINAL)
	$(call layout,finish)

gds: $(FINAL)/tdmr.gds

$(STAMPS)/gds.sha: $(FINAL)/tdmr.def FORCE
	$(call hash,gds,$(FINAL)/tdmr.def flow/gds.py)

$(FINAL)/tdmr.gds: $(STAMPS)/gds.sha
	klayout -zz -rd def_file=$(FINAL)/tdmr.def -rd gds_file=$@ -rd flow_home=$(FLOW_HOME) -r flow/gds.py \
	  > $(FLOW)/gds.log 2>&1 || (tail -n 20 $(FLOW)/gds.log; exit 1)
	@grep -h '^GDS' $(FLOW)/gds.log || true

# Each corner's timing view is written in a session of its own, from
# constraints without the ports' driving cell, which the SoC supplies.
views: handoff

handoff: $(HANDOFF)/tdmr_ff.lib $(HANDOFF)/tdmr.gds

# The models carry no check on the asynchronous reset pins, which the chip
# times as false paths (integration notes, section 7).
export FLOW_MODEL_SDC = $(abspath $(HANDOFF)/$(CONSTRAINT_DIR)/func.sdc)

$(STAMPS)/views.sha: $(FINAL)/tdmr.def FORCE
	$(call hash,views,$(FINAL)/tdmr.def flow/views.tcl scripts/liberty_resets.py $(LATE))

$(HANDOFF)/tdmr_ss.lib: $(STAMPS)/views.sha
	@mkdir -p $(HANDOFF)/$(CONSTRAINT_DIR)
	sed '/set_driving_cell/d' constraints/tdmr.tcl > $(HANDOFF)/constraints/tdmr.tcl
	cp $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc $(HANDOFF)/$(CONSTRAINT_DIR)/
	FLOW_VIEW_CORNER=slow $(PNR) flow/views.tcl > $(FLOW)/views_slow.log 2>&1 \
	  || (tail -n 20 $(FLOW)/views_slow.log; exit 1)
	python3 scripts/liberty_resets.py $@

$(HANDOFF)/tdmr_ff.lib: $(HANDOFF)/tdmr_ss.lib
	FLOW_VIEW_CORNER=fast $(PNR) flow/views.tcl > $(FLOW)/views_fast.log 2>&1 \
	  || (tail -n 20 $(FLOW)/views_fast.log; exit 1)
	python3 scripts/liberty_resets.py $@
	rm -rf $(HANDOFF)/constraints

$(HANDOFF)/tdmr.gds: $(FINAL)/tdmr.gds
	@mkdir -p $(HANDOFF)
	cp $(FINAL)/tdmr.gds $(FINAL)/tdmr.v $(HANDOFF)/

# Pictures of the 1.0 GHz grade carry its name
PICTURE := $(if $(GRADE),-$(GRADE))

layout-picture: runs/layout$(PICTURE).png

# The README's picture is a reduced copy of the full one
runs/layout$(PICTURE).png: $(FINAL)/layout.png
	convert $< -resize 640x -colors 96 -define png:exclude-chunks=date,time $@

$(FINAL)/layout.png: $(FINAL)/tdmr.def flow/picture.tcl
	DEF=$(FINAL)/tdmr.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 1 -exit flow/picture.tcl > $(FLOW)/layout_picture.log 2>&1 \
	  || (tail -n 5 $(FLOW)/layout_picture.log; exit 1)

# Feed points of the IR check, where the chip's M8 straps cross the M7 ones
power-sources: signoff/$(NAME)_sources.toml

signoff/$(NAME)_sources.toml: $(FINAL)/tdmr.def scripts/power_sources.py
	python3 scripts/power_sources.py $(FINAL)/tdmr.def $@

# Cells coloured by unit, from their names or from the units that their
# loads reach, and the routed length and slack of the AFE paths with the
# sign-off run's slow parasitics
.PHONY: units-picture units-paths
units-picture: runs/units$(PICTURE).png

runs/units$(PICTURE).png: $(FINAL)/tdmr.def scripts/units_dump.tcl scripts/units_image.py
	UNITS_DB=$(FINAL)/tdmr.odb UNITS_DUMP=$(FLOW)/units.txt $(PNR) scripts/units_dump.tcl > $(FLOW)/units.log 2>&1 \
	  || (tail -n 20 $(FLOW)/units.log; exit 1)
	python3 scripts/units_image.py $(FLOW)/units.txt --image $@ --table $(FLOW)/units.tsv

units-paths: $(FINAL)/tdmr.def
	UNITS_DB=$(FINAL)/tdmr.odb UNITS_SPEF=$(SIGNOFF_PARASITICS)/SS.spef $(PNR) scripts/units_paths.tcl \
	  > $(FLOW)/units_paths.log 2>&1 || (tail -n 20 $(FLOW)/units_paths.log; exit 1)
	@grep -h '^PATH' $(FLOW)/units_paths.log

ifeq ($(REVISION),b)
layout: cts route eco final eco2 spares-picture
else
layout: cts route eco final gds handoff layout-picture units-picture power-sources
endif

# ============================================================================
# Checks
# ============================================================================

# Synthesis through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or a loose supply.
ci-flow: $(FLOW)/checks.pass

$(STAMPS)/checks.sha: $(FLOW)/global.odb FORCE
	$(call hash,checks,$(FLOW)/global.odb flow/checks.tcl $(LAYOUT))

$(FLOW)/checks.pass: $(STAMPS)/checks.sha
	@rm -f $@
	FLOW_CHECK_STAGE=global $(PNR) flow/checks.tcl > $(FLOW)/checks.log 2>&1 || (grep '^CHECK\|Error' $(FLOW)/checks.log; exit 1)
	@grep '^CHECK' $(FLOW)/checks.log
	@touch $@

check-floorplan: $(FLOW)/placed.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(FLOW)/floorplan.def $(FLOW)/placed.def > $(FLOW)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^CHECK' $(FLOW)/check_floorplan.log; exit $$status

# ============================================================================
# Equivalence
# ============================================================================

# Synthesized netlist against the RTL
equiv: $(FLOW)/equiv/synth.pass

$(STAMPS)/equiv.sha: $(FLOW)/synth/tdmr.v FORCE
	$(call hash,equiv,$(FLOW)/synth/tdmr.v $(RTL) tools/equiv.yaml tools/tools.mk)

$(FLOW)/equiv/synth.pass: $(STAMPS)/equiv.sha
	@rm -rf $(FLOW_REAL)/equiv/synth $@
	@mkdir -p $(FLOW_REAL)/equiv/synth/in
	$(call SYNTH_REF,$(FLOW_REAL)/equiv/synth/in/ref.v) $(RTL) > $(FLOW_REAL)/equiv/synth/ref.log 2>&1
	cp $(FLOW)/synth/tdmr.v $(FLOW_REAL)/equiv/synth/in/tdmr.v
	cp -r $(FLOW)/synth/stages $(FLOW_REAL)/equiv/synth/in/stages
	$(call EQUIV_JOB,$(FLOW_REAL)/equiv/synth,tdmr.v,in/stages)
	($(call EQUIV,$(FLOW_REAL)/equiv/synth)) > $(FLOW)/equiv/synth.log 2>&1 || (tail -n 5 $(FLOW)/equiv/synth.log; exit 1)
	@grep -h 'Verdict' $(FLOW)/equiv/synth.log
	@touch $@

# Last netlist of the CI flow, scan chains stitched, against the RTL
equiv-flow: $(FLOW)/equiv/global.pass

$(STAMPS)/equiv-flow.sha: $(FLOW)/global.odb FORCE
	$(call hash,equiv-flow,$(FLOW)/global.v $(RTL) tools/equiv.yaml tools/tools.mk scripts/remove_port.py)

$(FLOW)/equiv/global.pass: $(STAMPS)/equiv-flow.sha
	@rm -rf $(FLOW_REAL)/equiv/global $@
	@mkdir -p $(FLOW_REAL)/equiv/global/in
	$(call SYNTH_REF,$(FLOW_REAL)/equiv/global/in/ref.v) $(SCAN_PORTS) $(RTL) > $(FLOW_REAL)/equiv/global/ref.log 2>&1
	python3 scripts/remove_port.py scan_out $(FLOW)/global.v > $(FLOW_REAL)/equiv/global/in/global.v
	cp -r $(FLOW)/synth/stages $(FLOW_REAL)/equiv/global/in/stages
	$(call EQUIV_JOB,$(FLOW_REAL)/equiv/global,global.v,in/stages)
	($(call EQUIV,$(FLOW_REAL)/equiv/global)) > $(FLOW)/equiv/global.log 2>&1 || (tail -n 5 $(FLOW)/equiv/global.log; exit 1)
	@grep -h 'Verdict' $(FLOW)/equiv/global.log
	@touch $@

# ============================================================================
# Verification
# ============================================================================

SIGNOFF_CONFIG := signoff/$(NAME).toml
SIGNOFF_OUT    := $(BUILD)/signoff/$(NAME)
SIGNOFF_CORES  := 4

# Model self-checks, and the committed cases against a fresh generation
model:
	python3 model/test_model.py
	rm -rf build/cases
	python3 tests/gen_cases.py --out build/cases > build/cases.log
	diff -r -x README.rst build/cases tests/cases > /dev/null || (echo "tests/cases differ from a fresh generation"; exit 1)
	@echo "cases equal a fresh generation"

cases:
	python3 tests/gen_cases.py

bench: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_CORES)

# The early run reads the placed layout. Revision B's spare flip-flops have
# their clock pins open until the clock tree stage (specification, section
# 14.5), so its early run reads the layout with the tree.
EARLY_STAGE := $(if $(filter yes,$(SPARES)),cts,placed)

early: $(FLOW)/$(EARLY_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/$(EARLY_STAGE).def --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

# The checks of every landing: the bench, coverage and mutants of the 850
# MHz block, the bench of the 1.0 GHz grade at its period, each grade and
# revision B, with its spare cells, through placement (revision B through
# its clock tree) with its early sign-off run, and for each ECO level and
# revision B1 the patch applied, its bench, and its constraints on its
# synthesized netlist, with mutants of the RTL that revision B1 changes.
# Every step runs whose inputs can be made, any failure fails the target,
# and each step's times go to build/ci-times.txt.
CI_STEPS        := build/ci-steps.txt
CI_TIMES        := build/ci-times.txt
CI_STEP          = sh scripts/ci_step.sh $(CI_STEPS)
CI_SOURCE_CORES := 7
CI_ECO          ?= yes

# Each grade's stamp can renew the shared patched copy, which is then
# removed and made again, so it is made here for both grades before the
# lanes start. The lanes keep to the machine's 15 cores: the sources'
# sign-off run takes 7 and each grade's runs 4, with the flow's short
# stages at their own thread counts in between.
ci: | build
	@rm -f $(CI_STEPS); status=0; eco=yes; \
	$(CI_STEP) reset-lengths python3 scripts/reset_lengths.py --check || status=1; \
	$(CI_STEP) eco1-src $(MAKE) eco1-src GRADE= || { status=1; eco=no; }; \
	$(CI_STEP) eco1-src-1ghz $(MAKE) eco1-src GRADE=1ghz || { status=1; eco=no; }; \
	$(MAKE) -j 3 -k --output-sync=recurse ci-sources ci-850 ci-1ghz CI_ECO=$$eco || status=1; \
	$(CI_STEP) | tee $(CI_TIMES); \
	exit $$status

# CI lanes
.PHONY: ci-sources ci-850 ci-1ghz
ci-sources: | build
	@status=0; \
	$(CI_STEP) bench-850 signoff run signoff/tdmr.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci -j $(CI_SOURCE_CORES) || status=1; \
	if [ "$(CI_ECO)" = yes ]; then \
	  $(CI_STEP) flow-b $(MAKE) ci-flow cts REVISION=b || status=1; \
	  $(CI_STEP) early-b $(MAKE) early REVISION=b || status=1; \
	  $(CI_STEP) b1-src $(MAKE) b1-src REVISION=b || status=1; \
	  $(CI_STEP) bench-b1 signoff run signoff/tdmr_b1.toml --only lock,design,bench \
	    --out build/b/b1/signoff/ci -j $(SIGNOFF_CORES) || status=1; \
	  $(CI_STEP) levels-b1 $(MAKE) levels-b1 || status=1; \
	  $(CI_STEP) mutants-b1 signoff run signoff/tdmr_b1_mutants.toml --only mutants \
	    --out build/b/b1/signoff/mutants -j $(SIGNOFF_CORES) || status=1; \
	  $(CI_STEP) mutants-b1-ahb signoff run signoff/tdmr_b1_ahb_mutants.toml --only mutants \
	    --out build/b/b1/signoff/mutants-ahb -j $(SIGNOFF_CORES) || status=1; \
	  $(CI_STEP) early-b1 $(MAKE) early-b1 REVISION=b || status=1; \
	else echo "revision B did not run: no patched sources"; status=1; fi; \
	exit $$status

ci-850: | build
	@status=0; \
	$(CI_STEP) model $(MAKE) model || status=1; \
	$(CI_STEP) flow-850 $(MAKE) ci-flow equiv-flow place check-floorplan GRADE= || status=1; \
	$(CI_STEP) early-850 $(MAKE) early GRADE= || status=1; \
	if [ "$(CI_ECO)" = yes ]; then \
	  $(CI_STEP) eco1-model $(MAKE) eco1-model GRADE= || status=1; \
	  $(CI_STEP) eco1-850 $(MAKE) ci-eco GRADE= || status=1; \
	  $(CI_STEP) eco2-850 $(MAKE) ci-eco2 GRADE= || status=1; \
	else echo "the ECO steps at 850 MHz did not run: no patched sources"; status=1; fi; \
	exit $$status

ci-1ghz: | build
	@status=0; \
	$(CI_STEP) bench-1ghz signoff run signoff/tdmr_1ghz.toml --only lock,design,bench \
	  --out build/signoff/ci-1ghz -j $(SIGNOFF_CORES) || status=1; \
	$(CI_STEP) flow-1ghz $(MAKE) place GRADE=1ghz || status=1; \
	$(CI_STEP) early-1ghz $(MAKE) early GRADE=1ghz || status=1; \
	if [ "$(CI_ECO)" = yes ]; then \
	  $(CI_STEP) eco1-1ghz $(MAKE) ci-eco GRADE=1ghz || status=1; \
	  $(CI_STEP) eco2-1ghz $(MAKE) ci-eco2 GRADE=1ghz || status=1; \
	else echo "the ECO steps at 1.0 GHz did not run: no patched sources"; status=1; fi; \
	exit $$status

# The ECO level of the grade that GRADE names, and its second level, which
# keeps the first's sources and synthesized netlist
.PHONY: ci-eco ci-eco2 eco1-model
ci-eco: | build
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench --out $(ECO)/signoff/ci -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco1-synth && \
	signoff run signoff/$(ECO_NAME).toml --early $(ECO)/synth/tdmr.v --out $(ECO)/signoff/early -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

ci-eco2: | build
	@status=0; \
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench --out $(ECO2)/signoff/ci -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco1-synth && \
	signoff run signoff/$(ECO2_NAME).toml --early $(ECO)/synth/tdmr.v --out $(ECO2)/signoff/early -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

# The patched model's self-checks, and the patched cases against a fresh
# generation by the patched generator
eco1-model: eco1-src
	cd $(ECO_SRC) && python3 model/test_model.py
	rm -rf build/eco1/cases
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out $(CURDIR)/build/eco1/cases > $(CURDIR)/build/eco1/cases.log
	diff -r -x README.rst build/eco1/cases $(ECO_SRC)/tests/cases > /dev/null \
	  || (echo "the patched cases differ from a fresh generation"; exit 1)
	@echo "patched cases equal a fresh generation"

# ============================================================================
# Scan shift and reset checks
# ============================================================================

# Both take the placed netlist, and the routed one with
# CHECK_NETLIST=build/final/tdmr.v.
CHECK_NETLIST ?= $(FLOW)/placed.v
CHECK_RTL     ?= rtl
CHECK_DESIGN  ?= design.json
CHECK_WORK    ?= $(BUILD)/verif

.PHONY: scan-shift xcheck

scan-shift: | build
	python3 scripts/scan_shift.py --simulator '$(CHECK_SIM_GATES)' --work $(CHECK_WORK)/scan-shift $(CHECK_NETLIST)

# The RTL and the netlist from power-up. Both run, and either failing fails.
xcheck: | build
	@status=0; \
	python3 scripts/xcheck.py --simulator '$(CHECK_SIM)' --work $(CHECK_WORK)/xcheck-rtl --design $(CHECK_DESIGN) $(CHECK_RTL) || status=1; \
	python3 scripts/xcheck.py --simulator '$(CHECK_SIM_GATES)' --work $(CHECK_WORK)/xcheck-netlist $(CHECK_NETLIST) || status=1; \
	exit $$status

# ============================================================================
# Picture
# ============================================================================

picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/placed.odb scripts/layout_image.tcl
	DEF=$(FLOW)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_image.tcl > $(FLOW)/picture.log 2>&1 \
	  || (tail -n 5 $(FLOW)/picture.log; exit 1)

# ============================================================================
# Cleaning
# ============================================================================

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/stamps $(FLOW)/equiv $(FLOW)/reports
	rm -f $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.v $(FLOW)/*.log $(FLOW)/*.pass $(FLOW)/*.png
	rm -rf $(FINAL) $(HANDOFF)

# ============================================================================
# Targets
# ============================================================================

# Targets that sign-off does not measure, on the routed layout in
# build/final once it exists and on the placed one until then. TARGETS_ARGS
# passes options to the driver, such as --stage placed or --only slvt_share.
TARGETS_DIR   ?= $(BUILD)/targets
TARGETS_GRADE ?= $(GRADE)

.PHONY: targets
targets: | build
	@mkdir -p $(TARGETS_DIR)
	OPENROAD="$(OPENROAD)" TARGETS_SIM="$(TARGETS_SIM)" TARGETS_SIM_WINDOW='$(TARGETS_SIM_WINDOW)' \
	  python3 scripts/targets.py --grade '$(TARGETS_GRADE)' --work $(TARGETS_DIR) --report $(TARGETS_DIR)/report.txt $(TARGETS_ARGS)

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff release signoff-grade signoff-eco signoff-b

# The seven levels, each from its sources or its start to GDS and views,
# with the sign-off command and the project's own checks: both grades, the
# ECO level of each on its released layout and the recovery level on the
# ECO layout, and revision B. The work is cut into steps, each a make job
# with a stamp under build/steps: a layout or ECO stage, a level's
# sign-off run with its own checks, and in a release run the level's
# release bars once its sign-off run has written the record. A step starts
# once the steps that it reads are done, STEP_JOBS at a time, each sign-off
# run on SIGNOFF_RUN_CORES cores, so that independent levels run side by
# side. A failed step stops only the steps after it and fails the run; the
# steps' times go to build/steps.txt. The shared patched copy is made
# first, once for each grade's stamp, so that no step copies it again
# while another reads it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, to be committed.
SIGNOFF_FLAGS     ?=
SIGNOFF_RUN_CORES ?= 8
STEP_JOBS         ?= 4
STEP_CORES        ?= 4
STEPS             := build/steps
STEP_TIMES        := build/steps.txt
STEP               = sh scripts/ci_step.sh $(STEP_TIMES)

LEVEL_STEPS   := signoff-tdmr signoff-tdmr_eco1 signoff-tdmr_eco2 \
                 signoff-tdmr_1ghz signoff-tdmr_1ghz_eco1 signoff-tdmr_1ghz_eco2 signoff-tdmr_b signoff-tdmr_b1
RELEASE_STEPS := $(patsubst signoff-%,release-%,$(LEVEL_STEPS))

signoff release: | build
	@rm -rf $(STEPS) $(STEP_TIMES); mkdir -p $(STEPS); status=0; \
	$(STEP) eco1-src $(MAKE) eco1-src GRADE= || status=1; \
	$(STEP) eco1-src-1ghz $(MAKE) eco1-src GRADE=1ghz || status=1; \
	$(MAKE) -j $(STEP_JOBS) -k $(addprefix $(STEPS)/,$(if $(filter release,$@),$(RELEASE_STEPS),$(LEVEL_STEPS))) \
	  SIGNOFF_RUN_CORES=$(STEP_CORES) || status=1; \
	$(STEP) | tee $(STEPS)/times.txt; \
	exit $$status

# $(call step,NAME,COMMAND) runs one step and leaves its stamp.
define step
	$(STEP) $(1) $(2) > $(STEPS)/$(1).log 2>&1 || { tail -n 40 $(STEPS)/$(1).log; exit 1; }
	@grep -h '^== \|SIGNOFF \|PASS:\|FAIL:\|^targets:\|^LEAKAGE\|^SPARES' $(STEPS)/$(1).log || true
	@touch $(STEPS)/$(1)
endef

# Layouts and ECO stages
$(STEPS)/layout-850:
	$(call step,layout-850,$(MAKE) place layout GRADE=)
$(STEPS)/layout-1ghz:
	$(call step,layout-1ghz,$(MAKE) place layout GRADE=1ghz)
$(STEPS)/layout-b:
	$(call step,layout-b,$(MAKE) place layout REVISION=b)
$(STEPS)/layout-b1: $(STEPS)/layout-b
	$(call step,layout-b1,$(MAKE) b1 REVISION=b)
$(STEPS)/eco1-850: $(STEPS)/layout-850
	$(call step,eco1-850,$(MAKE) eco1 GRADE=)
$(STEPS)/eco1-1ghz: $(STEPS)/layout-1ghz
	$(call step,eco1-1ghz,$(MAKE) eco1 GRADE=1ghz)
$(STEPS)/eco2-850: $(STEPS)/eco1-850
	$(call step,eco2-850,$(MAKE) eco2 GRADE=)
$(STEPS)/eco2-1ghz: $(STEPS)/eco1-1ghz
	$(call step,eco2-1ghz,$(MAKE) eco2 GRADE=1ghz)

# Sign-off runs with the own checks. Revision B's views are checked
# against the 850 MHz block's LEF.
$(STEPS)/signoff-tdmr: $(STEPS)/layout-850
	$(call step,signoff-tdmr,$(MAKE) signoff-grade GRADE=)
$(STEPS)/signoff-tdmr_1ghz: $(STEPS)/layout-1ghz $(STEPS)/layout-850
	$(call step,signoff-tdmr_1ghz,$(MAKE) signoff-grade GRADE=1ghz)
$(STEPS)/signoff-tdmr_eco1: $(STEPS)/eco1-850
	$(call step,signoff-tdmr_eco1,$(MAKE) signoff-eco GRADE=)
$(STEPS)/signoff-tdmr_1ghz_eco1: $(STEPS)/eco1-1ghz
	$(call step,signoff-tdmr_1ghz_eco1,$(MAKE) signoff-eco GRADE=1ghz)
$(STEPS)/signoff-tdmr_eco2: $(STEPS)/eco2-850
	$(call step,signoff-tdmr_eco2,$(MAKE) signoff-eco2 GRADE=)
$(STEPS)/signoff-tdmr_1ghz_eco2: $(STEPS)/eco2-1ghz
	$(call step,signoff-tdmr_1ghz_eco2,$(MAKE) signoff-eco2 GRADE=1ghz)
$(STEPS)/signoff-tdmr_b: $(STEPS)/layout-b $(STEPS)/layout-850
	$(call step,signoff-tdmr_b,$(MAKE) signoff-b)
$(STEPS)/signoff-tdmr_b1: $(STEPS)/layout-b1 $(STEPS)/layout-850
	$(call step,signoff-tdmr_b1,$(MAKE) signoff-b1)

# Release bars, each level in a folder of its own
$(STEPS)/release-tdmr: $(STEPS)/signoff-tdmr
	$(call step,release-tdmr,signoff run signoff/tdmr.toml -j $(STEP_CORES) --out build/signoff/release --release)
$(STEPS)/release-tdmr_1ghz: $(STEPS)/signoff-tdmr_1ghz
	$(call step,release-tdmr_1ghz,signoff run signoff/tdmr_1ghz.toml -j $(STEP_CORES) --out build/1ghz/signoff/release --release)
$(STEPS)/release-tdmr_eco1: $(STEPS)/signoff-tdmr_eco1
	$(call step,release-tdmr_eco1,signoff run signoff/tdmr_eco1.toml -j $(STEP_CORES) --out build/eco1/signoff/release --release)
$(STEPS)/release-tdmr_1ghz_eco1: $(STEPS)/signoff-tdmr_1ghz_eco1
	$(call step,release-tdmr_1ghz_eco1,signoff run signoff/tdmr_1ghz_eco1.toml -j $(STEP_CORES) --out build/1ghz/eco1/signoff/release --release)
$(STEPS)/release-tdmr_eco2: $(STEPS)/signoff-tdmr_eco2
	$(call step,release-tdmr_eco2,signoff run signoff/tdmr_eco2.toml -j $(STEP_CORES) --out build/eco2/signoff/release --release)
$(STEPS)/release-tdmr_1ghz_eco2: $(STEPS)/signoff-tdmr_1ghz_eco2
	$(call step,release-tdmr_1ghz_eco2,signoff run signoff/tdmr_1ghz_eco2.toml -j $(STEP_CORES) --out build/1ghz/eco2/signoff/release --release)
$(STEPS)/release-tdmr_b: $(STEPS)/signoff-tdmr_b
	$(call step,release-tdmr_b,signoff run signoff/tdmr_b.toml -j $(STEP_CORES) --out $(B_LEVEL)/signoff/release --release)
$(STEPS)/release-tdmr_b1: $(STEPS)/signoff-tdmr_b1
	$(call step,release-tdmr_b1,signoff run signoff/tdmr_b1.toml -j $(STEP_CORES) --out $(B1_LEVEL)/signoff/release --release)

# One grade, the one that GRADE names
signoff-grade: | build
	$(MAKE) place layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift xcheck CHECK_NETLIST=$(FINAL)/tdmr.v || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# Revision B, with the recovery levels' checks on its netlist, the patched
# RTL and its views, whose LEF must have the pins and outline of the 850
# MHz block's, and its own checks of the spares and the leakage
B_LEVEL := build/b/eco2
B_VIEWS  = FLOW_THRESHOLDS=all VIEWS_WORK=$(B_LEVEL)/views_check \
           VIEWS_ARGS="--handoff $(B_LEVEL)/handoff --final $(B_LEVEL)/final \
           --constraints constraints/eco1 --reference-lef build/handoff/tdmr.lef"

.PHONY: signoff-b check-views-b check-views-damage-b
signoff-b: | build
	$(MAKE) place layout REVISION=b
	@status=0; \
	signoff run signoff/tdmr_b.toml -j $(SIGNOFF_RUN_CORES) --out $(B_LEVEL)/signoff/tdmr_b $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift xcheck CHECK_NETLIST=$(B_LEVEL)/final/tdmr.v CHECK_RTL=build/eco1/src/rtl \
	  CHECK_DESIGN=design_eco1.json CHECK_WORK=$(B_LEVEL)/verif || status=1; \
	$(MAKE) targets TARGETS_GRADE=b TARGETS_DIR=$(B_LEVEL)/targets || status=1; \
	$(MAKE) check-views-b || status=1; \
	$(MAKE) spares-check REVISION=b || status=1; \
	$(MAKE) leakage-b || status=1; \
	exit $$status

check-views-b: | build
	$(MAKE) check-views $(B_VIEWS)

check-views-damage-b: | build
	$(MAKE) check-views-damage $(B_VIEWS)

# Revision B1, wired from revision B's spares, with revision B's checks on
# its netlist, the B1 sources and its views, the spares that it leaves and
# its masks against revision B's GDS
B1_LEVEL := build/b/b1
B1_VIEWS  = FLOW_THRESHOLDS=all VIEWS_WORK=$(B1_LEVEL)/views_check \
            VIEWS_ARGS="--handoff $(B1_LEVEL)/handoff --final $(B1_LEVEL)/final \
            --constraints constraints/eco1 --reference-lef build/handoff/tdmr.lef"

.PHONY: signoff-b1 check-views-b1 check-views-damage-b1
signoff-b1: | build
	$(MAKE) b1 REVISION=b
	@status=0; \
	signoff run signoff/tdmr_b1.toml -j $(SIGNOFF_RUN_CORES) --out $(B1_LEVEL)/signoff/tdmr_b1 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift xcheck CHECK_NETLIST=$(B1_LEVEL)/final/tdmr.v CHECK_RTL=build/b1/src/rtl \
	  CHECK_DESIGN=design_b1.json CHECK_WORK=$(B1_LEVEL)/verif || status=1; \
	$(MAKE) targets TARGETS_GRADE=b1 TARGETS_DIR=$(B1_LEVEL)/targets || status=1; \
	$(MAKE) check-views-b1 || status=1; \
	$(MAKE) spares-check-b1 || status=1; \
	$(MAKE) masks-check || status=1; \
	$(MAKE) levels-b1 || status=1; \
	exit $$status

check-views-b1: | build
	$(MAKE) check-views $(B1_VIEWS)

# The B1 bench's new runs on the function of every level: the revision bit
# reads 0 before revision B1, and the flag cases fail on release 1.2's
# function. LEVELS_ARGS=--swap inverts every expectation, to see it fail.
.PHONY: levels-b1
levels-b1: | build
	$(MAKE) eco1-src b1-src REVISION=b
	python3 scripts/level_runs.py --simulator '$(LEVEL_SIM)' --work $(B1_LEVEL)/levels $(LEVELS_ARGS)

check-views-damage-b1: | build
	$(MAKE) check-views-damage $(B1_VIEWS)

# The ECO level of the grade that GRADE names, with its own checks on the
# ECO's netlist, patched RTL and views. The released level's views are the
# reference of the hand-off LEF's pins and outline.
ECO_LEVEL := $(if $(GRADE),$(GRADE)_eco1,eco1)

signoff-eco: | build
	$(MAKE) eco1
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_RUN_CORES) --out $(ECO)/signoff/$(ECO_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift xcheck CHECK_NETLIST=$(ECO)/final/tdmr.v CHECK_RTL=$(ECO_SRC)/rtl \
	  CHECK_DESIGN=design$(if $(GRADE),_$(GRADE))_eco1.json CHECK_WORK=$(ECO)/verif || status=1; \
	$(MAKE) targets TARGETS_GRADE=$(ECO_LEVEL) TARGETS_DIR=$(ECO)/targets || status=1; \
	$(MAKE) eco1-check-views || status=1; \
	$(MAKE) eco1-picture || status=1; \
	exit $$status

# The view checks on the ECO level's views, and the damage run on copies of
# them
ECO_VIEWS = VIEWS_WORK=$(ECO)/views_check VIEWS_ARGS="--handoff $(ECO)/handoff --final $(ECO)/final \
            --constraints $(ECO_CONSTRAINT_DIR) --reference-lef $(HANDOFF)/tdmr.lef"

# The port arcs of the ECO level's models against the released level's, for
# the integration notes
.PHONY: eco1-arcs
eco1-arcs: | build
	@for corner in ss ff; do echo "corner $$corner"; \
	  python3 scripts/liberty_diff.py $(HANDOFF)/tdmr_$$corner.lib $(ECO)/handoff/tdmr_$$corner.lib \
	    --alone 'ahb_hrdata[4]' 'ahb_hrdata[5]' || exit 1; done

.PHONY: eco1-check-views eco1-check-views-damage
eco1-check-views: | build
	$(MAKE) check-views $(ECO_VIEWS)

eco1-check-views-damage: | build
	$(MAKE) check-views-damage $(ECO_VIEWS)

# ============================================================================
# Hand-off views
# ============================================================================

# The views in build/handoff against the RTL ports, the interface document,
# the routed block and each other. A missing view fails the check instead of
# being rebuilt. The second target damages copies of the views one at a time
# and expects each check to fail on its copy.
.PHONY: check-views check-views-damage
check-views check-views-damage: PNR_THREADS := 4

# The grade's pins and outline must equal the 850 MHz block's.
VIEWS_ARGS ?= --handoff $(HANDOFF) --final $(FINAL) --constraints $(CONSTRAINT_DIR) \
              $(if $(GRADE),--reference-lef build/handoff/tdmr.lef)
VIEWS_WORK ?= $(BUILD)/views_check

check-views: | build
	python3 scripts/check_views.py --timer '$(PNR)' --work $(VIEWS_WORK) $(VIEWS_ARGS)

check-views-damage: | build
	python3 scripts/damage_views.py --timer '$(PNR)' --work $(VIEWS_WORK)/damaged $(VIEWS_ARGS)

# ============================================================================
# Release 1.2: the saturation flags, as an ECO on each released layout
# ============================================================================

# The change stands as a patch on the frozen RTL, model, bench and cases,
# applied to a copy that both grades share. Each grade's ECO level starts
# from its own released routed database, rebuilt by the stages above, and
# keeps its results in a folder of its own.
ECO_PATCH          := eco/eco1.patch
ECO_SRC            := build/eco1/src
ECO                := $(BUILD)/eco1
ECO_NAME           := $(NAME)_eco1
ECO_CONSTRAINT_DIR := $(CONSTRAINT_DIR)/eco1
ECO_CONSTRAINTS    := constraints/tdmr.tcl constraints/eco1.tcl $(ECO_CONSTRAINT_DIR)/func.sdc $(ECO_CONSTRAINT_DIR)/shift.sdc
ECO_FROZEN         := $(RTL) $(sort $(wildcard rtl/macros/*.sv model/*.py tb/*.sv tb/*.rst tests/*.py)) \
                      $(sort $(shell find tests/cases -type f 2>/dev/null))

.PHONY: eco1-src eco1-synth eco1-start

eco1-src: $(ECO_SRC)/applied

$(STAMPS)/eco1-src.sha: FORCE | build
	$(call hash,eco1-src,$(ECO_PATCH) $(ECO_FROZEN))

# build/eco1/src holds rtl/, model/, tb/ and tests/ as patched
$(ECO_SRC)/applied: $(STAMPS)/eco1-src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@touch $@

# The patched RTL, synthesized as the released RTL was
eco1-synth: $(ECO)/synth/tdmr.v

$(STAMPS)/eco1-synth.sha: $(ECO_SRC)/applied FORCE
	@mkdir -p $(STAMPS); echo "SYNTH_AIM $(SYNTH_AIM)" > $(STAMPS)/eco1-synth.options.new.$$$$; \
	  cmp -s $(STAMPS)/eco1-synth.options.new.$$$$ $(STAMPS)/eco1-synth.options && rm -f $(STAMPS)/eco1-synth.options.new.$$$$ \
	  || mv $(STAMPS)/eco1-synth.options.new.$$$$ $(STAMPS)/eco1-synth.options
	$(call hash,eco1-synth,$(ECO_SRC)/rtl/*.sv $(ECO_CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/settings.tcl $(STAMPS)/eco1-synth.options)

$(ECO)/synth/tdmr.v: $(STAMPS)/eco1-synth.sha
	@mkdir -p $(ECO)/synth
	$(SYNTH) $(ECO)/synth $(ECO_CONSTRAINT_DIR)/func.sdc $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) > $(ECO)/synth.log 2>&1 \
	  || (tail -n 20 $(ECO)/synth.log; exit 1)
	@$(call SYNTH_SUMMARY,$(ECO)/synth.log)

# The patch's size in its synthesized netlist, which set the ECO's goals
.PHONY: eco1-size
eco1-size: $(ECO)/synth/tdmr.v $(FLOW)/synth/tdmr.v
	cd scripts && python3 eco_size.py $(CURDIR)/$(ECO)/synth/tdmr.v $(CURDIR)/$(FLOW)/synth/tdmr.v

# The start: the rebuilt released views must equal those of the release
# 1.1 record, byte for byte, before the ECO touches the database.
eco1-start: $(ECO)/start.pass

$(ECO)/start.pass: $(HANDOFF)/tdmr_ff.lib $(HANDOFF)/tdmr.gds scripts/eco_start.py runs/release-1.1.rst
	@rm -f $@
	@mkdir -p $(ECO)
	python3 scripts/eco_start.py --record runs/release-1.1.rst --handoff $(HANDOFF)
	@touch $@

# The ECO stage itself
include flow/eco1.mk

# The ECO layout with the cells that it added, beside the release pictures
.PHONY: eco1-picture
eco1-picture: runs/layout$(PICTURE)-eco1.png

runs/layout$(PICTURE)-eco1.png: $(ECO)/final/tdmr.def $(FLOW)/units.txt scripts/eco_image.py scripts/units_dump.tcl
	UNITS_DB=$(ECO)/final/tdmr.odb UNITS_DUMP=$(ECO)/flow/units.txt $(PNR) scripts/units_dump.tcl > $(ECO)/flow/units.log 2>&1 \
	  || (tail -n 20 $(ECO)/flow/units.log; exit 1)
	cd scripts && python3 eco_image.py $(CURDIR)/$(FLOW)/units.txt $(CURDIR)/$(ECO)/flow/units.txt --image $(CURDIR)/$(ECO)/flow/layout.png
	convert $(ECO)/flow/layout.png -colors 32 -define png:exclude-chunks=date,time $@

# Eight further draws of the DRC check's windows on the ECO layout, as run
# signoff-06 made on the 850 MHz release, each in a folder of its own.
# DRC_DRAW_JOBS draws run side by side at four cores each.
DRC_SEEDS     := 1 2 3 4 5 6 7 8
DRC_DRAW_JOBS ?= 2

# $(call drc_draws,CONFIGURATION,FOLDER) runs the draws of one level.
define drc_draws
	@mkdir -p $(2)
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_DRAW_JOBS) -I SEED sh -c \
	  'signoff run signoff/$(1).toml --only drc -j 4 --seed SEED --out $(2)/seed-SEED \
	     > $(2)/seed-SEED.log 2>&1; tail -n 1 $(2)/seed-SEED.log | sed "s/^/seed SEED: /"'
	@for seed in $(DRC_SEEDS); do grep -q '^PASS  drc' $(2)/seed-$$seed.log \
	  || { echo "seed $$seed: the DRC check did not pass"; exit 1; }; done
endef

.PHONY: eco1-drc-draws drc-draws
eco1-drc-draws: | build
	$(call drc_draws,$(ECO_NAME),$(ECO)/drc)

# The same draws on the grade's released layout (release 1.2.1 drew them on
# the 1.0 GHz grade, which no earlier run had drawn).
drc-draws: | build
	$(call drc_draws,$(NAME),$(BUILD)/drc)

# And on revision B1's layout
.PHONY: drc-draws-b1
drc-draws-b1: | build
	$(call drc_draws,tdmr_b1,$(B1_LEVEL)/drc)


# ============================================================================
# Hold repair and worst paths
# ============================================================================

# Hold slack by endpoint class on the tree before repair, and the repair's
# buffers by the class that they serve, in the clock tree and the route
# stage. Worst endpoints of the final layout with the sign-off run's
# parasitics, one corner a session.
HOLD               := $(BUILD)/hold
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics

.PHONY: hold-classes worst-paths
hold-classes worst-paths: PNR_THREADS := 4

hold-classes: $(FLOW)/cts.odb $(FINAL)/tdmr.def | build
	@mkdir -p $(HOLD)/cts $(HOLD)/final
	HOLD_STEP=slack HOLD_FROM=tree HOLD_OUT=$(abspath $(HOLD)) $(PNR) scripts/hold_classes.tcl > $(HOLD)/slack.log 2>&1 \
	  || (tail -n 20 $(HOLD)/slack.log; exit 1)
	HOLD_STEP=buffers HOLD_DB=$(FLOW)/cts.odb HOLD_OUT=$(abspath $(HOLD))/cts $(PNR) scripts/hold_classes.tcl > $(HOLD)/cts/buffers.log 2>&1 \
	  || (tail -n 20 $(HOLD)/cts/buffers.log; exit 1)
	HOLD_STEP=buffers HOLD_DB=$(FINAL)/tdmr.odb HOLD_OUT=$(abspath $(HOLD))/final $(PNR) scripts/hold_classes.tcl > $(HOLD)/final/buffers.log 2>&1 \
	  || (tail -n 20 $(HOLD)/final/buffers.log; exit 1)
	python3 scripts/hold_classes.py slack $(HOLD) > $(HOLD)/slack_tables.txt
	python3 scripts/hold_classes.py buffers $(HOLD)/final --slack $(HOLD) --earlier $(HOLD)/cts > $(HOLD)/final/buffer_tables.txt
	@cat $(HOLD)/final/buffer_tables.txt

worst-paths: $(FINAL)/tdmr.def | build
	@mkdir -p $(HOLD)/worst
	for corner in SS FF; do \
	  WORST_CORNER=$$corner WORST_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef WORST_DB=$(FINAL)/tdmr.odb WORST_OUT=$(HOLD)/worst \
	    $(PNR) scripts/worst_paths.tcl > $(HOLD)/worst/$$corner.log 2>&1 || (tail -n 20 $(HOLD)/worst/$$corner.log; exit 1); \
	done
	@grep -h '^WORST\|^GROUP' $(HOLD)/worst/*.log

# Clock entry points and insertion delay at SS and FF for the integration
# notes, one corner a session, with the sign-off run's parasitics
.PHONY: clock-latency
clock-latency: PNR_THREADS := 4

clock-latency: $(FINAL)/tdmr.def | build
	@mkdir -p $(HOLD)
	@for pair in slow:SS fast:FF; do \
	  LATENCY_CORNER=$${pair%%:*} LATENCY_SPEF=$(SIGNOFF_PARASITICS)/$${pair##*:}.spef LATENCY_DB=$(FINAL)/tdmr.odb \
	    $(PNR) scripts/clock_latency.tcl > $(HOLD)/latency_$${pair%%:*}.log 2>&1 || (tail -n 20 $(HOLD)/latency_$${pair%%:*}.log; exit 1); \
	  grep -h '^ENTRY\|^LATENCY' $(HOLD)/latency_$${pair%%:*}.log; \
	done

# ============================================================================
# Channel reset sweep
# ============================================================================

# Record runs outside sign-off: the handshake sweep with every channel reset
# at the length of releases up to 1.2, and at each grade's corrected
# minimum, from one seed for each start phase of clk_fab within the channel
# period, at both grades.
SWEEP_OUT   ?= build/reset_sweep
SWEEP_JOBS  ?= 4
SWEEP_BENCH := tb/tdmr_tb_pkg.sv tb/ahb_master.sv tb/channel_driver.sv tb/channel_checker.sv tb/tdmr_tb.sv
SWEEP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SWEEP_RUN    = python3 scripts/reset_sweep.py --binary $(call SWEEP_BINARY,$(SWEEP_OUT)/bench) --jobs $(SWEEP_JOBS)

.PHONY: reset-sweep-bench reset-sweep-old reset-sweep-minimum

reset-sweep-bench: | build
	@mkdir -p $(SWEEP_OUT)
	$(call SWEEP_BUILD,$(SWEEP_OUT)/bench) $(SWEEP_BENCH) $(RTL) $(sort $(wildcard rtl/macros/*.sv)) \
	  -v $(SWEEP_CELLS) > $(SWEEP_OUT)/bench.log 2>&1 || (tail -n 20 $(SWEEP_OUT)/bench.log; exit 1)

reset-sweep-old: reset-sweep-bench
	@status=0; \
	$(SWEEP_RUN) --period 1.176 --cycles 8 --out $(SWEEP_OUT)/old-850 || status=1; \
	$(SWEEP_RUN) --period 1.0 --cycles 8 --out $(SWEEP_OUT)/old-1ghz || status=1; \
	exit $$status

reset-sweep-minimum: reset-sweep-bench
	@status=0; \
	$(SWEEP_RUN) --period 1.176 --out $(SWEEP_OUT)/minimum-850 || status=1; \
	$(SWEEP_RUN) --period 1.0 --out $(SWEEP_OUT)/minimum-1ghz || status=1; \
	exit $$status

# ============================================================================
# Release 1.3: leakage recovery by threshold voltage on each ECO layout
# ============================================================================

include flow/eco2.mk

# Release 1.4: the trial of a metal-only change on revision B's spares
include flow/trial.mk

# Release 1.5: revision B1, a functional change wired from those spares
include flow/b1.mk

# The recovery level of the grade that GRADE names, with the ECO level's
# checks on its netlist and views, and its own on the GDS and the leakage
.PHONY: signoff-eco2
signoff-eco2: | build
	$(MAKE) eco2
	@status=0; \
	signoff run signoff/$(ECO2_NAME).toml -j $(SIGNOFF_RUN_CORES) --out $(ECO2)/signoff/$(ECO2_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift xcheck CHECK_NETLIST=$(ECO2)/final/tdmr.v CHECK_RTL=$(ECO_SRC)/rtl \
	  CHECK_DESIGN=design$(if $(GRADE),_$(GRADE))_eco1.json CHECK_WORK=$(ECO2)/verif || status=1; \
	$(MAKE) targets TARGETS_GRADE=$(ECO2_LEVEL) TARGETS_DIR=$(ECO2)/targets || status=1; \
	$(MAKE) eco2-check-views || status=1; \
	$(MAKE) eco2-gds-check || status=1; \
	$(MAKE) eco2-leakage || status=1; \
	$(MAKE) eco2-picture || status=1; \
	exit $$status

# The view checks on the recovery level's views, whose LEF must equal the
# ECO level's byte for byte, and the damage run on copies of them
ECO2_VIEWS = FLOW_THRESHOLDS=all VIEWS_WORK=$(ECO2)/views_check \
             VIEWS_ARGS="--handoff $(ECO2)/handoff --final $(ECO2)/final \
             --constraints $(ECO_CONSTRAINT_DIR) --reference-lef $(HANDOFF)/tdmr.lef"

.PHONY: eco2-check-views eco2-check-views-damage eco2-arcs
eco2-check-views: | build
	cmp $(ECO2_HANDOFF)/tdmr.lef $(ECO_HANDOFF)/tdmr.lef
	$(MAKE) check-views $(ECO2_VIEWS)

eco2-check-views-damage: | build
	$(MAKE) check-views-damage $(ECO2_VIEWS)

# The port arcs of the recovery level's models against the ECO level's
eco2-arcs: | build
	@for corner in ss ff; do echo "corner $$corner"; \
	  python3 scripts/liberty_diff.py $(ECO_HANDOFF)/tdmr_$$corner.lib $(ECO2_HANDOFF)/tdmr_$$corner.lib || exit 1; done

# Eight further DRC draws on the recovery level's layout
.PHONY: eco2-drc-draws
eco2-drc-draws: | build
	$(call drc_draws,$(ECO2_NAME),$(ECO2)/drc)

# The recovery level's layout with each cell coloured by its threshold
.PHONY: eco2-picture
eco2-picture: runs/layout$(PICTURE)-eco2.png

runs/layout$(PICTURE)-eco2.png: $(ECO2_FINAL)/tdmr.def scripts/threshold_image.py scripts/units_dump.tcl
	UNITS_DB=$(ECO2_FINAL)/tdmr.odb UNITS_DUMP=$(ECO2_FLOW)/units.txt $(PNR) scripts/units_dump.tcl > $(ECO2_FLOW)/units.log 2>&1 \
	  || (tail -n 20 $(ECO2_FLOW)/units.log; exit 1)
	cd scripts && python3 threshold_image.py $(CURDIR)/$(ECO2_FLOW)/units.txt --image $(CURDIR)/$(ECO2_FLOW)/layout.png
	convert $(ECO2_FLOW)/layout.png -colors 32 -define png:exclude-chunks=date,time $@

# ----------------------------------------------------------------------------
# Leakage
# ----------------------------------------------------------------------------

# Standard-cell leakage of a level by threshold class and unit, beside its
# held-power ratio. LEAK_LEVEL is the level's build folder and LEAK_BEFORE,
# when set, an earlier level to compare it with. Each level needs its
# targets report, and LEAK_CELLS may give a recovery's cell table. The
# instance dumps are written afresh, so that they match the layouts.
LEAK_LEVEL  ?= $(BUILD)
LEAK_BEFORE ?=
LEAK_CELLS  ?=
LEAK_OUT    ?= $(LEAK_LEVEL)/leakage
LEAK_DUMP    = UNITS_DB=$(1)/final/tdmr.odb UNITS_DUMP=$(2) $(PNR) scripts/units_dump.tcl > $(2).log 2>&1 \
               || (tail -n 20 $(2).log; exit 1)

.PHONY: leakage eco2-leakage
leakage: | build
	@mkdir -p $(LEAK_OUT)
	$(call LEAK_DUMP,$(LEAK_LEVEL),$(LEAK_OUT)/units.txt)
	$(if $(LEAK_BEFORE),$(call LEAK_DUMP,$(LEAK_BEFORE),$(LEAK_OUT)/before_units.txt))
	python3 scripts/leakage.py --def $(LEAK_LEVEL)/final/tdmr.def --units $(LEAK_OUT)/units.txt \
	  --targets $(LEAK_LEVEL)/targets/report.txt --table $(LEAK_OUT)/units.tsv \
	  $(if $(LEAK_BEFORE),--before $(LEAK_BEFORE)/final/tdmr.def $(LEAK_OUT)/before_units.txt $(LEAK_BEFORE)/targets/report.txt) \
	  $(if $(LEAK_CELLS),--cells $(LEAK_CELLS)) > $(LEAK_OUT)/report.txt
	@grep '^LEAKAGE' $(LEAK_OUT)/report.txt

# The recovery level against its start
eco2-leakage: | build
	$(MAKE) leakage LEAK_LEVEL=$(ECO2) LEAK_BEFORE=$(ECO) LEAK_CELLS=$(ECO2_FLOW)/eco2_cells.tsv

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Revision B's spare cells against flow/spares.plan on the level's final
# layout, and the same check on two damaged copies of it
SPARES_WORK ?= $(B_LEVEL)/spares

.PHONY: spares-check spares-check-damage spares-picture leakage-b
spares-check: | build
	@mkdir -p $(SPARES_WORK)
	python3 scripts/check_spares.py $(B_LEVEL)/final/tdmr.def --report $(SPARES_WORK)/report.txt \
	  --table $(SPARES_WORK)/spares.tsv

spares-check-damage: | build
	python3 scripts/check_spares.py $(B_LEVEL)/final/tdmr.def --self-test $(SPARES_WORK)/damage

# Revision B1's spares: the ten that its change wires, by query of their
# loaded outputs, and the rest as at revision B
SPARES_B1_WORK ?= $(B1_LEVEL)/spares

.PHONY: spares-check-b1 spares-check-damage-b1
spares-check-b1: | build
	@mkdir -p $(SPARES_B1_WORK)
	python3 scripts/check_spares.py $(B1_LEVEL)/final/tdmr.def --wired 10 --report $(SPARES_B1_WORK)/report.txt \
	  --table $(SPARES_B1_WORK)/spares.tsv

spares-check-damage-b1: | build
	python3 scripts/check_spares.py $(B1_LEVEL)/final/tdmr.def --wired 10 --self-test $(SPARES_B1_WORK)/damage

# Revision B1's GDS against revision B's: M1 and above may differ, no
# layer below. The damage run makes its copies in a temporary folder,
# unless MASKS_WORK names another outside the checkout.
MASKS_CHANGED ?= $(B1_LEVEL)/final/tdmr.gds
MASKS_WORK    ?=

.PHONY: masks-check masks-check-damage
masks-check: | build
	python3 scripts/mask_diff.py $(B_LEVEL)/final/tdmr.gds $(B1_LEVEL)/final/tdmr.gds

masks-check-damage: | build
	python3 scripts/mask_diff.py --self-test $(if $(MASKS_WORK),--work $(MASKS_WORK)) \
	  $(B_LEVEL)/final/tdmr.gds $(MASKS_CHANGED)

# Revision B's layout with the spare cells coloured by kind
spares-picture: runs/layout-b.png

runs/layout-b.png: $(B_LEVEL)/final/tdmr.def scripts/spares_image.py scripts/check_spares.py flow/spares.plan
	@mkdir -p $(SPARES_WORK)
	python3 scripts/spares_image.py $(B_LEVEL)/final/tdmr.def --image $(SPARES_WORK)/layout.png
	convert $(SPARES_WORK)/layout.png -colors 32 -define png:exclude-chunks=date,time $@

# Revision B's leakage with the spares apart, and without them against the
# 850 MHz block's recovery level (run release-1.3)
LEAK_B ?= $(B_LEVEL)/leakage

leakage-b: | build
	@mkdir -p $(LEAK_B)
	$(call LEAK_DUMP,$(B_LEVEL),$(LEAK_B)/units.txt)
	python3 scripts/leakage.py --def $(B_LEVEL)/final/tdmr.def --units $(LEAK_B)/units.txt \
	  --targets $(B_LEVEL)/targets/report.txt --table $(LEAK_B)/units.tsv --cells $(B_LEVEL)/flow/eco2_cells.tsv \
	  --reference-uw 210.99 --reference-name tdmr_eco2 > $(LEAK_B)/report.txt
	@grep '^LEAKAGE' $(LEAK_B)/report.txt

# The port arcs of revision B's models against those of the 850 MHz block's
# recovery level, for the integration notes
.PHONY: arcs-b
arcs-b: | build
	@for corner in ss ff; do echo "corner $$corner"; \
	  python3 scripts/liberty_diff.py build/eco2/handoff/tdmr_$$corner.lib $(B_LEVEL)/handoff/tdmr_$$corner.lib || exit 1; done

# The recovery level's GDS against the ECO level's, threshold swaps only,
# and the same check on swapped and damaged copies of the ECO level's GDS
.PHONY: eco2-gds-check eco2-gds-check-damage
eco2-gds-check: | build
	python3 scripts/gds_threshold_diff.py $(ECO_FINAL)/tdmr.gds $(ECO2_FINAL)/tdmr.gds

eco2-gds-check-damage: | build
	python3 scripts/gds_threshold_diff.py --self-test $(ECO_FINAL)/tdmr.gds $(ECO2)/gds_check_damage
