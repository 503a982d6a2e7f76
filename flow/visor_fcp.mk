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

# The partition's abstract and timing views, after its ECO. A trial of the
# top may name the views of an earlier partition stage instead.
BANK_VIEWS ?= $(abspath $(BUILD))/fcp_bank/results/asap7/fcp_bank/eco

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the platform's HB delay cells (HB1xp67 to HB4xp67)
# are free for hold repair. With BUFx2 alone, the wide input ports took 3,748
# hold buffers, 2,045 of them in the 18 um under the north pins, and the band
# did not route.
TOP_BACKEND_DONT_USE := *x1p*_ASAP7* SDF* ICG* DFFHQx4*

BANK_GDS ?= $(BANK_VIEWS)/6_final.gds

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' BANK_VIEWS=$(BANK_VIEWS) BANK_GDS=$(BANK_GDS)
TOP_BACKEND_ORFS = $(TOP_ORFS) DONT_USE_CELLS='$(TOP_BACKEND_DONT_USE)'

# STAGE KEYS
# A stage is named by a hash of its inputs' content and of the key of the
# stage before it, so a fresh checkout with new dates rebuilds nothing, and
# any edit rebuilds from the first stage that reads it. The stages after
# synthesis hash the synthesized netlist itself, so an RTL edit that leaves
# the netlist unchanged costs only the synthesis.
top_key = $(shell (echo '$(1)'; cat $(2) 2>/dev/null) | sha1sum | cut -c1-16)

TOP_SYNTH_KEY := $(call top_key,$(TOP_DONT_USE),design.json designs/fcp_bank.json $(TOP_RTL) $(BANK_VIEWS)/fcp_bank_slow.lib constraints/visor_fcp_func.sdc flow/visor_fcp/config.mk flow/visor_fcp/top_sources.py)
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_FLOORPLAN_KEY := $(call top_key,$(TOP_DONT_USE),$(TOP_NETLIST) constraints/visor_fcp_func.sdc flow/visor_fcp/config.mk $(BANK_VIEWS)/fcp_bank.lef $(BANK_VIEWS)/fcp_bank_slow.lib $(BANK_VIEWS)/fcp_bank_fast.lib flow/visor_fcp/outline.tcl flow/visor_fcp/io.tcl flow/visor_fcp/floorplan.tcl flow/visor_fcp/tracker_region.tcl flow/visor_fcp/pdn.tcl flow/visor_fcp/scan_swap.tcl flow/visor_fcp/query.tcl flow/common/query.tcl flow/common/scan.tcl flow/common/parasitics.tcl flow/visor_fcp/wire_rc.tcl)
TOP_PLACE_KEY := $(call top_key,$(TOP_FLOORPLAN_KEY),flow/visor_fcp/scan_stitch.tcl flow/visor_fcp/release_region.tcl flow/visor_fcp/place_repair.tcl flow/visor_fcp/report.tcl)
TOP_CTS_KEY := $(call top_key,$(TOP_PLACE_KEY) $(TOP_BACKEND_DONT_USE),flow/visor_fcp/backend.mk flow/visor_fcp/pre_cts.tcl flow/visor_fcp/post_cts.tcl flow/common/clock.tcl)
TOP_ROUTE_KEY := $(call top_key,$(TOP_CTS_KEY),flow/visor_fcp/route.mk flow/visor_fcp/pre_global_route.tcl)
TOP_FINAL_KEY := $(call top_key,$(TOP_ROUTE_KEY),/dev/null)
TOP_GDS_KEY := $(call top_key,$(TOP_FINAL_KEY),$(BANK_GDS))

TOP_STAGES := synth floorplan place cts route final gds

# Clear the stamps of a stage and of every stage after it
top_clear = rm -f $(foreach stage,$(wordlist $(1),99,$(TOP_STAGES)),$(TOP_STAMPS)/$(stage).*)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gds top-congestion top-image top-routed-image top-check top-early

top-synth: $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)

# A later stage's key is known only once the netlist stands, so make reads
# the keys again after the synthesis.
TOP_LATER := floorplan place cts route final gds

$(addprefix top-,$(TOP_LATER)): top-synth
	@$(MAKE) --no-print-directory $@-stamp

.PHONY: $(addsuffix -stamp,$(addprefix top-,$(TOP_LATER)))
top-floorplan-stamp: $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
top-place-stamp: $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
top-cts-stamp: $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
top-route-stamp: $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
top-final-stamp: $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
top-gds-stamp: $(TOP_STAMPS)/gds.$(TOP_GDS_KEY)

# STAGES
$(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY):
	rm -f $(TOP_STAMPS)/synth.*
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
	$(TOP_BACKEND_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/route.$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
	$(call top_clear,5)
	$(TOP_BACKEND_ORFS) do-5_1_grt
	$(TOP_BACKEND_ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(TOP_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP_STAMPS)/final.$(TOP_FINAL_KEY): | $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
	$(call top_clear,6)
	$(TOP_BACKEND_ORFS) do-finish
	touch $@

# The window memories have no layout of their own, and the partitions come
# from their own GDS.
$(TOP_STAMPS)/gds.$(TOP_GDS_KEY): | $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
	rm -f $(TOP_STAMPS)/gds.*
	$(TOP_BACKEND_ORFS) GDS_ALLOW_EMPTY='fake.*' ADDITIONAL_GDS=$(BANK_GDS) do-gds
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

top-routed-image: top-eco-gds
	LAYOUT_ODB=$(TOP_ECO_RESULTS)/6_final.odb LAYOUT_BOXES=$(TOP_WORK)/6_final.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/common/placement_boxes.tcl
	$(PYTHON_EXE) flow/common/routed_image.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_WORK)/6_final.boxes $(TOP_WORK)/visor_fcp_routed.png

# CLOCK TREE REPORT
# Insertion delay and skew over the registers, memories and partitions, with
# each partition's own tree from its view added to the arrival at its pin.
TOP_CLOCK_REPORT_ORFS = $(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_tree_report.tcl) \
	CLOCK_REPORT_BLOCK=fcp_bank CLOCK_REPORT_BLOCK_LIBS='slow $(BANK_VIEWS)/fcp_bank_slow.lib fast $(BANK_VIEWS)/fcp_bank_fast.lib' \
	CLOCK_REPORT_CONSTRAINTS=$(abspath constraints/visor_fcp_func.sdc)

.PHONY: top-clock-report top-cts-clock-report
top-clock-report: top-eco
	$(TOP_CLOCK_REPORT_ORFS) FLOW_VARIANT=eco RUN_LOG_NAME_STEM=clock_tree_final CLOCK_REPORT_DB=6_final.odb CLOCK_REPORT_SDC=6_final.sdc \
		CLOCK_REPORT_SPEF=$(TOP_ECO_RESULTS)/6_final.spef CLOCK_REPORT_FILE=$(TOP_ECO_REPORTS)/clock_tree_final.txt

top-cts-clock-report: top-cts
	$(TOP_CLOCK_REPORT_ORFS) RUN_LOG_NAME_STEM=clock_tree_cts CLOCK_REPORT_DB=4_cts.odb CLOCK_REPORT_SDC=4_cts.sdc \
		CLOCK_REPORT_FILE=$(TOP_REPORTS)/clock_tree_cts.txt

# CHECKS
top-check: top-place
	openroad -python -exit scripts/check_floorplan_top.py $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/floorplan_facts.json
	! python3 scripts/check_floorplan_top.py tests/cases/floorplan_top_bad.json

top-early: top-place
	signoff run signoff/visor_fcp.toml --early $(TOP_RESULTS)/3_place.odb --out $(abspath $(BUILD))/signoff/visor_fcp.early

# TRIAL OF THE TOP
# CI routes no partition, so it places the top on views of the placed
# partition. The views are written like the routed partition's, one a
# session, into a folder of their own, and the trial runs as variant trial.
BANK_TRIAL_VIEWS := $(BANK_WORK)/trial_views
TOP_TRIAL_RESULTS := $(TOP_WORK)/results/asap7/visor_fcp/trial
TOP_TRIAL_REPORTS := $(TOP_WORK)/reports/asap7/visor_fcp/trial

TRIAL_VIEWS_ORFS = $(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/trial_views.tcl) \
	LOG_DIR=$(BANK_TRIAL_VIEWS)/logs TRIAL_VIEWS=$(BANK_TRIAL_VIEWS) BANK_SDC_MODE=views

.PHONY: bank-trial-views top-trial-floorplan top-trial-place top-trial-check top-trial-early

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

top-trial-place: bank-trial-views
	$(MAKE) --no-print-directory top-place TOP_VARIANT=trial BANK_VIEWS=$(BANK_TRIAL_VIEWS)

top-trial-check: top-trial-place
	openroad -python -exit scripts/check_floorplan_top.py $(TOP_TRIAL_RESULTS)/3_place.odb $(TOP_TRIAL_REPORTS)/floorplan_facts.json
	! python3 scripts/check_floorplan_top.py tests/cases/floorplan_top_bad.json

top-trial-early: top-trial-place
	signoff run signoff/visor_fcp.toml --early $(TOP_TRIAL_RESULTS)/3_place.odb \
		-D bank_views=$(BUILD)/fcp_bank/trial_views --out $(abspath $(BUILD))/signoff/visor_fcp.trial.early

# FLAT TIMING
# Both levels' sign-off runs leave their final netlists and extractions.
TOP_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/visor_fcp
BANK_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/fcp_bank

.PHONY: top-flat
top-flat:
	failed=0; for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner TOP_OUT=$(TOP_SIGNOFF_OUT) BANK_OUT=$(BANK_SIGNOFF_OUT) \
		FLAT_REPORTS=$(TOP_REPORTS) sta -no_splash -exit scripts/flat_timing.tcl || failed=1; \
	done; done; exit $$failed

# ECO
# Slew, setup and hold repair of the routed top on its extraction, against
# the partition's final views, in a flow variant of its own, so that the
# routed base stays as the flow left it. The clock tree, the partitions and
# the memories stay where they are. The ECO database is the top's final
# result for sign-off and hand-off.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/visor_fcp/eco
TOP_ECO_REPORTS := $(TOP_WORK)/reports/asap7/visor_fcp/eco
TOP_ECO_STAMPS := $(TOP_WORK)/stamps/eco
TOP_ECO_ORFS = $(TOP_BACKEND_ORFS) FLOW_VARIANT=eco BANK_VIEWS=$(BANK_ECO_RESULTS)

TOP_ECO_ROUTE_KEY := $(call top_key,$(TOP_FINAL_KEY),flow/visor_fcp/eco.tcl flow/visor_fcp/report.tcl flow/visor_fcp/query.tcl flow/common/query.tcl constraints/visor_fcp_func.sdc $(BANK_ECO_RESULTS)/fcp_bank.lef $(BANK_ECO_RESULTS)/fcp_bank_slow.lib $(BANK_ECO_RESULTS)/fcp_bank_fast.lib)
TOP_ECO_KEY := $(call top_key,$(TOP_ECO_ROUTE_KEY),flow/visor_fcp/eco_swap.tcl flow/visor_fcp/rev_extract.tcl)
TOP_ECO_GDS_KEY := $(call top_key,$(TOP_ECO_KEY),$(BANK_ECO_RESULTS)/6_final.gds)

.PHONY: top-eco top-eco-gds top-eco-stamp top-eco-gds-stamp

top-eco top-eco-gds: top-synth bank-synth
	@$(MAKE) --no-print-directory $@-stamp

top-eco-stamp: $(TOP_ECO_STAMPS)/eco.$(TOP_ECO_KEY)
top-eco-gds-stamp: $(TOP_ECO_STAMPS)/gds.$(TOP_ECO_GDS_KEY)

# The routed ECO database is kept as 6_1_eco.odb. The threshold swaps on its
# extraction write 6_1_fill.odb, and the flow's final report extracts that
# and writes its netlist and DEF. The constraints are written by the ECO
# sessions, with the port budgets counted from the routed tree.
$(TOP_ECO_STAMPS)/route.$(TOP_ECO_ROUTE_KEY): | $(TOP_STAMPS)/final.$(TOP_FINAL_KEY) $(BANK_STAMPS)/eco_lef.$(BANK_ECO_LEF_KEY) $(BANK_STAMPS)/eco_lib.$(BANK_ECO_LIB_KEY)
	rm -f $(TOP_ECO_STAMPS)/route.* $(TOP_ECO_STAMPS)/eco.* $(TOP_ECO_STAMPS)/gds.*
	rm -rf $(TOP_ECO_RESULTS)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		TOP_BASE_RESULTS=$(TOP_RESULTS) ROUTE_THREADS=$(ROUTE_THREADS)
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_eco.odb
	mv $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_eco.sdc
	mkdir -p $(TOP_ECO_STAMPS) && touch $@

$(TOP_ECO_STAMPS)/eco.$(TOP_ECO_KEY): | $(TOP_ECO_STAMPS)/route.$(TOP_ECO_ROUTE_KEY)
	rm -f $(TOP_ECO_STAMPS)/eco.* $(TOP_ECO_STAMPS)/gds.*
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/eco_swap.tcl) RUN_LOG_NAME_STEM=6_0_eco_swap
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report
	touch $@

# The window memories have no layout of their own, and the partitions come
# from their final GDS.
$(TOP_ECO_STAMPS)/gds.$(TOP_ECO_GDS_KEY): | $(TOP_ECO_STAMPS)/eco.$(TOP_ECO_KEY) $(BANK_STAMPS)/eco.$(BANK_ECO_KEY)
	rm -f $(TOP_ECO_STAMPS)/gds.*
	$(TOP_ECO_ORFS) GDS_ALLOW_EMPTY='fake.*' ADDITIONAL_GDS=$(BANK_ECO_RESULTS)/6_final.gds do-gds
	touch $@
