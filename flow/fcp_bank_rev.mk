# REVISIONS OF THE PARTITION
# A revision is synthesized from its own RTL copy with the partition's
# settings, in a flow variant named after it. Its registers are compared with
# the base netlist's, and its patch is generated against the routed base and
# applied to it in the same variant, whose final database is the revision's.
BANK_REV_RESULTS = $(BANK_WORK)/results/asap7/fcp_bank/$(REV)
BANK_REV_NETLIST = $(BANK_REV_RESULTS)/1_2_yosys.v
BANK_REV_WORK = $(BANK_WORK)/rev/$(REV)
BANK_REV_RTL = $(addprefix $(abspath $(REV_DIR))/,$(BANK_RTL))
BANK_REV_ROUTE_THREADS ?= $(THREADS)
BANK_REV_LIBS = --platform $(FLOW_HOME)/platforms/asap7 --extra-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
BANK_REV_ECO_TOOLS := flow/eco/netlist.py flow/eco/changed_registers.py flow/eco/patch.py flow/eco/dump_netlist.tcl

BANK_REV_ORFS = $(BANK_ORFS) FLOW_VARIANT=$(REV)

# Scan outputs are tied in synthesis and stitched in layout.
BANK_REV_IGNORE = --ignore 'port:scan_out*'

# A partition's revision is small enough for the unbounded search of the
# patch, with each new register held alone before its bus. The registers named
# in the revision's copy_registers.txt take the revision's own cones, which the
# equivalence check can match cell by cell.
BANK_REV_PATCH_OPTIONS = --hold-alone-first --full-search
BANK_REV_COPY = eco/$(REV)/copy_registers.txt

BANK_REV_SYNTH_KEY = $(call bank_key,$(BANK_DONT_USE) $(REV),designs/fcp_bank.json eco/$(REV)/rtl.patch $(BANK_RTL) constraints/fcp_bank.sdc flow/fcp_bank/config.mk)
BANK_REV_DIFF_KEY = $(call bank_key,$(BANK_REV_SYNTH_KEY),$(BANK_NETLIST) $(BANK_REV_NETLIST) flow/eco/netlist.py flow/eco/changed_registers.py)
BANK_REV_PATCH_KEY = $(call bank_key,$(BANK_ECO_KEY) $(BANK_REV_SYNTH_KEY) $(BANK_REV_PATCH_OPTIONS),$(BANK_REV_NETLIST) $(BANK_REV_ECO_TOOLS) $(wildcard $(BANK_REV_COPY)))
# Nets routed again near a clock leaf whose slowest pin reaches this slew at
# SS before the edits keep twice the spacing (ps, the library unit).
BANK_REV_CLOCK_SLEW_NEAR = 60

BANK_REV_ECO_KEY = $(call bank_key,$(BANK_REV_PATCH_KEY) $(BANK_REV_CLOCK_SLEW_NEAR),flow/fcp_bank/rev_eco.tcl flow/common/report.tcl flow/common/query.tcl)
BANK_REV_PATHS_KEY = $(call bank_key,$(BANK_REV_ECO_KEY),flow/fcp_bank/rev_paths.tcl constraints/fcp_bank.sdc)

.PHONY: bank-rev-synth bank-rev-diff bank-rev-patch bank-rev-eco bank-rev-paths
.PHONY: bank-rev-diff-stamp bank-rev-patch-stamp bank-rev-eco-stamp bank-rev-paths-stamp

bank-rev-synth: rev-rtl-check
	@$(MAKE) --no-print-directory $(BANK_STAMPS)/$(REV)_synth.$(BANK_REV_SYNTH_KEY)

# The later keys hash the revision's netlist, so make reads them again once
# it stands.
bank-rev-diff bank-rev-patch bank-rev-eco bank-rev-paths: bank-rev-synth bank-synth
	@$(MAKE) --no-print-directory $@-stamp

bank-rev-diff-stamp: $(BANK_STAMPS)/$(REV)_diff.$(BANK_REV_DIFF_KEY)
bank-rev-patch-stamp: $(BANK_STAMPS)/$(REV)_patch.$(BANK_REV_PATCH_KEY)
bank-rev-eco-stamp: $(BANK_STAMPS)/$(REV)_eco.$(BANK_REV_ECO_KEY)
bank-rev-paths-stamp: $(BANK_STAMPS)/$(REV)_paths.$(BANK_REV_PATHS_KEY)

.PHONY: rev-rtl-check
rev-rtl-check:
	test "$(REV)" != base
	test -f eco/$(REV)/rtl.patch
	$(MAKE) --no-print-directory rev-rtl REV=$(REV)

# SYNTHESIS
$(BANK_STAMPS)/$(REV)_synth.$(BANK_REV_SYNTH_KEY):
	rm -f $(BANK_STAMPS)/$(REV)_*
	rm -rf $(BANK_REV_RESULTS)
	$(BANK_REV_ORFS) VERILOG_FILES='$(BANK_REV_RTL)' do-yosys-canonicalize do-yosys
	mkdir -p $(BANK_STAMPS) && touch $@

# CHANGED REGISTERS
# The proof pairs registers by name and fails where a register that the
# simulation found equal stays unproven, or the reverse.
$(BANK_STAMPS)/$(REV)_diff.$(BANK_REV_DIFF_KEY): | $(BANK_STAMPS)/$(REV)_synth.$(BANK_REV_SYNTH_KEY)
	rm -f $(BANK_STAMPS)/$(REV)_diff.*
	mkdir -p $(BANK_REV_WORK)/diff
	python3 flow/eco/changed_registers.py --base $(BANK_NETLIST) --revision $(BANK_REV_NETLIST) --top fcp_bank \
		$(BANK_REV_LIBS) $(BANK_REV_IGNORE) --work $(BANK_REV_WORK)/diff --prove | tee $(BANK_REV_WORK)/diff.log
	grep -q '^CHANGED REGISTERS PROVED' $(BANK_REV_WORK)/diff.log
	touch $@

# The case claims one changed register equal, and the proof must fail.
.PHONY: bank-rev-diff-case
bank-rev-diff-case:
	mkdir -p $(BANK_REV_WORK)/diff_case
	! python3 flow/eco/changed_registers.py --base $(BANK_NETLIST) --revision $(BANK_REV_NETLIST) --top fcp_bank \
		$(BANK_REV_LIBS) $(BANK_REV_IGNORE) --work $(BANK_REV_WORK)/diff_case --prove \
		--claim-equal "$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["changed"][0])' $(BANK_REV_WORK)/diff/changed_registers.json)" \
		> $(BANK_REV_WORK)/diff_case.log
	grep '^CHANGED REGISTERS FAIL' $(BANK_REV_WORK)/diff_case.log
	@echo "bank-rev-diff-case: the proof failed on a changed register claimed equal, as it should"

# PATCH
$(BANK_STAMPS)/$(REV)_patch.$(BANK_REV_PATCH_KEY): | $(BANK_STAMPS)/$(REV)_synth.$(BANK_REV_SYNTH_KEY) $(BANK_STAMPS)/eco.$(BANK_ECO_KEY)
	rm -f $(BANK_STAMPS)/$(REV)_patch.* $(BANK_STAMPS)/$(REV)_eco.* $(BANK_STAMPS)/$(REV)_paths.*
	mkdir -p $(BANK_REV_WORK)/patch
	ECO_DUMP_DB=$(BANK_ECO_RESULTS)/6_final.odb ECO_DUMP_FILE=$(BANK_REV_WORK)/patch/base_netlist.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/eco/dump_netlist.tcl
	python3 flow/eco/patch.py --base-dump $(BANK_REV_WORK)/patch/base_netlist.txt --revision $(BANK_REV_NETLIST) --top fcp_bank \
		$(BANK_REV_LIBS) $(BANK_REV_IGNORE) --prefix $(REV) --work $(BANK_REV_WORK)/patch \
		$(BANK_REV_PATCH_OPTIONS) $(if $(wildcard $(BANK_REV_COPY)),--copy-registers $(BANK_REV_COPY)) --prove | tee $(BANK_REV_WORK)/patch.log
	grep -q '^PATCH PASS' $(BANK_REV_WORK)/patch.log
	touch $@

# ECO STAGE
# The routed base takes the patch in the revision's own flow variant, and the
# flow's report and GDS steps finish it there, as for the closure ECO.
$(BANK_STAMPS)/$(REV)_eco.$(BANK_REV_ECO_KEY): | $(BANK_STAMPS)/$(REV)_patch.$(BANK_REV_PATCH_KEY)
	rm -f $(BANK_STAMPS)/$(REV)_eco.* $(BANK_STAMPS)/$(REV)_paths.*
	rm -f $(BANK_REV_RESULTS)/6_*
	$(BANK_REV_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/rev_eco.tcl) RUN_LOG_NAME_STEM=6_0_rev_eco \
		BANK_BASE_RESULTS=$(BANK_ECO_RESULTS) BANK_REV_PATCH=$(BANK_REV_WORK)/patch/patch.tcl \
		BANK_REV_CHANGES=$(BANK_REV_WORK)/patch/changes.csv BANK_REV_ROUTE_THREADS=$(BANK_REV_ROUTE_THREADS) \
		BANK_REV_CLOCK_SLEW_NEAR=$(BANK_REV_CLOCK_SLEW_NEAR)
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_REV_RESULTS)/6_1_fill.sdc
	cp $(BANK_ECO_RESULTS)/6_final.sdc $(BANK_REV_RESULTS)/6_final.sdc
	$(BANK_REV_ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory bank-rev-route-check REV=$(REV)
	$(MAKE) --no-print-directory bank-rev-check REV=$(REV)
	touch $@

# The route of a revision is judged by sign-off's routing check of the final
# database, since the router's own last markers also name the old places of
# base wires that it moved.
.PHONY: bank-rev-route-check
bank-rev-route-check:
	signoff run signoff/fcp_bank_$(REV).toml --only routing -j $(THREADS) --out $(abspath $(BUILD))/signoff/fcp_bank_$(REV)_routing \
		| tee $(BANK_REV_WORK)/route_check.log
	grep -q '^PASS  routing' $(BANK_REV_WORK)/route_check.log

# VIEWS
# The revision's abstract and each corner's Liberty, one session each, as for
# the base
BANK_REV_LEF_KEY = $(call bank_key,$(BANK_REV_ECO_KEY),flow/fcp_bank/views.tcl)
BANK_REV_LIB_KEY = $(call bank_key,$(BANK_REV_ECO_KEY),flow/fcp_bank/views.tcl constraints/fcp_bank.sdc)

.PHONY: bank-rev-views bank-rev-views-stamp
bank-rev-views: bank-rev-synth bank-synth
	@$(MAKE) --no-print-directory $@-stamp

bank-rev-views-stamp: $(BANK_STAMPS)/$(REV)_lef.$(BANK_REV_LEF_KEY) $(BANK_STAMPS)/$(REV)_lib.$(BANK_REV_LIB_KEY)

$(BANK_STAMPS)/$(REV)_lef.$(BANK_REV_LEF_KEY): | $(BANK_STAMPS)/$(REV)_eco.$(BANK_REV_ECO_KEY)
	rm -f $(BANK_STAMPS)/$(REV)_lef.*
	$(BANK_REV_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/views.tcl) RUN_LOG_NAME_STEM=7_lef BANK_VIEW=lef
	touch $@

$(BANK_STAMPS)/$(REV)_lib.$(BANK_REV_LIB_KEY): | $(BANK_STAMPS)/$(REV)_eco.$(BANK_REV_ECO_KEY)
	rm -f $(BANK_STAMPS)/$(REV)_lib.*
	$(foreach entry,$(BANK_VIEW_CORNERS), \
		$(BANK_REV_ORFS) run RUN_SCRIPT=$(abspath flow/fcp_bank/views.tcl) RUN_LOG_NAME_STEM=7_lib_$(lastword $(subst :, ,$(entry))) \
			CORNERS=$(firstword $(subst :, ,$(entry))) BANK_VIEW=$(lastword $(subst :, ,$(entry))) BANK_SDC_MODE=views &&) true
	touch $@

# FUNCTION OF THE RESULT
# The final database is simulated against the revision's netlist at every
# register, macro pin and port. The case runs the same check on the routed
# base, which must fail.
.PHONY: bank-rev-check bank-rev-check-case
BANK_REV_CHECK = python3 flow/eco/patch.py --check --revision $(BANK_REV_NETLIST) --top fcp_bank \
	$(BANK_REV_LIBS) $(BANK_REV_IGNORE) --prefix $(REV)

bank-rev-check:
	mkdir -p $(BANK_REV_WORK)/check
	ECO_DUMP_DB=$(BANK_REV_RESULTS)/6_final.odb ECO_DUMP_FILE=$(BANK_REV_WORK)/check/final_netlist.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/eco/dump_netlist.tcl
	$(BANK_REV_CHECK) --base-dump $(BANK_REV_WORK)/check/final_netlist.txt --work $(BANK_REV_WORK)/check | tee $(BANK_REV_WORK)/check.log
	grep -q '^PATCH CHECK PASS' $(BANK_REV_WORK)/check.log

bank-rev-check-case:
	mkdir -p $(BANK_REV_WORK)/check_case
	ECO_DUMP_DB=$(BANK_ECO_RESULTS)/6_final.odb ECO_DUMP_FILE=$(BANK_REV_WORK)/check_case/base_netlist.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/eco/dump_netlist.tcl
	! $(BANK_REV_CHECK) --base-dump $(BANK_REV_WORK)/check_case/base_netlist.txt --work $(BANK_REV_WORK)/check_case > $(BANK_REV_WORK)/check_case.log
	grep '^PATCH CHECK FAIL' $(BANK_REV_WORK)/check_case.log
	@echo "bank-rev-check-case: the check failed on the routed base, as it should"

# SETUP AND HOLD
# The ten worst paths at SS and at FF on the flow's extraction of the
# revision, beside the same report on the routed base
$(BANK_STAMPS)/$(REV)_paths.$(BANK_REV_PATHS_KEY): | $(BANK_STAMPS)/$(REV)_eco.$(BANK_REV_ECO_KEY)
	rm -f $(BANK_STAMPS)/$(REV)_paths.*
	for corner in slow fast; do \
		PATHS_CORNER=$$corner PATHS_RESULTS=$(BANK_REV_RESULTS) PATHS_REPORT=$(BANK_REV_WORK)/paths_$$corner.rpt \
			sta -no_splash -exit flow/fcp_bank/rev_paths.tcl || exit 1; \
		PATHS_CORNER=$$corner PATHS_RESULTS=$(BANK_ECO_RESULTS) PATHS_REPORT=$(BANK_REV_WORK)/base_paths_$$corner.rpt \
			sta -no_splash -exit flow/fcp_bank/rev_paths.tcl || exit 1; \
	done
	touch $@

# PICTURE
.PHONY: bank-rev-routed-image
bank-rev-routed-image:
	LAYOUT_ODB=$(BANK_REV_RESULTS)/6_final.odb LAYOUT_BOXES=$(BANK_REV_WORK)/6_final.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/common/placement_boxes.tcl
	$(PYTHON_EXE) flow/common/routed_image.py $(BANK_REV_RESULTS)/6_final.gds $(BANK_REV_WORK)/6_final.boxes $(BANK_REV_WORK)/fcp_bank_$(REV)_routed.png

# COUNT OF THE REVISION
# The instance count against the routed base, with the stage's change list
.PHONY: bank-rev-count

bank-rev-count:
	mkdir -p $(BANK_REV_WORK)
	$(MAKE) --no-print-directory eco-count BASE_DEF=$(BANK_ECO_RESULTS)/6_final.def REV_DEF=$(BANK_REV_RESULTS)/6_final.def \
		ECO_LIST=$(BANK_REV_RESULTS)/changes.csv | tee $(BANK_REV_WORK)/eco_count.log
