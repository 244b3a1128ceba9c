# ============================================================================
# eco1.mk : the release 1.2 ECO stage on each grade's released layout
# ============================================================================

# The stage reads the frozen start in $(FINAL) and writes only under
# $(ECO). The flow's own scripts run on it through their environment.
ECO_FLOW    := $(ECO)/flow
ECO_FINAL   := $(ECO)/final
ECO_HANDOFF := $(ECO)/handoff
ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_LATE    := flow/corners.tcl flow/setup.tcl flow/settings.tcl tools/tools.mk $(ECO_CONSTRAINTS)
ECO_MACROS  := $(foreach name,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

ECO_ENV = FLOW_BUILD=$(abspath $(ECO_FLOW)) FLOW_SDC=$(abspath $(ECO_CONSTRAINT_DIR)/func.sdc) \
          FLOW_FINAL=$(abspath $(ECO_FINAL)) FLOW_HANDOFF=$(abspath $(ECO_HANDOFF)) \
          FLOW_MODEL_SDC=$(abspath $(ECO_HANDOFF)/$(ECO_CONSTRAINT_DIR)/func.sdc)

# The stamps of this stage stay in its own folder, and never pass to the
# flow's stages that the start may pull in.
$(ECO_STAMPS)/%.sha: private STAMPS := $(ECO_STAMPS)

# $(call eco_layout,SCRIPT) runs one layout script on the ECO's database.
define eco_layout
	$(ECO_ENV) $(PNR) flow/$(1).tcl > $(ECO_FLOW)/$(1).log 2>&1 || (tail -n 20 $(ECO_FLOW)/$(1).log; exit 1)
	@grep -h '^TIMING\|^ECO' $(ECO_FLOW)/$(1).log || true
endef

.PHONY: eco1 eco1-edits eco1-route eco1-repair eco1-final eco1-gds eco1-views

eco1: eco1-views

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

eco1-edits: $(ECO_FLOW)/eco1_edits.tcl

$(ECO_STAMPS)/eco1-edits.sha: $(ECO)/synth/tdmr.v $(ECO)/start.pass FORCE
	$(call hash,eco1-edits,$(ECO)/synth/tdmr.v $(FINAL)/tdmr.v scripts/eco_cone.py scripts/netlist.py scripts/cell_models.py)

$(ECO_FLOW)/eco1_edits.tcl: $(ECO_STAMPS)/eco1-edits.sha
	@mkdir -p $(ECO_FLOW)
	python3 scripts/eco_cone.py --patched $(ECO)/synth/tdmr.v --start $(FINAL)/tdmr.v \
	  $(addprefix --lef ,$(ECO_MACROS)) --out $@ > $(ECO_FLOW)/eco1_edits.log || (cat $(ECO_FLOW)/eco1_edits.log; exit 1)
	@tail -n 1 $(ECO_FLOW)/eco1_edits.log

# ----------------------------------------------------------------------------
# Cones, placement, clocks, scan and incremental route
# ----------------------------------------------------------------------------

eco1-route: $(ECO_FLOW)/routed.odb

$(ECO_STAMPS)/eco1-route.sha: $(ECO_FLOW)/eco1_edits.tcl FORCE
	$(call hash,eco1-route,$(ECO_FLOW)/eco1_edits.tcl $(FINAL)/tdmr.odb flow/eco1.tcl flow/eco1_procs.tcl flow/chains.tcl $(ECO_LATE))

$(ECO_FLOW)/routed.odb: $(ECO_STAMPS)/eco1-route.sha
	cp $(FINAL)/tdmr.odb $(ECO_FLOW)/start.odb
	$(call eco_layout,eco1)

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

eco1-repair: $(ECO_FLOW)/eco.odb

$(ECO_STAMPS)/eco1-repair.sha: $(ECO_FLOW)/routed.odb FORCE
	$(call hash,eco1-repair,$(ECO_FLOW)/routed.odb flow/extract.tcl flow/eco1_repair.tcl flow/eco1_procs.tcl $(ECO_LATE))

$(ECO_FLOW)/eco.odb: $(ECO_STAMPS)/eco1-repair.sha
	$(call eco_layout,extract)
	$(call eco_layout,eco1_repair)

# ----------------------------------------------------------------------------
# Fill, final views and GDS
# ----------------------------------------------------------------------------

eco1-final: $(ECO_FINAL)/tdmr.def

$(ECO_STAMPS)/eco1-final.sha: $(ECO_FLOW)/eco.odb FORCE
	$(call hash,eco1-final,$(ECO_FLOW)/eco.odb flow/finish.tcl flow/eco1_report.tcl $(ECO_LATE))

$(ECO_FINAL)/tdmr.def: $(ECO_STAMPS)/eco1-final.sha
	@mkdir -p $(ECO_FINAL)
	$(call eco_layout,finish)
	cp $(ECO_FLOW)/final.spef $(ECO_FINAL)/tdmr.spef
	$(call eco_layout,eco1_report)

eco1-gds: $(ECO_FINAL)/tdmr.gds

$(ECO_STAMPS)/eco1-gds.sha: $(ECO_FINAL)/tdmr.def FORCE
	$(call hash,eco1-gds,$(ECO_FINAL)/tdmr.def flow/gds.py)

$(ECO_FINAL)/tdmr.gds: $(ECO_STAMPS)/eco1-gds.sha
	klayout -zz -rd def_file=$(ECO_FINAL)/tdmr.def -rd gds_file=$@ -rd flow_home=$(FLOW_HOME) -r flow/gds.py \
	  > $(ECO_FLOW)/gds.log 2>&1 || (tail -n 20 $(ECO_FLOW)/gds.log; exit 1)
	@grep -h '^GDS' $(ECO_FLOW)/gds.log || true

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# As for the release, each corner's model is written in a session of its
# own from constraints without the ports' driving cell.
eco1-views: $(ECO_HANDOFF)/tdmr_ff.lib $(ECO_HANDOFF)/tdmr.gds

$(ECO_STAMPS)/eco1-views.sha: $(ECO_FINAL)/tdmr.def FORCE
	$(call hash,eco1-views,$(ECO_FINAL)/tdmr.def flow/views.tcl scripts/liberty_resets.py $(ECO_LATE))

$(ECO_HANDOFF)/tdmr_ss.lib: $(ECO_STAMPS)/eco1-views.sha
	@mkdir -p $(ECO_HANDOFF)/$(ECO_CONSTRAINT_DIR)
	sed '/set_driving_cell/d' constraints/tdmr.tcl > $(ECO_HANDOFF)/constraints/tdmr.tcl
	cp constraints/eco1.tcl $(ECO_HANDOFF)/constraints/
	cp $(ECO_CONSTRAINT_DIR)/func.sdc $(ECO_CONSTRAINT_DIR)/shift.sdc $(ECO_HANDOFF)/$(ECO_CONSTRAINT_DIR)/
	$(ECO_ENV) FLOW_VIEW_CORNER=slow $(PNR) flow/views.tcl > $(ECO_FLOW)/views_slow.log 2>&1 \
	  || (tail -n 20 $(ECO_FLOW)/views_slow.log; exit 1)
	python3 scripts/liberty_resets.py $@

$(ECO_HANDOFF)/tdmr_ff.lib: $(ECO_HANDOFF)/tdmr_ss.lib
	$(ECO_ENV) FLOW_VIEW_CORNER=fast $(PNR) flow/views.tcl > $(ECO_FLOW)/views_fast.log 2>&1 \
	  || (tail -n 20 $(ECO_FLOW)/views_fast.log; exit 1)
	python3 scripts/liberty_resets.py $@
	rm -rf $(ECO_HANDOFF)/constraints

$(ECO_HANDOFF)/tdmr.gds: $(ECO_FINAL)/tdmr.gds
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_FINAL)/tdmr.gds $(ECO_FINAL)/tdmr.v $(ECO_HANDOFF)/
