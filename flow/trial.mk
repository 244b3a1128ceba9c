# ============================================================================
# trial.mk : trial of a metal-only change on revision B
# ============================================================================

# The stage reads a copy of the level's final database in $(BUILD)/eco2/final
# and writes only under $(TRIAL). It runs at four threads, and the sign-off
# run on four cores into a folder of its own.
.PHONY: trial trial-signoff

ifeq ($(REVISION),b)

TRIAL         := $(BUILD)/trial
TRIAL_FROM    := $(BUILD)/eco2/final
TRIAL_FLOW    := $(TRIAL)/flow
TRIAL_FINAL   := $(TRIAL)/final
TRIAL_STAMPS  := $(TRIAL_FLOW)/stamps
TRIAL_SCRIPTS := flow/trial.tcl flow/eco2_load.tcl flow/thresholds.tcl $(LATE)
TRIAL_CORES   := 4
TRIAL_SPEF    := $(TRIAL_FROM)/tdmr.spef

TRIAL_ENV = FLOW_THRESHOLDS=all FLOW_BUILD=$(abspath $(TRIAL_FLOW)) FLOW_SDC=$(abspath $(CONSTRAINT_DIR)/func.sdc) \
            FLOW_FINAL=$(abspath $(TRIAL_FINAL)) TRIAL_START_DB=$(abspath $(TRIAL_FLOW)/start.odb) \
            TRIAL_START_SPEF=$(abspath $(TRIAL_SPEF))

$(TRIAL_STAMPS)/%.sha: private STAMPS := $(TRIAL_STAMPS)

trial: $(TRIAL_FINAL)/tdmr.gds

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

$(TRIAL_STAMPS)/trial.sha: $(TRIAL_FROM)/tdmr.def FORCE
	$(call hash,trial,$(TRIAL_FROM)/tdmr.odb $(TRIAL_SPEF) $(TRIAL_SCRIPTS))

$(TRIAL_FINAL)/tdmr.def: private PNR_THREADS := $(TRIAL_CORES)
$(TRIAL_FINAL)/tdmr.def: $(TRIAL_STAMPS)/trial.sha
	@rm -f $(TRIAL_FINAL)/tdmr.*
	@mkdir -p $(TRIAL_FINAL)
	cp $(TRIAL_FROM)/tdmr.odb $(TRIAL_FLOW)/start.odb
	$(TRIAL_ENV) $(PNR) flow/trial.tcl > $(TRIAL_FLOW)/trial.log 2>&1 || (tail -n 20 $(TRIAL_FLOW)/trial.log; exit 1)
	@grep -h '^TRIAL' $(TRIAL_FLOW)/trial.log
	cp $(TRIAL_FLOW)/final.spef $(TRIAL_FINAL)/tdmr.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(TRIAL_STAMPS)/trial-gds.sha: $(TRIAL_FINAL)/tdmr.def FORCE
	$(call hash,trial-gds,$(TRIAL_FINAL)/tdmr.def flow/gds.py)

$(TRIAL_FINAL)/tdmr.gds: $(TRIAL_STAMPS)/trial-gds.sha
	klayout -zz -rd def_file=$(TRIAL_FINAL)/tdmr.def -rd gds_file=$@ -rd flow_home=$(FLOW_HOME) -r flow/gds.py \
	  > $(TRIAL_FLOW)/gds.log 2>&1 || (tail -n 20 $(TRIAL_FLOW)/gds.log; exit 1)
	@grep -h '^GDS' $(TRIAL_FLOW)/gds.log || true

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A run empties its folder, so the trial has its own.
trial-signoff: trial
	signoff run signoff/$(NAME)_trial.toml --only frozen,equiv,timing,routing,drc,lvs -j $(TRIAL_CORES) --out $(TRIAL)/signoff

else

trial trial-signoff:
	@echo "the trial runs on revision B only: make $@ REVISION=b"; exit 1

endif
