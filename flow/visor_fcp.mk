# A variant of the top keeps its own results, reports, logs and stamps, so
# that a trial never overwrites the real build.
TOP_VARIANT ?= base

TOP_WORK := $(abspath $(BUILD))/visor_fcp
TOP_STAMPS := $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_RESULTS := $(TOP_WORK)/results/asap7/visor_fcp/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/visor_fcp/$(TOP_VARIANT)
TOP_LOGS := $(TOP_WORK)/logs/asap7/visor_fcp/$(TOP_VARIANT)
TOP_CONFIG := $(abspath flow/visor_fcp/config.mk)
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The partition's abstract and timing views. A trial of the top may name the
# views of an earlier partition stage instead.
BANK_VIEWS ?= $(abspath $(BUILD))/fcp_bank/results/asap7/fcp_bank/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' BANK_VIEWS=$(BANK_VIEWS)

# STAGE KEYS
# A stage is named by a hash of its inputs' content and of the key of the
# stage before it, so a fresh checkout with new dates rebuilds nothing, and
# any edit rebuilds from the first stage that reads it.
top_key = $(shell (echo '$(1)'; cat $(2) 2>/dev/null) | sha1sum | cut -c1-16)

TOP_SYNTH_KEY := $(call top_key,$(TOP_DONT_USE),design.json designs/fcp_bank.json $(TOP_RTL) $(BANK_VIEWS)/fcp_bank_slow.lib constraints/visor_fcp_func.sdc flow/visor_fcp/config.mk flow/visor_fcp/top_sources.py)
TOP_FLOORPLAN_KEY := $(call top_key,$(TOP_SYNTH_KEY),$(BANK_VIEWS)/fcp_bank.lef $(BANK_VIEWS)/fcp_bank_fast.lib flow/visor_fcp/outline.tcl flow/visor_fcp/io.tcl flow/visor_fcp/floorplan.tcl flow/visor_fcp/pdn.tcl flow/visor_fcp/scan_swap.tcl flow/visor_fcp/query.tcl flow/common/query.tcl flow/common/scan.tcl flow/common/parasitics.tcl)
TOP_PLACE_KEY := $(call top_key,$(TOP_FLOORPLAN_KEY),flow/visor_fcp/scan_stitch.tcl flow/visor_fcp/place_repair.tcl flow/visor_fcp/report.tcl)
TOP_CTS_KEY := $(call top_key,$(TOP_PLACE_KEY),flow/visor_fcp/pre_cts.tcl flow/visor_fcp/post_cts.tcl)
TOP_ROUTE_KEY := $(call top_key,$(TOP_CTS_KEY),/dev/null)
TOP_FINAL_KEY := $(call top_key,$(TOP_ROUTE_KEY),/dev/null)

TOP_STAGES := synth floorplan place cts route final

# Clear the stamps of a stage and of every stage after it
top_clear = rm -f $(foreach stage,$(wordlist $(1),99,$(TOP_STAGES)),$(TOP_STAMPS)/$(stage).*)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-congestion top-image top-check top-early

top-synth: $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
top-floorplan: $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
top-place: $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
top-cts: $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
top-route: $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
top-final: $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)

# STAGES
$(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY):
	$(call top_clear,1)
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
	$(call top_clear,2)
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/place.$(TOP_PLACE_KEY): | $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
	$(call top_clear,3)
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.$(TOP_CTS_KEY): | $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
	$(call top_clear,4)
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/route.$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
	$(call top_clear,5)
	$(TOP_ORFS) do-route
	touch $@

$(TOP_STAMPS)/final.$(TOP_FINAL_KEY): | $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
	$(call top_clear,6)
	$(TOP_ORFS) do-finish
	touch $@

# PLACEMENT VIEWS
# Global routing of the placed top for the channel and spine congestion, and a
# small picture of the placement.
top-congestion: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/congestion.tcl) RUN_LOG_NAME_STEM=top_congestion
	cp $(TOP_REPORTS)/top_congestion.png $(TOP_WORK)/top_congestion.png

top-image: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/image.tcl) RUN_LOG_NAME_STEM=top_image
	cp $(TOP_REPORTS)/top_placement.png $(TOP_WORK)/top_placed.png

# CHECKS
top-check: top-place
	openroad -python -exit scripts/check_floorplan_top.py $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/floorplan_facts.json
	! python3 scripts/check_floorplan_top.py tests/cases/floorplan_top_bad.json

top-early: top-place
	signoff run signoff/visor_fcp.toml --early $(TOP_RESULTS)/3_place.odb --out $(abspath $(BUILD))/signoff/visor_fcp.early

# TRIAL OF THE TOP
# CI routes no partition, so it tries the top's floorplan on views of the
# placed partition. The views are written like the routed partition's, one a
# session, into a folder of their own, and the trial runs as variant trial.
BANK_TRIAL_VIEWS := $(BANK_WORK)/trial_views
TOP_TRIAL_RESULTS := $(TOP_WORK)/results/asap7/visor_fcp/trial
TOP_TRIAL_REPORTS := $(TOP_WORK)/reports/asap7/visor_fcp/trial

TRIAL_VIEWS_ORFS = $(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/trial_views.tcl) \
	LOG_DIR=$(BANK_TRIAL_VIEWS)/logs TRIAL_VIEWS=$(BANK_TRIAL_VIEWS) BANK_SDC_MODE=views

.PHONY: bank-trial-views top-trial-floorplan top-trial-check top-trial-early

bank-trial-views: $(BANK_TRIAL_VIEWS)/views.done

$(BANK_TRIAL_VIEWS)/views.done: $(BANK_RESULTS)/3_place.odb flow/visor_fcp/trial_views.tcl constraints/fcp_bank.sdc flow/common/parasitics.tcl
	rm -rf $(BANK_TRIAL_VIEWS)
	$(TRIAL_VIEWS_ORFS) RUN_LOG_NAME_STEM=lef TRIAL_VIEW=lef
	$(TRIAL_VIEWS_ORFS) RUN_LOG_NAME_STEM=lib_slow TRIAL_VIEW=slow CORNERS=slow
	$(TRIAL_VIEWS_ORFS) RUN_LOG_NAME_STEM=lib_typ TRIAL_VIEW=typ CORNERS=typical
	$(TRIAL_VIEWS_ORFS) RUN_LOG_NAME_STEM=lib_fast TRIAL_VIEW=fast CORNERS=fast
	touch $@

top-trial-floorplan: bank-trial-views
	$(MAKE) --no-print-directory top-floorplan TOP_VARIANT=trial BANK_VIEWS=$(BANK_TRIAL_VIEWS)

top-trial-check: top-trial-floorplan
	openroad -python -exit scripts/check_floorplan_top.py $(TOP_TRIAL_RESULTS)/2_floorplan.odb $(TOP_TRIAL_REPORTS)/floorplan_facts.json
	! python3 scripts/check_floorplan_top.py tests/cases/floorplan_top_bad.json

top-trial-early: top-trial-floorplan
	signoff run signoff/visor_fcp.toml --early $(TOP_TRIAL_RESULTS)/2_floorplan.odb \
		-D bank_views=$(BUILD)/fcp_bank/trial_views --out $(abspath $(BUILD))/signoff/visor_fcp.trial.early

# FLAT TIMING
# Both levels' sign-off runs leave their final netlists and extractions.
TOP_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/visor_fcp
BANK_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/fcp_bank

.PHONY: top-flat
top-flat:
	for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_OUT=$(TOP_SIGNOFF_OUT) BANK_OUT=$(BANK_SIGNOFF_OUT) \
		FLAT_REPORTS=$(TOP_REPORTS) sta -no_splash -exit scripts/flat_timing.tcl || exit 1; \
	done; done
