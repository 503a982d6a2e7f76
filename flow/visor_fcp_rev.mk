# REVISIONS OF THE TOP
# A revision of the top is synthesized from its own RTL copy with the top's
# settings and the partition as a black box, in a flow variant named after it.
# Its registers are compared with the base netlist's, and its patch is
# generated against the routed top and applied to it in the same variant,
# whose final database is the revision's.
TOP_REV_RESULTS = $(TOP_WORK)/results/asap7/visor_fcp/$(REV)
TOP_REV_REPORTS = $(TOP_WORK)/reports/asap7/visor_fcp/$(REV)
TOP_REV_STAMPS = $(TOP_WORK)/stamps/$(REV)
TOP_REV_NETLIST = $(TOP_REV_RESULTS)/1_2_yosys.v
TOP_REV_WORK = $(TOP_WORK)/rev/$(REV)
TOP_REV_SOURCES := $(shell python3 flow/visor_fcp/top_sources.py .)
TOP_REV_RTL = $(addprefix $(abspath $(REV_DIR))/,$(TOP_REV_SOURCES))
TOP_BASE_NETLIST := $(TOP_RESULTS)/1_2_yosys.v

TOP_REV_ECO_TOOLS := flow/eco/netlist.py flow/eco/changed_registers.py flow/eco/patch.py flow/eco/dump_netlist.tcl \
	flow/eco/threshold_search.py flow/eco/threshold_patch.py

# The partition and the window memories are black boxes, known by their
# Liberty. Scan outputs are tied in synthesis and stitched in layout.
TOP_REV_LIBS = --platform $(FLOW_HOME)/platforms/asap7 --extra-lib $(BANK_ECO_RESULTS)/fcp_bank_slow.lib \
	--extra-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
TOP_REV_IGNORE = --ignore 'port:scan_out*'

# The tracker's conditions span 48 entries, which uniform values never fill,
# and the control's recoded state machine has registers without names.
TOP_REV_OPTIONS = --weighted --pair-anonymous
TOP_REV_PATTERNS = $(if $(wildcard $(TOP_REV_WORK)/diff/patterns.json),--patterns $(TOP_REV_WORK)/diff/patterns.json)

TOP_REV_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(REV) BANK_VIEWS=$(BANK_ECO_RESULTS)
TOP_REV_BACKEND_ORFS = $(TOP_BACKEND_ORFS) FLOW_VARIANT=$(REV) BANK_VIEWS=$(BANK_ECO_RESULTS)

TOP_REV_SYNTH_KEY = $(call top_key,$(TOP_DONT_USE) $(REV),design.json designs/fcp_bank.json eco/$(REV)/rtl.patch $(TOP_RTL) $(BANK_ECO_RESULTS)/fcp_bank_slow.lib constraints/visor_fcp_func.sdc flow/visor_fcp/config.mk flow/visor_fcp/top_sources.py flow/eco/name_states.py $(TOP_BASE_NETLIST))

TOP_REV_DIFF_KEY = $(call top_key,$(TOP_REV_SYNTH_KEY),$(TOP_BASE_NETLIST) $(TOP_REV_NETLIST) flow/eco/netlist.py flow/eco/changed_registers.py)

TOP_REV_PATCH_KEY = $(call top_key,$(TOP_ECO_KEY) $(TOP_REV_SYNTH_KEY),$(TOP_REV_NETLIST) $(TOP_REV_ECO_TOOLS) $(TOP_REV_WORK)/diff/patterns.json)

TOP_REV_ECO_KEY = $(call top_key,$(TOP_REV_PATCH_KEY),flow/visor_fcp/rev_patch.tcl flow/visor_fcp/rev_swaps.tcl flow/visor_fcp/rev_timing.tcl flow/visor_fcp/rev_extract.tcl flow/visor_fcp/report.tcl flow/visor_fcp/query.tcl flow/common/query.tcl constraints/visor_fcp_func.sdc)
TOP_REV_GDS_KEY = $(call top_key,$(TOP_REV_ECO_KEY),$(BANK_ECO_RESULTS)/6_final.gds)

.PHONY: top-rev-synth top-rev-diff top-rev-patch top-rev-eco top-rev-gds
.PHONY: top-rev-diff-stamp top-rev-patch-stamp top-rev-eco-stamp top-rev-gds-stamp

top-rev-synth: top-rev-rtl top-synth
	@$(MAKE) --no-print-directory $(TOP_REV_STAMPS)/synth.$(TOP_REV_SYNTH_KEY)

# The revision's RTL copy is replaced only when its content changes, so that
# a sign-off run that reads it can go on while a later stage starts.
.PHONY: top-rev-rtl
top-rev-rtl:
	test "$(REV)" != base
	test -f eco/$(REV)/rtl.patch
	mkdir -p $(BUILD)/rev
	copy=$$(mktemp -d $(BUILD)/rev/.$(REV).XXXXXX) && cp -r rtl $$copy/rtl && \
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $$copy < eco/$(REV)/rtl.patch > /dev/null && \
	if diff -r -q $$copy $(REV_DIR) > /dev/null 2>&1; then rm -rf $$copy; else rm -rf $(REV_DIR) && mv $$copy $(REV_DIR); fi

# The later keys hash the revision's netlist, so make reads them again once
# it stands.
top-rev-diff top-rev-patch top-rev-eco top-rev-gds: top-rev-synth top-synth bank-synth
	@$(MAKE) --no-print-directory $@-stamp

top-rev-diff-stamp: $(TOP_REV_STAMPS)/diff.$(TOP_REV_DIFF_KEY)
top-rev-patch-stamp: $(TOP_REV_STAMPS)/patch.$(TOP_REV_PATCH_KEY)
top-rev-eco-stamp: $(TOP_REV_STAMPS)/eco.$(TOP_REV_ECO_KEY)
top-rev-gds-stamp: $(TOP_REV_STAMPS)/gds.$(TOP_REV_GDS_KEY)

# SYNTHESIS
# Registers that synthesis leaves without a name, such as the copies of the
# window's check address, are numbered anew in the revision. Each takes the
# name of the base register whose next state and loads it matches, so that
# every later step and sign-off pair them by name. Run 33 paired the control's
# recoded state registers, before -nofsm, by rank, and sign-off found the
# control's outputs wrong.
$(TOP_REV_STAMPS)/synth.$(TOP_REV_SYNTH_KEY):
	rm -rf $(TOP_REV_STAMPS) $(TOP_REV_RESULTS)
	$(TOP_REV_ORFS) VERILOG_FILES='$(TOP_REV_RTL)' do-yosys-canonicalize do-yosys
	mkdir -p $(TOP_REV_WORK)/names
	python3 flow/eco/name_states.py --base $(TOP_BASE_NETLIST) --revision $(TOP_REV_NETLIST) --top visor_fcp \
		$(TOP_REV_LIBS) --work $(TOP_REV_WORK)/names | tee $(TOP_REV_WORK)/names.log
	grep -q '^NAME STATES PASS' $(TOP_REV_WORK)/names.log
	mkdir -p $(TOP_REV_STAMPS) && touch $@

# CHANGED REGISTERS
# Each failed proof adds its counterexample to the patterns, which stay in the
# work folder, so a later run starts from what an earlier one learned.
$(TOP_REV_STAMPS)/diff.$(TOP_REV_DIFF_KEY): | $(TOP_REV_STAMPS)/synth.$(TOP_REV_SYNTH_KEY)
	rm -f $(TOP_REV_STAMPS)/diff.*
	mkdir -p $(TOP_REV_WORK)/diff
	python3 flow/eco/changed_registers.py --base $(TOP_BASE_NETLIST) --revision $(TOP_REV_NETLIST) --top visor_fcp \
		$(TOP_REV_LIBS) $(TOP_REV_IGNORE) $(TOP_REV_OPTIONS) --work $(TOP_REV_WORK)/diff --prove --learn 40 \
		$(if $(wildcard $(TOP_REV_WORK)/diff/patterns.json),--patterns $(TOP_REV_WORK)/diff/patterns.json) | tee $(TOP_REV_WORK)/diff.log
	grep -q '^CHANGED REGISTERS PROVED' $(TOP_REV_WORK)/diff.log
	touch $@

# PATCH
# The tracker threshold of eco2 is patched structurally: its victim logic
# reads primed entry registers. The generic generator's searches stayed
# over the bound there.
TOP_REV_GENERATOR_eco2 = flow/eco/threshold_patch.py --learn 8
TOP_REV_GENERATOR = $(or $(TOP_REV_GENERATOR_$(REV)),flow/eco/patch.py $(TOP_REV_OPTIONS) --greedy --prove)

# The patch is generated against the top's final database, after its closure
# ECO, with the patterns that the proof of the changed registers added, and is
# proved equivalent to the revision at every register, macro pin and port. It
# waits only for the synthesis, since its own proof is complete where the
# comparison's can stay open.
$(TOP_REV_STAMPS)/patch.$(TOP_REV_PATCH_KEY): | $(TOP_REV_STAMPS)/synth.$(TOP_REV_SYNTH_KEY) $(TOP_ECO_STAMPS)/eco.$(TOP_ECO_KEY)
	rm -f $(TOP_REV_STAMPS)/patch.* $(TOP_REV_STAMPS)/eco.* $(TOP_REV_STAMPS)/gds.*
	mkdir -p $(TOP_REV_WORK)/patch
	ECO_DUMP_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_DUMP_FILE=$(TOP_REV_WORK)/patch/base_netlist.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/eco/dump_netlist.tcl
	python3 $(TOP_REV_GENERATOR) --base-dump $(TOP_REV_WORK)/patch/base_netlist.txt --revision $(TOP_REV_NETLIST) --top visor_fcp \
		$(TOP_REV_LIBS) $(TOP_REV_IGNORE) $(TOP_REV_PATTERNS) --prefix $(REV) --work $(TOP_REV_WORK)/patch | tee $(TOP_REV_WORK)/patch.log
	grep -q '^PATCH PASS' $(TOP_REV_WORK)/patch.log
	touch $@

# ECO STAGE
# The routed top takes the patch in the revision's own flow variant, and the
# flow's report and GDS steps finish it there, as for the closure ECO.
$(TOP_REV_STAMPS)/eco.$(TOP_REV_ECO_KEY): | $(TOP_REV_STAMPS)/patch.$(TOP_REV_PATCH_KEY)
	rm -f $(TOP_REV_STAMPS)/eco.* $(TOP_REV_STAMPS)/gds.*
	rm -f $(TOP_REV_RESULTS)/6_*
	$(TOP_REV_BACKEND_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/rev_patch.tcl) RUN_LOG_NAME_STEM=6_0_rev_patch \
		TOP_BASE_RESULTS=$(TOP_ECO_RESULTS) TOP_REV_PATCH=$(TOP_REV_WORK)/patch/patch.tcl \
		TOP_REV_CHANGES=$(TOP_REV_WORK)/patch/changes.csv ROUTE_THREADS=$(ROUTE_THREADS) \
		REV_EXTRACT_SCRIPT=$(abspath flow/visor_fcp/rev_extract.tcl)
	cp $(TOP_REV_RESULTS)/6_1_fill.sdc $(TOP_REV_RESULTS)/6_final.sdc
	$(TOP_REV_BACKEND_ORFS) do-6_report
	$(MAKE) --no-print-directory top-rev-check REV=$(REV)
	mkdir -p $(TOP_REV_STAMPS) && touch $@

# The window memories have no layout of their own, and the partitions come
# from their final GDS.
$(TOP_REV_STAMPS)/gds.$(TOP_REV_GDS_KEY): | $(TOP_REV_STAMPS)/eco.$(TOP_REV_ECO_KEY)
	rm -f $(TOP_REV_STAMPS)/gds.*
	$(TOP_REV_BACKEND_ORFS) GDS_ALLOW_EMPTY='fake.*' ADDITIONAL_GDS=$(BANK_ECO_RESULTS)/6_final.gds do-gds
	touch $@

# FUNCTION OF THE RESULT
# The final database is simulated against the revision's netlist at every
# register, macro pin and port. The case runs the same check on the routed
# base, which must fail.
.PHONY: top-rev-check top-rev-check-case
TOP_REV_CHECK = python3 flow/eco/patch.py --check --revision $(TOP_REV_NETLIST) --top visor_fcp \
	$(TOP_REV_LIBS) $(TOP_REV_IGNORE) $(TOP_REV_OPTIONS) $(TOP_REV_PATTERNS) --prefix $(REV)

top-rev-check:
	mkdir -p $(TOP_REV_WORK)/check
	ECO_DUMP_DB=$(TOP_REV_RESULTS)/6_final.odb ECO_DUMP_FILE=$(TOP_REV_WORK)/check/final_netlist.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/eco/dump_netlist.tcl
	$(TOP_REV_CHECK) --base-dump $(TOP_REV_WORK)/check/final_netlist.txt --work $(TOP_REV_WORK)/check | tee $(TOP_REV_WORK)/check.log
	grep -q '^PATCH CHECK PASS' $(TOP_REV_WORK)/check.log

top-rev-check-case:
	mkdir -p $(TOP_REV_WORK)/check_case
	ECO_DUMP_DB=$(TOP_ECO_RESULTS)/6_final.odb ECO_DUMP_FILE=$(TOP_REV_WORK)/check_case/base_netlist.txt \
		openroad -no_init -no_splash -threads 1 -exit flow/eco/dump_netlist.tcl
	! $(TOP_REV_CHECK) --base-dump $(TOP_REV_WORK)/check_case/base_netlist.txt --work $(TOP_REV_WORK)/check_case > $(TOP_REV_WORK)/check_case.log
	grep '^PATCH CHECK FAIL' $(TOP_REV_WORK)/check_case.log
	@echo "top-rev-check-case: the check failed on the routed base, as it should"

# FROZEN LIST
# The revision's [frozen] exceptions are its new registers and the base cells
# that its stage removed or moved, written from the stage's change list.
.PHONY: top-rev-frozen-list top-rev-frozen-check
top-rev-frozen-list:
	python3 flow/eco/frozen_except.py --changes $(TOP_REV_RESULTS)/changes.csv --config signoff/visor_fcp_$(REV).toml

top-rev-frozen-check:
	python3 flow/eco/frozen_except.py --changes $(TOP_REV_RESULTS)/changes.csv --config signoff/visor_fcp_$(REV).toml --check

# PICTURE
.PHONY: top-rev-routed-image
top-rev-routed-image:
	LAYOUT_ODB=$(TOP_REV_RESULTS)/6_final.odb LAYOUT_BOXES=$(TOP_REV_WORK)/6_final.boxes \
		openroad -no_init -no_splash -threads 1 -exit flow/common/placement_boxes.tcl
	$(PYTHON_EXE) flow/common/routed_image.py $(TOP_REV_RESULTS)/6_final.gds $(TOP_REV_WORK)/6_final.boxes $(TOP_REV_WORK)/visor_fcp_$(REV)_routed.png

# COUNT OF THE REVISION
# The instance count against the routed base, with the stage's change list.
# The level, scan and flat timing checks of a revision are in
# flow/rev_checks.mk.
.PHONY: top-rev-count

top-rev-count:
	mkdir -p $(TOP_REV_WORK)
	$(MAKE) --no-print-directory eco-count BASE_DEF=$(TOP_ECO_RESULTS)/6_final.def REV_DEF=$(TOP_REV_RESULTS)/6_final.def \
		ECO_LIST=$(TOP_REV_RESULTS)/changes.csv | tee $(TOP_REV_WORK)/eco_count.log
