SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
THREADS ?= 4
export TMPDIR ?= /tmp

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
MODELS := tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv

.PHONY: all ci ci-function lint bench mutants coverage model model-fault formal formal-full formal-miter formal-miter-full formal-miter-fault frozen-tracker formal-bank-queue formal-bank-queue-fault formal-bank-queue-eco1 formal-bank-queue-eco1-fault formal-bank-queue-eco1-mutants formal-bank-queue-eco1-credits lookup-queue-mutant-copy feed-points cases clean

all: ci

JOBS ?= 4

ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# FUNCTION

# The clock gate wrapper instantiates a kit cell, so its model comes from the kit.
KIT_SEQUENTIAL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME scripts/lint.vlt $(KIT_SEQUENTIAL) $(MODELS) $(RTL_FILES) --top-module visor_fcp

bench:
	signoff run signoff/visor_fcp.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/visor_fcp.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run signoff/visor_fcp.toml --only lock,design,bench,coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

ci-function:
	signoff run signoff/visor_fcp.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci

cases:
	python3 model/generate_cases.py --check

model: model-fault
	python3 model/fcp_model.py --self-test
	python3 model/fcp_model.py --collisions

# The fault run passes only when the collision test rejects the frozen hash,
# a CRC that starts from the seed.
model-fault:
	mkdir -p $(BUILD)/model
	! python3 model/fcp_model.py --collisions --frozen > $(BUILD)/model/frozen_hash.log
	grep '^COLLISIONS FAIL' $(BUILD)/model/frozen_hash.log
	@echo "model-fault: the collision test failed on the frozen hash, as it should"

formal:
	sby -f -d $(BUILD)/formal/pin_tracker formal/pin_tracker.sby prove

formal-full:
	sby -f -d $(BUILD)/formal/pin_tracker_full formal/pin_tracker.sby full

formal-bank-queue:
	sby -f -d $(BUILD)/formal/bank_queue_induction formal/bank_queue.sby induction
	sby -f -d $(BUILD)/formal/bank_queue_pdr formal/bank_queue.sby pdr

# The fault run passes only when the proof fails on an arbiter that lets the
# insert win. Induction can only fail to close there, so pdr must also find
# the trace from reset that fills the queue.
BANK_QUEUE_FAULT := $(BUILD)/formal/bank_queue_fault

formal-bank-queue-fault:
	rm -rf $(BANK_QUEUE_FAULT)
	mkdir -p $(BANK_QUEUE_FAULT)/tb/models
	cp -r rtl formal $(BANK_QUEUE_FAULT)/
	cp tb/models/fakeram_256x128.sv $(BANK_QUEUE_FAULT)/tb/models/
	patch -p1 -d $(BANK_QUEUE_FAULT) < tests/faults/bank_insert_wins.patch
	! (cd $(BANK_QUEUE_FAULT) && sby -f -d induction formal/bank_queue.sby induction > induction.log)
	! (cd $(BANK_QUEUE_FAULT) && sby -f -d pdr formal/bank_queue.sby pdr > pdr.log)
	grep -E 'DONE \((UNKNOWN|FAIL)' $(BANK_QUEUE_FAULT)/induction.log
	grep 'DONE (FAIL' $(BANK_QUEUE_FAULT)/pdr.log
	grep 'failed assertion' $(BANK_QUEUE_FAULT)/pdr.log
	@echo "formal-bank-queue-fault: the proof failed on the insert-first arbiter, as it should"

# The eco1 proof reads the revision's RTL copy, so it writes that copy first.
formal-bank-queue-eco1:
	$(MAKE) rev-rtl REV=eco1
	sby -f -d $(BUILD)/formal/bank_queue_eco1_induction formal/bank_queue_eco1.sby induction
	sby -f -d $(BUILD)/formal/bank_queue_eco1_pdr formal/bank_queue_eco1.sby pdr

# The fault run lowers the bound from five to four and passes only when PDR
# finds a trace from reset that queues five lookups.
BANK_QUEUE_ECO1_FAULT := $(BUILD)/formal/bank_queue_eco1_lowered

formal-bank-queue-eco1-fault:
	$(MAKE) rev-rtl REV=eco1
	mkdir -p $(BUILD)/formal
	! sby -f -d $(BANK_QUEUE_ECO1_FAULT) formal/bank_queue_eco1.sby lowered > $(BANK_QUEUE_ECO1_FAULT).log
	grep 'DONE (FAIL' $(BANK_QUEUE_ECO1_FAULT).log
	grep 'failed assertion bank_queue_eco1_properties.queue_bound' $(BANK_QUEUE_ECO1_FAULT).log
	@echo "formal-bank-queue-eco1-fault: the proof failed at a bound of four, as it should"

# A copy of the queue takes one drawn mutant at a time beside the bank's own
# queue. Mutants 21 and 34 must change nothing that the bank reads. Mutant 3
# must show, which is this check's own fault run.
LOOKUP_QUEUE_MUTANTS := $(BUILD)/formal/lookup_queue_mutants

lookup-queue-mutant-copy:
	$(MAKE) rev-rtl REV=eco1
	rm -rf $(LOOKUP_QUEUE_MUTANTS)/rtl
	mkdir -p $(LOOKUP_QUEUE_MUTANTS)/rtl
	cp $(BUILD)/rev/eco1/rtl/fcp_fifo.sv $(LOOKUP_QUEUE_MUTANTS)/rtl/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(LOOKUP_QUEUE_MUTANTS) < tests/faults/lookup_queue_mutants.patch

formal-bank-queue-eco1-mutants: lookup-queue-mutant-copy
	sby -f -d $(LOOKUP_QUEUE_MUTANTS)/mutant21 formal/bank_queue_eco1.sby mutant21
	sby -f -d $(LOOKUP_QUEUE_MUTANTS)/mutant34 formal/bank_queue_eco1.sby mutant34
	! sby -f -d $(LOOKUP_QUEUE_MUTANTS)/mutant3 formal/bank_queue_eco1.sby mutant3 > $(LOOKUP_QUEUE_MUTANTS)/mutant3.log
	grep 'DONE (FAIL' $(LOOKUP_QUEUE_MUTANTS)/mutant3.log
	grep -F 'failed assertion bank_queue_eco1_properties.\g_mutant.mutant_count' $(LOOKUP_QUEUE_MUTANTS)/mutant3.log
	@echo "formal-bank-queue-eco1-mutants: mutants 21 and 34 change nothing the bank reads, and mutant 3 shows, as it should"

# With more lookup credits than the top holds, six lookups can queue, and the
# same check must then show mutant 34 at nine credits and mutant 21 at ten.
# PDR takes about half an hour for each.
formal-bank-queue-eco1-credits: lookup-queue-mutant-copy
	! sby -f -d $(LOOKUP_QUEUE_MUTANTS)/mutant34_nine formal/bank_queue_eco1.sby mutant34_nine > $(LOOKUP_QUEUE_MUTANTS)/mutant34_nine.log
	grep 'DONE (FAIL' $(LOOKUP_QUEUE_MUTANTS)/mutant34_nine.log
	grep -E 'failed assertion bank_queue_eco1_properties\.\\?g_mutant\.' $(LOOKUP_QUEUE_MUTANTS)/mutant34_nine.log
	! sby -f -d $(LOOKUP_QUEUE_MUTANTS)/mutant21_ten formal/bank_queue_eco1.sby mutant21_ten > $(LOOKUP_QUEUE_MUTANTS)/mutant21_ten.log
	grep 'DONE (FAIL' $(LOOKUP_QUEUE_MUTANTS)/mutant21_ten.log
	grep -E 'failed assertion bank_queue_eco1_properties\.\\?g_mutant\.' $(LOOKUP_QUEUE_MUTANTS)/mutant21_ten.log
	@echo "formal-bank-queue-eco1-credits: mutants 34 and 21 show once six lookups can queue, as they should"

formal-miter:
	sby -f -d $(BUILD)/formal/pin_tracker_miter formal/pin_tracker_miter.sby miter

formal-miter-full:
	sby -f -d $(BUILD)/formal/pin_tracker_miter_full formal/pin_tracker_miter.sby full

# The fault run passes only when the miter finds the missing same-context bypass.
MITER_FAULT := $(BUILD)/formal/miter_fault

formal-miter-fault:
	rm -rf $(MITER_FAULT)
	mkdir -p $(MITER_FAULT)/rtl
	cp rtl/fcp_pin_tracker.sv $(MITER_FAULT)/rtl/
	cp -r formal $(MITER_FAULT)/formal
	patch -p1 -d $(MITER_FAULT) < tests/faults/tracker_no_bypass.patch
	cd $(MITER_FAULT) && ! sby -f -d run formal/pin_tracker_miter.sby bmc
	grep '^FAIL' $(MITER_FAULT)/run/status
	@echo "formal-miter-fault: the miter failed on the missing bypass, as it should"

# The miter's reference is the tracker at the RTL freeze, renamed.
frozen-tracker:
	( echo '// Pin tracker as frozen at commit f713958, written by make frozen-tracker from that commit with the module renamed.' ; git show f713958:rtl/fcp_pin_tracker.sv | sed -e '1d' -e 's/^module fcp_pin_tracker /module fcp_pin_tracker_frozen /' ) > formal/fcp_pin_tracker_frozen.sv

# The top's feed points follow its M7 straps and the chip grid's M8 pitch.
feed-points:
	python3 scripts/feed_points.py > signoff/visor_fcp.feeds.toml

# REVISIONS
# A revision's RTL is a copy of rtl/ with the revision's own patch applied, so
# the frozen rtl/ never changes. Fuzz is refused because a patch that only
# applies loosely no longer matches the netlist it was written against.
.PHONY: rev-rtl rev-lint

REV ?= base
REV_DIR := $(BUILD)/rev/$(REV)

# The copy is built aside and replaces the old one only when its content
# changes, since sign-off runs of both levels may read it while make signoff
# starts another step of the same revision.
rev-rtl:
	mkdir -p $(BUILD)/rev
	copy=$$(mktemp -d $(BUILD)/rev/.$(REV).XXXXXX) && cp -r rtl $$copy/rtl && \
	if [ "$(REV)" != base ]; then patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $$copy < eco/$(REV)/rtl.patch; fi && \
	if diff -r -q $$copy $(REV_DIR) > /dev/null 2>&1; then rm -rf $$copy; else rm -rf $(REV_DIR) && mv $$copy $(REV_DIR); fi

rev-lint: rev-rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME scripts/lint.vlt $(KIT_SEQUENTIAL) $(MODELS) $(addprefix $(REV_DIR)/,$(RTL_FILES)) --top-module visor_fcp

# ECO COUNT
# One level's revision DEF against its base DEF, with the ECO stage's change
# list when there is one.
.PHONY: eco-count eco-count-case eco-count-fault

BOUND ?= 400
ECO_LIST ?=
ECO_COUNT_CASES := $(BUILD)/eco_count/cases

eco-count:
	@test -n "$(BASE_DEF)" -a -n "$(REV_DEF)" || { echo "eco-count: set BASE_DEF and REV_DEF"; exit 1; }
	python3 scripts/eco_count.py $(BASE_DEF) $(REV_DEF) --bound $(BOUND) $(if $(ECO_LIST),--list $(ECO_LIST))

$(ECO_COUNT_CASES)/base.def: tests/cases/eco_count_cases.py
	python3 tests/cases/eco_count_cases.py $(ECO_COUNT_CASES)

# 397 added, 2 moved and 1 resized cells, exactly at the bound, with fill,
# Vt swaps and a removed cell beside them
eco-count-case: $(ECO_COUNT_CASES)/base.def
	python3 scripts/eco_count.py $(ECO_COUNT_CASES)/base.def $(ECO_COUNT_CASES)/at_bound.def --list $(ECO_COUNT_CASES)/at_bound.csv | tee $(ECO_COUNT_CASES)/at_bound.log
	grep -q '^  counted   added + moved + resized of logic = 400, bound 400$$' $(ECO_COUNT_CASES)/at_bound.log
	grep -q '^  swapped           2         1$$' $(ECO_COUNT_CASES)/at_bound.log
	grep -q '^ECO COUNT PASS$$' $(ECO_COUNT_CASES)/at_bound.log

# The fault run passes only when the check fails on 401 added cells, and on
# each bad change list and unreadable DEF, each for its own reason.
eco-count-fault: $(ECO_COUNT_CASES)/base.def
	cd $(ECO_COUNT_CASES) && ! python3 $(abspath scripts/eco_count.py) base.def over_bound.def > over_bound.log
	grep '^ECO COUNT FAIL: fcp_bank adds, moves or resizes 401 instances, above the bound of 400$$' $(ECO_COUNT_CASES)/over_bound.log
	cd $(ECO_COUNT_CASES) && ! python3 $(abspath scripts/eco_count.py) base.def at_bound.def --list missing_row.csv > missing_row.log
	grep '^ECO COUNT FAIL: hold_eco_396 was added and has no valid row in the list$$' $(ECO_COUNT_CASES)/missing_row.log
	cd $(ECO_COUNT_CASES) && ! python3 $(abspath scripts/eco_count.py) base.def at_bound.def --list unchanged_row.csv > unchanged_row.log
	grep '^ECO COUNT FAIL: list line 405 names u_arbiter._103_ as moved, but it did not change$$' $(ECO_COUNT_CASES)/unchanged_row.log
	cd $(ECO_COUNT_CASES) && ! python3 $(abspath scripts/eco_count.py) base.def at_bound.def --list no_reason.csv > no_reason.log
	grep '^ECO COUNT FAIL: list line 2 gives no reason for u_arbiter._101_' $(ECO_COUNT_CASES)/no_reason.log
	cd $(ECO_COUNT_CASES) && ! python3 $(abspath scripts/eco_count.py) base.def no_components.def > no_components.log
	grep '^ECO COUNT FAIL: no_components.def has no COMPONENTS section$$' $(ECO_COUNT_CASES)/no_components.log
	cd $(ECO_COUNT_CASES) && ! python3 $(abspath scripts/eco_count.py) base.def wrong_count.def > wrong_count.log
	grep '^ECO COUNT FAIL: wrong_count.def declares 428 components and holds 427$$' $(ECO_COUNT_CASES)/wrong_count.log
	@echo "eco-count-fault: the check failed on 401 added cells and on every bad list and file, as it should"

# IMPLEMENTATION

include flow/fcp_bank.mk
include flow/fcp_bank_rev.mk
include flow/visor_fcp.mk
include flow/visor_fcp_eco1.mk
include flow/visor_fcp_rev.mk
include flow/level_checks.mk
include flow/scan_checks.mk
include flow/rev_checks.mk
include flow/wire_fit.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
# Both levels from the committed files to GDS, their full sign-off runs and
# the project's own checks. Only SIGNOFF PASS counts, so an OPEN run fails
# its step here too.
.PHONY: signoff bank-signoff top-signoff bank-rev-signoff top-rev-signoff bank-clock-report

# RECORD names the configurations whose runs write their figures to
# runs/signoff.csv, for a layout that moved them. Every other run compares
# its figures with that file.
RECORD ?=
record = $(if $(filter $(1),$(RECORD)),--record)

signoff:
	THREADS=$(THREADS) JOBS=$(JOBS) RECORD='$(RECORD)' bash scripts/signoff.sh

bank-signoff:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/fcp_bank.toml -j $(JOBS) $(call record,fcp_bank) --out $(BUILD)/signoff/fcp_bank | tee $(BUILD)/signoff/fcp_bank.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/fcp_bank.log

top-signoff:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/visor_fcp.toml -j $(JOBS) $(call record,visor_fcp) --out $(BUILD)/signoff/visor_fcp | tee $(BUILD)/signoff/visor_fcp.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/visor_fcp.log

# A revision's run keeps a folder of its own, which its flat timing reads, and
# the top's run needs its partition's run to have passed first.
bank-rev-signoff: rev-name-check
	mkdir -p $(BUILD)/signoff
	signoff run signoff/fcp_bank_$(REV).toml -j $(JOBS) $(call record,fcp_bank_$(REV)) --out $(BUILD)/signoff/fcp_bank_$(REV) | tee $(BUILD)/signoff/fcp_bank_$(REV).log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/fcp_bank_$(REV).log

top-rev-signoff: rev-name-check
	mkdir -p $(BUILD)/signoff
	signoff run signoff/visor_fcp_$(REV).toml -j $(JOBS) $(call record,visor_fcp_$(REV)) --out $(BUILD)/signoff/visor_fcp_$(REV) | tee $(BUILD)/signoff/visor_fcp_$(REV).log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff/visor_fcp_$(REV).log

# The partition's clock tree on its final database, with its memories
bank-clock-report: bank-eco-views
	$(BANK_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/common/clock_tree_report.tcl) RUN_LOG_NAME_STEM=clock_tree_final \
		CLOCK_REPORT_BLOCK=none CLOCK_REPORT_BLOCK_LIBS= CLOCK_REPORT_CONSTRAINTS=$(abspath constraints/fcp_bank.sdc) \
		CLOCK_REPORT_DB=6_final.odb CLOCK_REPORT_SDC=6_final.sdc CLOCK_REPORT_SPEF=$(BANK_ECO_RESULTS)/6_final.spef \
		CLOCK_REPORT_FILE=$(BANK_WORK)/clock_tree_final.txt

# FOUR-STATE RESET CHECK

XCHECK_FLAGS := -g2012 -gsupported-assertions
XCHECK_BENCH := tests/xcheck/visor_fcp_xcheck.sv
XCHECK_FAULT := $(BUILD)/xcheck/fault

.PHONY: xcheck xcheck-fault

xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog $(XCHECK_FLAGS) -s visor_fcp_xcheck -o $(BUILD)/xcheck/visor_fcp_xcheck.vvp $(KIT_SEQUENTIAL) $(MODELS) $(RTL_FILES) $(XCHECK_BENCH)
	vvp -n $(BUILD)/xcheck/visor_fcp_xcheck.vvp | tee $(BUILD)/xcheck/xcheck.log
	grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck.log

# The fault run passes only when the bench reports the missing reset.
xcheck-fault:
	rm -rf $(XCHECK_FAULT)
	mkdir -p $(XCHECK_FAULT)
	cp -r rtl $(XCHECK_FAULT)/rtl
	patch -p1 -d $(XCHECK_FAULT) < tests/faults/xcheck_no_reset.patch
	iverilog $(XCHECK_FLAGS) -s visor_fcp_xcheck -o $(XCHECK_FAULT)/visor_fcp_xcheck.vvp $(KIT_SEQUENTIAL) $(MODELS) $(addprefix $(XCHECK_FAULT)/,$(RTL_FILES)) $(XCHECK_BENCH)
	! vvp -n $(XCHECK_FAULT)/visor_fcp_xcheck.vvp > $(XCHECK_FAULT)/xcheck.log
	grep '^XCHECK FAIL' $(XCHECK_FAULT)/xcheck.log
	@echo "xcheck-fault: the check failed on the missing reset, as it should"
