# ============================================================================
# b1.mk : revision B1 wired from revision B's spares
# ============================================================================

# The stage reads a copy of revision B's final layout and writes only under
# $(B1). The patched sources of release 1.2 take eco/b1.patch on top, in a
# folder of their own; synthesis of them gives the netlist that sign-off
# proves the wired layout against. Nothing of revision B is rebuilt.
ifeq ($(REVISION),b)

B1          := $(BUILD)/b1
B1_SRC      := build/b1/src
B1_PATCH    := eco/b1.patch
B1_FLOW     := $(B1)/flow
B1_FINAL    := $(B1)/final
B1_HANDOFF  := $(B1)/handoff
B1_STAMPS   := $(B1_FLOW)/stamps
B1_FROM     := $(ECO2_FINAL)
B1_SCRIPTS  := flow/b1.tcl flow/eco2_load.tcl flow/thresholds.tcl $(LATE)
B1_CORES    := 4

B1_ENV = FLOW_THRESHOLDS=all FLOW_BUILD=$(abspath $(B1_FLOW)) FLOW_SDC=$(abspath $(CONSTRAINT_DIR)/func.sdc) \
         FLOW_FINAL=$(abspath $(B1_FINAL)) FLOW_HANDOFF=$(abspath $(B1_HANDOFF)) \
         FLOW_MODEL_SDC=$(abspath $(B1_HANDOFF)/$(CONSTRAINT_DIR)/func.sdc) \
         B1_START_DB=$(abspath $(B1_FLOW)/start.odb) B1_START_SPEF=$(abspath $(B1_FROM)/tdmr.spef)

$(B1_STAMPS)/%.sha: private STAMPS := $(B1_STAMPS)

.PHONY: b1 b1-src b1-synth b1-stage b1-gds b1-views early-b1

b1: b1-src b1-synth b1-views

# ----------------------------------------------------------------------------
# Sources and synthesis
# ----------------------------------------------------------------------------

# build/b1/src holds release 1.2's patched rtl/, model/, tb/ and tests/ with
# the B1 patch applied.
b1-src: $(B1_SRC)/applied

$(B1_STAMPS)/b1-src.sha: $(ECO_SRC)/applied FORCE
	$(call hash,b1-src,$(B1_PATCH) $(ECO_PATCH) $(ECO_FROZEN))

$(B1_SRC)/applied: $(B1_STAMPS)/b1-src.sha
	@rm -rf $(B1_SRC)
	@mkdir -p $(B1_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(B1_SRC)/
	cd $(B1_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(B1_PATCH)
	@touch $@

b1-synth: $(B1)/synth/tdmr.v

$(B1_STAMPS)/b1-synth.sha: $(B1_SRC)/applied FORCE
	$(call hash,b1-synth,$(B1_SRC)/rtl/*.sv $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/settings.tcl)

$(B1)/synth/tdmr.v: $(B1_STAMPS)/b1-synth.sha
	@mkdir -p $(B1)/synth
	$(SYNTH) $(B1)/synth $(CONSTRAINT_DIR)/func.sdc $(sort $(wildcard $(B1_SRC)/rtl/*.sv)) > $(B1)/synth.log 2>&1 \
	  || (tail -n 20 $(B1)/synth.log; exit 1)
	@$(call SYNTH_SUMMARY,$(B1)/synth.log)

# CI's early run of the level reads the synthesized B1 sources, since CI
# builds revision B only through its clock tree.
early-b1: $(B1)/synth/tdmr.v
	signoff run signoff/tdmr_b1.toml --early $(B1)/synth/tdmr.v --out $(B1)/signoff/early -j $(SIGNOFF_CORES)

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

b1-stage: $(B1_FINAL)/tdmr.def

$(B1_STAMPS)/b1-stage.sha: $(B1_FROM)/tdmr.def FORCE
	$(call hash,b1-stage,$(B1_FROM)/tdmr.odb $(B1_FROM)/tdmr.spef $(B1_SCRIPTS))

$(B1_FINAL)/tdmr.def: private PNR_THREADS := $(B1_CORES)
$(B1_FINAL)/tdmr.def: $(B1_STAMPS)/b1-stage.sha
	@rm -f $(B1_FINAL)/tdmr.*
	@mkdir -p $(B1_FINAL)
	cp $(B1_FROM)/tdmr.odb $(B1_FLOW)/start.odb
	$(B1_ENV) $(PNR) flow/b1.tcl > $(B1_FLOW)/b1.log 2>&1 || (tail -n 20 $(B1_FLOW)/b1.log; exit 1)
	@grep -h '^B1' $(B1_FLOW)/b1.log
	cp $(B1_FLOW)/final.spef $(B1_FINAL)/tdmr.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

b1-gds: $(B1_FINAL)/tdmr.gds

$(B1_STAMPS)/b1-gds.sha: $(B1_FINAL)/tdmr.def FORCE
	$(call hash,b1-gds,$(B1_FINAL)/tdmr.def flow/gds.py)

$(B1_FINAL)/tdmr.gds: $(B1_STAMPS)/b1-gds.sha
	klayout -zz -rd def_file=$(B1_FINAL)/tdmr.def -rd gds_file=$@ -rd flow_home=$(FLOW_HOME) -r flow/gds.py \
	  > $(B1_FLOW)/gds.log 2>&1 || (tail -n 20 $(B1_FLOW)/gds.log; exit 1)
	@grep -h '^GDS' $(B1_FLOW)/gds.log || true

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each corner's model is written in a session of its own from constraints
# without the ports' driving cell, as for revision B.
b1-views: $(B1_HANDOFF)/tdmr_ff.lib $(B1_HANDOFF)/tdmr.gds

$(B1_STAMPS)/b1-views.sha: $(B1_FINAL)/tdmr.def FORCE
	$(call hash,b1-views,$(B1_FINAL)/tdmr.def flow/views.tcl scripts/liberty_resets.py $(B1_SCRIPTS))

$(B1_HANDOFF)/tdmr_ss.lib: $(B1_STAMPS)/b1-views.sha
	@mkdir -p $(B1_HANDOFF)/$(CONSTRAINT_DIR)
	sed '/set_driving_cell/d' constraints/tdmr.tcl > $(B1_HANDOFF)/constraints/tdmr.tcl
	cp constraints/eco1.tcl $(B1_HANDOFF)/constraints/
	cp $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc $(B1_HANDOFF)/$(CONSTRAINT_DIR)/
	$(B1_ENV) FLOW_VIEW_CORNER=slow $(PNR) flow/views.tcl > $(B1_FLOW)/views_slow.log 2>&1 \
	  || (tail -n 20 $(B1_FLOW)/views_slow.log; exit 1)
	python3 scripts/liberty_resets.py $@

$(B1_HANDOFF)/tdmr_ff.lib: $(B1_HANDOFF)/tdmr_ss.lib
	$(B1_ENV) FLOW_VIEW_CORNER=fast $(PNR) flow/views.tcl > $(B1_FLOW)/views_fast.log 2>&1 \
	  || (tail -n 20 $(B1_FLOW)/views_fast.log; exit 1)
	python3 scripts/liberty_resets.py $@
	rm -rf $(B1_HANDOFF)/constraints

$(B1_HANDOFF)/tdmr.gds: $(B1_FINAL)/tdmr.gds
	@mkdir -p $(B1_HANDOFF)
	cp $(B1_FINAL)/tdmr.gds $(B1_FINAL)/tdmr.v $(B1_HANDOFF)/

else

b1 b1-src b1-synth b1-stage b1-gds b1-views early-b1:
	@echo "revision B1 is built on revision B: make $@ REVISION=b"; exit 1

endif
