BANK_WORK := $(abspath $(BUILD))/fcp_bank
BANK_STAMPS := $(BANK_WORK)/stamps
BANK_RESULTS := $(BANK_WORK)/results/asap7/fcp_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/fcp_bank/base
BANK_CONFIG := $(abspath flow/fcp_bank/config.mk)
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fcp_bank.json"))["files"]))')

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ROUTE_THREADS ?= 8

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(BANK_DONT_USE)'

# STAGE KEYS
# A stage is named by a hash of its inputs' content and of the key of the
# stage before it, so a fresh checkout with new dates rebuilds nothing, and
# any edit rebuilds from the first stage that reads it. The stages after
# synthesis hash the synthesized netlist itself, so an RTL edit that leaves
# the netlist unchanged (a comment, an assertion) costs only the synthesis.
bank_key = $(shell (echo '$(1)'; cat $(2) 2>/dev/null) | sha1sum | cut -c1-16)

BANK_SYNTH_KEY := $(call bank_key,$(BANK_DONT_USE),designs/fcp_bank.json $(BANK_RTL) constraints/fcp_bank.sdc flow/fcp_bank/config.mk)
BANK_NETLIST := $(BANK_RESULTS)/1_2_yosys.v
BANK_FLOORPLAN_KEY := $(call bank_key,$(BANK_DONT_USE),$(BANK_NETLIST) constraints/fcp_bank.sdc flow/fcp_bank/config.mk flow/fcp_bank/io.tcl flow/fcp_bank/floorplan.tcl flow/fcp_bank/scan_swap.tcl flow/fcp_bank/pdn.tcl flow/common/query.tcl flow/common/scan.tcl flow/common/parasitics.tcl flow/fcp_bank/wire_rc.tcl)
BANK_PLACE_KEY := $(call bank_key,$(BANK_FLOORPLAN_KEY),flow/fcp_bank/scan_stitch.tcl flow/fcp_bank/place_repair.tcl flow/common/report.tcl)
BANK_CTS_KEY := $(call bank_key,$(BANK_PLACE_KEY),flow/fcp_bank/backend.mk flow/fcp_bank/pre_cts.tcl flow/fcp_bank/post_cts.tcl flow/common/clock.tcl)
BANK_ROUTE_KEY := $(call bank_key,$(BANK_CTS_KEY),/dev/null)
BANK_FINAL_KEY := $(call bank_key,$(BANK_ROUTE_KEY),/dev/null)
BANK_GDS_KEY := $(call bank_key,$(BANK_FINAL_KEY),/dev/null)
BANK_LEF_KEY := $(call bank_key,$(BANK_FINAL_KEY),flow/fcp_bank/views.tcl)
BANK_LIB_KEY := $(call bank_key,$(BANK_FINAL_KEY),flow/fcp_bank/views.tcl constraints/fcp_bank.sdc)

BANK_STAGES := synth floorplan place cts route final gds lef lib

# Clear the stamps of a stage and of every stage after it
bank_clear = rm -f $(foreach stage,$(wordlist $(1),99,$(BANK_STAGES)),$(BANK_STAMPS)/$(stage).*)

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-gds bank-lef bank-lib bank-abstract bank-views

bank-synth: $(BANK_STAMPS)/synth.$(BANK_SYNTH_KEY)

# A later stage's key is known only once the netlist stands, so make reads
# the keys again after the synthesis.
BANK_LATER := floorplan place cts route final gds lef lib

$(addprefix bank-,$(BANK_LATER)): bank-synth
	@$(MAKE) --no-print-directory $@-stamp

.PHONY: $(addsuffix -stamp,$(addprefix bank-,$(BANK_LATER)))
bank-floorplan-stamp: $(BANK_STAMPS)/floorplan.$(BANK_FLOORPLAN_KEY)
bank-place-stamp: $(BANK_STAMPS)/place.$(BANK_PLACE_KEY)
bank-cts-stamp: $(BANK_STAMPS)/cts.$(BANK_CTS_KEY)
bank-route-stamp: $(BANK_STAMPS)/route.$(BANK_ROUTE_KEY)
bank-final-stamp: $(BANK_STAMPS)/final.$(BANK_FINAL_KEY)
bank-gds-stamp: $(BANK_STAMPS)/gds.$(BANK_GDS_KEY)
bank-lef-stamp: $(BANK_STAMPS)/lef.$(BANK_LEF_KEY)
bank-lib-stamp: $(BANK_STAMPS)/lib.$(BANK_LIB_KEY)
bank-abstract: bank-lef bank-lib

# STAGES
$(BANK_STAMPS)/synth.$(BANK_SYNTH_KEY):
	rm -f $(BANK_STAMPS)/synth.*
	rm -f $(BANK_RESULTS)/clock_period.txt
	$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(BANK_STAMPS) && touch $@

$(BANK_STAMPS)/floorplan.$(BANK_FLOORPLAN_KEY): | $(BANK_STAMPS)/synth.$(BANK_SYNTH_KEY)
	$(call bank_clear,2)
	$(BANK_ORFS) do-floorplan
	touch $@

$(BANK_STAMPS)/place.$(BANK_PLACE_KEY): | $(BANK_STAMPS)/floorplan.$(BANK_FLOORPLAN_KEY)
	$(call bank_clear,3)
	$(BANK_ORFS) do-place
	touch $@

$(BANK_STAMPS)/cts.$(BANK_CTS_KEY): | $(BANK_STAMPS)/place.$(BANK_PLACE_KEY)
	$(call bank_clear,4)
	$(BANK_ORFS) do-cts
	touch $@

# Only the detailed route runs on eight threads.
$(BANK_STAMPS)/route.$(BANK_ROUTE_KEY): | $(BANK_STAMPS)/cts.$(BANK_CTS_KEY)
	$(call bank_clear,5)
	$(BANK_ORFS) do-5_1_grt
	$(BANK_ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(BANK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(BANK_STAMPS)/final.$(BANK_FINAL_KEY): | $(BANK_STAMPS)/route.$(BANK_ROUTE_KEY)
	$(call bank_clear,6)
	$(BANK_ORFS) do-finish
	touch $@

$(BANK_STAMPS)/gds.$(BANK_GDS_KEY): | $(BANK_STAMPS)/final.$(BANK_FINAL_KEY)
	rm -f $(BANK_STAMPS)/gds.*
	$(BANK_ORFS) do-gds
	touch $@

# VIEWS
# The abstract and each corner's Liberty come from sessions of their own, and
# the Liberty from the constraints without the clock port's driving cell.
$(BANK_STAMPS)/lef.$(BANK_LEF_KEY): | $(BANK_STAMPS)/final.$(BANK_FINAL_KEY)
	rm -f $(BANK_STAMPS)/lef.*
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/views.tcl) RUN_LOG_NAME_STEM=7_lef BANK_VIEW=lef
	touch $@

BANK_VIEW_CORNERS := slow:slow typical:typ fast:fast

$(BANK_STAMPS)/lib.$(BANK_LIB_KEY): | $(BANK_STAMPS)/final.$(BANK_FINAL_KEY)
	rm -f $(BANK_STAMPS)/lib.*
	$(foreach entry,$(BANK_VIEW_CORNERS), \
		$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/views.tcl) RUN_LOG_NAME_STEM=7_lib_$(lastword $(subst :, ,$(entry))) \
			CORNERS=$(firstword $(subst :, ,$(entry))) BANK_VIEW=$(lastword $(subst :, ,$(entry))) BANK_SDC_MODE=views &&) true
	touch $@

# Hand-off set: layout, abstract, timing views, netlist, parasitics and the
# constraints as the flow wrote them
BANK_HANDOFF := $(BANK_WORK)/views

bank-views: bank-gds bank-lef bank-lib
	mkdir -p $(BANK_HANDOFF)
	cp $(BANK_RESULTS)/6_final.gds $(BANK_HANDOFF)/fcp_bank.gds
	cp $(BANK_RESULTS)/fcp_bank.lef $(BANK_RESULTS)/fcp_bank_slow.lib $(BANK_RESULTS)/fcp_bank_typ.lib $(BANK_RESULTS)/fcp_bank_fast.lib $(BANK_HANDOFF)/
	cp $(BANK_RESULTS)/6_final.v $(BANK_HANDOFF)/fcp_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(BANK_HANDOFF)/fcp_bank.spef
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_HANDOFF)/fcp_bank.sdc

# CHECKS
.PHONY: bank-floorplan-check bank-floorplan-check-case bank-early

bank-floorplan-check: bank-place
	BANK_ODB=$(BANK_RESULTS)/3_place.odb BANK_CONFIG=$(BANK_CONFIG) \
		openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan_bank.tcl

# The check must reject a placement whose memory turned and whose pin moved.
bank-floorplan-check-case: bank-place
	mkdir -p $(BANK_WORK)/cases
	BANK_ODB=$(BANK_RESULTS)/3_place.odb BANK_BAD_ODB=$(BANK_WORK)/cases/bad_floorplan.odb \
		openroad -no_init -no_splash -exit tests/cases/bank_bad_floorplan.tcl
	if BANK_ODB=$(BANK_WORK)/cases/bad_floorplan.odb BANK_CONFIG=$(BANK_CONFIG) \
		openroad -no_init -no_splash -exit scripts/check_floorplan_bank.tcl; then \
		echo "bank-floorplan-check-case: the check passed a bad floorplan"; exit 1; \
	else \
		echo "bank-floorplan-check-case: the check rejected the bad floorplan, as it must"; \
	fi

bank-early: bank-place
	signoff run signoff/fcp_bank.toml --early $(BANK_RESULTS)/3_place.odb --out $(BUILD)/signoff/fcp_bank.early

# VIEWS OF THE PLACEMENT
.PHONY: bank-trial-route bank-image bank-routed-image

bank-trial-route: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/trial_route.tcl) RUN_LOG_NAME_STEM=bank_trial_route

bank-image: bank-place
	LAYOUT_ODB=$(BANK_RESULTS)/3_place.odb LAYOUT_BOXES=$(BANK_WORK)/3_place.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/common/placement_boxes.tcl
	$(PYTHON_EXE) flow/common/layout_image.py $(BANK_WORK)/3_place.boxes $(BANK_WORK)/fcp_bank_placed.png

bank-routed-image: bank-gds
	LAYOUT_ODB=$(BANK_RESULTS)/6_final.odb LAYOUT_BOXES=$(BANK_WORK)/6_final.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/common/placement_boxes.tcl
	$(PYTHON_EXE) flow/common/routed_image.py $(BANK_RESULTS)/6_final.gds $(BANK_WORK)/6_final.boxes $(BANK_WORK)/fcp_bank_routed.png

# ECO
# Slew, setup and hold repair on the routed partition, in a flow variant of
# its own, so that the routed base stays as the flow left it. The ECO
# database is the partition's final result: sign-off, views and hand-off read
# it from BANK_ECO_RESULTS.
BANK_ECO_RESULTS := $(BANK_WORK)/results/asap7/fcp_bank/eco
BANK_ECO_ORFS = $(BANK_ORFS) FLOW_VARIANT=eco

BANK_ECO_KEY := $(call bank_key,$(BANK_FINAL_KEY),flow/fcp_bank/eco.tcl flow/common/report.tcl flow/common/query.tcl)
BANK_ECO_LEF_KEY := $(call bank_key,$(BANK_ECO_KEY),flow/fcp_bank/views.tcl)
BANK_ECO_LIB_KEY := $(call bank_key,$(BANK_ECO_KEY),flow/fcp_bank/views.tcl constraints/fcp_bank.sdc)

.PHONY: bank-eco bank-eco-lef bank-eco-lib bank-eco-views bank-eco-stamp bank-eco-lef-stamp bank-eco-lib-stamp

bank-eco bank-eco-lef bank-eco-lib: bank-synth
	@$(MAKE) --no-print-directory $@-stamp

bank-eco-stamp: $(BANK_STAMPS)/eco.$(BANK_ECO_KEY)
bank-eco-lef-stamp: $(BANK_STAMPS)/eco_lef.$(BANK_ECO_LEF_KEY)
bank-eco-lib-stamp: $(BANK_STAMPS)/eco_lib.$(BANK_ECO_LIB_KEY)

# The constraints go with the database unchanged, since the ECO edits no
# port or clock. Extraction, netlist and DEF come from the flow's final report.
$(BANK_STAMPS)/eco.$(BANK_ECO_KEY): | $(BANK_STAMPS)/final.$(BANK_FINAL_KEY)
	rm -f $(BANK_STAMPS)/eco.* $(BANK_STAMPS)/eco_lef.* $(BANK_STAMPS)/eco_lib.*
	rm -rf $(BANK_ECO_RESULTS)
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco BANK_BASE_RESULTS=$(BANK_RESULTS)
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_1_fill.sdc
	cp $(BANK_RESULTS)/6_final.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ECO_ORFS) do-6_report do-gds
	touch $@

$(BANK_STAMPS)/eco_lef.$(BANK_ECO_LEF_KEY): | $(BANK_STAMPS)/eco.$(BANK_ECO_KEY)
	rm -f $(BANK_STAMPS)/eco_lef.*
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/views.tcl) RUN_LOG_NAME_STEM=7_lef BANK_VIEW=lef
	touch $@

$(BANK_STAMPS)/eco_lib.$(BANK_ECO_LIB_KEY): | $(BANK_STAMPS)/eco.$(BANK_ECO_KEY)
	rm -f $(BANK_STAMPS)/eco_lib.*
	$(foreach entry,$(BANK_VIEW_CORNERS), \
		$(BANK_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/views.tcl) RUN_LOG_NAME_STEM=7_lib_$(lastword $(subst :, ,$(entry))) \
			CORNERS=$(firstword $(subst :, ,$(entry))) BANK_VIEW=$(lastword $(subst :, ,$(entry))) BANK_SDC_MODE=views &&) true
	touch $@

# The hand-off set is the ECO's. The top reads the same files from
# BANK_ECO_RESULTS.
bank-eco-views: bank-eco-lef bank-eco-lib
	mkdir -p $(BANK_HANDOFF)
	cp $(BANK_ECO_RESULTS)/6_final.gds $(BANK_HANDOFF)/fcp_bank.gds
	cp $(BANK_ECO_RESULTS)/fcp_bank.lef $(BANK_ECO_RESULTS)/fcp_bank_slow.lib $(BANK_ECO_RESULTS)/fcp_bank_typ.lib $(BANK_ECO_RESULTS)/fcp_bank_fast.lib $(BANK_HANDOFF)/
	cp $(BANK_ECO_RESULTS)/6_final.v $(BANK_HANDOFF)/fcp_bank.v
	cp $(BANK_ECO_RESULTS)/6_final.spef $(BANK_HANDOFF)/fcp_bank.spef
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_HANDOFF)/fcp_bank.sdc
