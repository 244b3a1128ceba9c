# ============================================================================
# eco2.mk : the release 1.3 leakage recovery on each ECO layout
# ============================================================================

# The stage reads the ECO level's final layout in $(ECO_FINAL), or at
# revision B the flow's own routed and filled layout in $(FINAL), and
# writes only under $(ECO2). Every script of the level reads the Liberty of
# all three threshold voltages (flow/thresholds.tcl).
ECO2         := $(BUILD)/eco2
ECO2_FLOW    := $(ECO2)/flow
ECO2_FINAL   := $(ECO2)/final
ECO2_HANDOFF := $(ECO2)/handoff
ECO2_STAMPS  := $(ECO2_FLOW)/stamps

ifeq ($(REVISION),b)
ECO2_NAME       := $(NAME)
ECO2_LEVEL      := b
ECO2_FROM       := $(FINAL)
ECO2_FROM_SPEF  := $(FLOW)/final.spef
ECO2_FROM_VIEWS := $(FINAL)/tdmr.def
ECO2_SDC_DIR    := $(CONSTRAINT_DIR)
ECO2_SCRIPTS    := flow/eco2_load.tcl flow/thresholds.tcl $(LATE)
else
ECO2_NAME       := $(NAME)_eco2
ECO2_LEVEL      := $(if $(GRADE),$(GRADE)_eco2,eco2)
ECO2_FROM       := $(ECO_FINAL)
ECO2_FROM_SPEF  := $(ECO_FINAL)/tdmr.spef
ECO2_FROM_VIEWS := $(ECO2)/start.pass
ECO2_SDC_DIR    := $(ECO_CONSTRAINT_DIR)
ECO2_SCRIPTS    := flow/eco2_load.tcl flow/thresholds.tcl $(ECO_LATE)
endif

ECO2_ENV = FLOW_THRESHOLDS=all FLOW_BUILD=$(abspath $(ECO2_FLOW)) FLOW_SDC=$(abspath $(ECO2_SDC_DIR)/func.sdc) \
           FLOW_FINAL=$(abspath $(ECO2_FINAL)) FLOW_HANDOFF=$(abspath $(ECO2_HANDOFF)) \
           FLOW_MODEL_SDC=$(abspath $(ECO2_HANDOFF)/$(ECO2_SDC_DIR)/func.sdc) \
           ECO2_START_DB=$(abspath $(ECO2_FROM)/tdmr.odb) ECO2_START_SPEF=$(abspath $(ECO2_FROM_SPEF))

$(ECO2_STAMPS)/%.sha: private STAMPS := $(ECO2_STAMPS)

# $(call eco2_layout,SCRIPT) runs one layout script on the recovery's database.
define eco2_layout
	$(ECO2_ENV) $(PNR) flow/$(1).tcl > $(ECO2_FLOW)/$(1).log 2>&1 || (tail -n 20 $(ECO2_FLOW)/$(1).log; exit 1)
	@grep -h '^ECO2' $(ECO2_FLOW)/$(1).log | grep -v ' kept [0-9]* cells: not a logic cell' || true
endef

.PHONY: eco2 eco2-start eco2-recover eco2-final eco2-gds eco2-views

eco2: eco2-views

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# The rebuilt ECO views must equal those of the release 1.2.1 record, byte
# for byte, before the recovery reads the layout.
eco2-start: $(ECO2)/start.pass

$(ECO2)/start.pass: $(ECO_HANDOFF)/tdmr_ff.lib $(ECO_HANDOFF)/tdmr.gds scripts/eco_start.py runs/release-1.2.1.rst
	@rm -f $@
	@mkdir -p $(ECO2)
	python3 scripts/eco_start.py --record runs/release-1.2.1.rst --handoff $(ECO_HANDOFF)
	@touch $@

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

eco2-recover: $(ECO2_FLOW)/eco2.odb

$(ECO2_STAMPS)/eco2-recover.sha: $(ECO2_FROM_VIEWS) FORCE
	$(call hash,eco2-recover,$(ECO2_FROM)/tdmr.odb $(ECO2_FROM_SPEF) flow/eco2.tcl $(ECO2_SCRIPTS))

$(ECO2_FLOW)/eco2.odb: $(ECO2_STAMPS)/eco2-recover.sha
	$(call eco2_layout,eco2)

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------

# No wire moves, so the final extraction must give every net the start's
# connections, elements and total capacitance. Revision B's layout stages
# read no Liberty for its RVT spare gates and tie cells, and there the
# extractor gives those cells' pins capacitance of their own. The flow's
# SPEF of the start therefore differs from the recovery's extraction on
# 861 nets, the tie nets and nets beside the spares, with every wire
# equal. At revision B the start is extracted again in the recovery's
# session for the check, and the GDS check after the stream (threshold
# swaps and nothing else against the start's GDS) stays as well.
ifeq ($(REVISION),b)
ECO2_WIRES_START = $(ECO2_FLOW)/start.spef
ECO2_WIRES_CHECK = python3 scripts/spef_compare.py $(ECO2_WIRES_START) $(ECO2_FLOW)/final.spef
ECO2_GDS_CHECK   = python3 scripts/gds_threshold_diff.py $(ECO2_FROM)/tdmr.gds $@
ECO2_GDS_START   = $(ECO2_FROM)/tdmr.gds

$(ECO2_STAMPS)/eco2-extract.sha: $(ECO2_FROM_VIEWS) FORCE
	$(call hash,eco2-extract,$(ECO2_FROM)/tdmr.odb flow/eco2_extract.tcl $(ECO2_SCRIPTS))

$(ECO2_FLOW)/start.spef: $(ECO2_STAMPS)/eco2-extract.sha
	$(call eco2_layout,eco2_extract)
else
ECO2_WIRES_START =
ECO2_WIRES_CHECK = python3 scripts/spef_compare.py $(ECO2_FROM_SPEF) $(ECO2_FLOW)/final.spef
ECO2_GDS_CHECK   =
ECO2_GDS_START   =
endif

eco2-final: $(ECO2_FINAL)/tdmr.def

$(ECO2_STAMPS)/eco2-final.sha: $(ECO2_FLOW)/eco2.odb FORCE
	$(call hash,eco2-final,$(ECO2_FLOW)/eco2.odb flow/eco2_final.tcl scripts/spef_compare.py $(ECO2_SCRIPTS))

# A failed check removes the DEF, so that the next run checks again.
$(ECO2_FINAL)/tdmr.def: $(ECO2_STAMPS)/eco2-final.sha $(ECO2_WIRES_START)
	@mkdir -p $(ECO2_FINAL)
	$(call eco2_layout,eco2_final)
	$(ECO2_WIRES_CHECK) || { rm -f $@; exit 1; }
	cp $(ECO2_FLOW)/final.spef $(ECO2_FINAL)/tdmr.spef

eco2-gds: $(ECO2_FINAL)/tdmr.gds

$(ECO2_STAMPS)/eco2-gds.sha: $(ECO2_FINAL)/tdmr.def FORCE
	$(call hash,eco2-gds,$(ECO2_FINAL)/tdmr.def flow/gds.py)

$(ECO2_FINAL)/tdmr.gds: $(ECO2_STAMPS)/eco2-gds.sha $(ECO2_GDS_START)
	klayout -zz -rd def_file=$(ECO2_FINAL)/tdmr.def -rd gds_file=$@ -rd flow_home=$(FLOW_HOME) -r flow/gds.py \
	  > $(ECO2_FLOW)/gds.log 2>&1 || (tail -n 20 $(ECO2_FLOW)/gds.log; exit 1)
	@grep -h '^GDS' $(ECO2_FLOW)/gds.log || true
	$(if $(ECO2_GDS_CHECK),$(ECO2_GDS_CHECK) || { rm -f $@; exit 1; })

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# As for the release, each corner's model is written in a session of its
# own from constraints without the ports' driving cell.
eco2-views: $(ECO2_HANDOFF)/tdmr_ff.lib $(ECO2_HANDOFF)/tdmr.gds

$(ECO2_STAMPS)/eco2-views.sha: $(ECO2_FINAL)/tdmr.def FORCE
	$(call hash,eco2-views,$(ECO2_FINAL)/tdmr.def flow/views.tcl scripts/liberty_resets.py $(ECO2_SCRIPTS))

$(ECO2_HANDOFF)/tdmr_ss.lib: $(ECO2_STAMPS)/eco2-views.sha
	@mkdir -p $(ECO2_HANDOFF)/$(ECO2_SDC_DIR)
	sed '/set_driving_cell/d' constraints/tdmr.tcl > $(ECO2_HANDOFF)/constraints/tdmr.tcl
	cp constraints/eco1.tcl $(ECO2_HANDOFF)/constraints/
	cp $(ECO2_SDC_DIR)/func.sdc $(ECO2_SDC_DIR)/shift.sdc $(ECO2_HANDOFF)/$(ECO2_SDC_DIR)/
	$(ECO2_ENV) FLOW_VIEW_CORNER=slow $(PNR) flow/views.tcl > $(ECO2_FLOW)/views_slow.log 2>&1 \
	  || (tail -n 20 $(ECO2_FLOW)/views_slow.log; exit 1)
	python3 scripts/liberty_resets.py $@

$(ECO2_HANDOFF)/tdmr_ff.lib: $(ECO2_HANDOFF)/tdmr_ss.lib
	$(ECO2_ENV) FLOW_VIEW_CORNER=fast $(PNR) flow/views.tcl > $(ECO2_FLOW)/views_fast.log 2>&1 \
	  || (tail -n 20 $(ECO2_FLOW)/views_fast.log; exit 1)
	python3 scripts/liberty_resets.py $@
	rm -rf $(ECO2_HANDOFF)/constraints

$(ECO2_HANDOFF)/tdmr.gds: $(ECO2_FINAL)/tdmr.gds
	@mkdir -p $(ECO2_HANDOFF)
	cp $(ECO2_FINAL)/tdmr.gds $(ECO2_FINAL)/tdmr.v $(ECO2_HANDOFF)/
