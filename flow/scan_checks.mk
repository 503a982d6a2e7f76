SCAN_WORK := $(abspath $(BUILD))/scan_checks

# Netlists under check: both levels after their ECOs
SCAN_BANK_NETLIST ?= $(BANK_ECO_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v

# The top's placed database, for a netlist to check before routing
TOP_PLACED_ODB ?= $(abspath $(BUILD))/visor_fcp/results/asap7/visor_fcp/base/3_place.odb

.PHONY: scan-chains-bank scan-chains-top scan-shift-bank scan-shift-top scan-top-placed-netlist
.PHONY: scan-chains-bank-case scan-chains-top-case scan-shift-bank-case scan-shift-top-case

# CHAIN TRACE
scan-chains-bank: $(SCAN_BANK_NETLIST)
	mkdir -p $(SCAN_WORK)
	python3 scripts/scan_chains.py $(SCAN_BANK_NETLIST) bank --chains $(SCAN_WORK)/bank.chains | tee $(SCAN_WORK)/scan_chains_bank.log
	grep -q '^SCAN CHAINS PASS' $(SCAN_WORK)/scan_chains_bank.log

scan-chains-top: $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
	mkdir -p $(SCAN_WORK)
	python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) top $(SCAN_BANK_NETLIST) --chains $(SCAN_WORK)/top.chains | tee $(SCAN_WORK)/scan_chains_top.log
	grep -q '^SCAN CHAINS PASS' $(SCAN_WORK)/scan_chains_top.log

scan-top-placed-netlist: $(TOP_PLACED_ODB)
	mkdir -p $(SCAN_WORK)
	SCAN_ODB=$(TOP_PLACED_ODB) SCAN_NETLIST=$(SCAN_WORK)/visor_fcp_3_place.v \
		openroad -no_init -no_splash -threads $(THREADS) -exit tests/scan/write_netlist.tcl

# CELL MODELS
# The standard cells come from the kit's typical Liberty, and the clock gates,
# which read_liberty leaves out, from tests/scan.
SCAN_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*))
SCAN_CELLS := $(SCAN_WORK)/cells/asap7_cells.v
SCAN_MODELS := $(SCAN_CELLS) tests/scan/clock_gates.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
SCAN_BENCH := tests/scan/scan_shift_tb.sv

$(SCAN_CELLS):
	test -n "$(SCAN_LIBERTY)"
	mkdir -p $(dir $@)
	yosys -q -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# SHIFT SIMULATION
# A build is named by the content of its netlists and sources, so another
# netlist path or an edit rebuilds it.
SCAN_VERILATOR := verilator --binary --timing -j $(THREADS) --top-module scan_shift_tb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD

scan_key = $(shell cat $(1) $(SCAN_BENCH) tests/scan/clock_gates.sv 2>/dev/null | sha1sum | cut -c1-16)

# Build of the bench: name, netlists, defines
define scan_build
	rm -rf $(SCAN_WORK)/$(1).*
	mkdir -p $(SCAN_WORK)/$(1).$(call scan_key,$(2))
	$(SCAN_VERILATOR) $(3) --Mdir $(SCAN_WORK)/$(1).$(call scan_key,$(2)) -o scan_shift_tb \
		$(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(SCAN_WORK)/$(1).build.log 2>&1 || { tail -30 $(SCAN_WORK)/$(1).build.log; exit 1; }
endef

SCAN_BANK_BINARY := $(SCAN_WORK)/bank_shift.$(call scan_key,$(SCAN_BANK_NETLIST))/scan_shift_tb
SCAN_TOP_BINARY := $(SCAN_WORK)/top_shift.$(call scan_key,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST))/scan_shift_tb

$(SCAN_BANK_BINARY): $(SCAN_BANK_NETLIST) $(SCAN_CELLS)
	$(call scan_build,bank_shift,$(SCAN_BANK_NETLIST),)

$(SCAN_TOP_BINARY): $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_CELLS)
	$(call scan_build,top_shift,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),+define+SCAN_TOP)

scan-shift-bank: scan-chains-bank $(SCAN_BANK_BINARY)
	$(SCAN_BANK_BINARY) +chains=$(SCAN_WORK)/bank.chains | tee $(SCAN_WORK)/scan_shift_bank.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_WORK)/scan_shift_bank.log

scan-shift-top: scan-chains-top $(SCAN_TOP_BINARY)
	$(SCAN_TOP_BINARY) +chains=$(SCAN_WORK)/top.chains | tee $(SCAN_WORK)/scan_shift_top.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_WORK)/scan_shift_top.log

# CASES
# Each case patches a copy of a netlist and passes only when the check fails
# with the expected message.
SCAN_CASES := $(SCAN_WORK)/cases

# Case run of the chain trace: case, level, netlist, partition, expected message
define scan_chains_case
	python3 tests/cases/scan_bad_netlist.py $(1) $(3) $(SCAN_CASES)/$(1).v $(4)
	if python3 scripts/scan_chains.py $(SCAN_CASES)/$(1).v $(2) $(4) > $(SCAN_CASES)/$(1).log; then \
		echo "$(1): the chain trace passed a bad netlist"; exit 1; \
	fi
	grep -E '$(5)' $(SCAN_CASES)/$(1).log
	@echo "$(1): the chain trace failed, as it must"

endef

scan-chains-bank-case: $(SCAN_BANK_NETLIST)
	mkdir -p $(SCAN_CASES)
	$(call scan_chains_case,broken_chains,bank,$(SCAN_BANK_NETLIST),,^FAIL .*chain 2: after .* reaches no SI pin)
	$(call scan_chains_case,long_chain,bank,$(SCAN_BANK_NETLIST),,^FAIL chain 0: 801 flops.* over 800)

scan-chains-top-case: $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)
	mkdir -p $(SCAN_CASES)
	$(call scan_chains_case,clock_swap,top,$(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST),^FAIL chain 14: flops on more than one clock)
	$(call scan_chains_case,synchronizer_end,top,$(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST),^FAIL chain [0-9]+ ends on synchronizer first stage)
	$(call scan_chains_case,partition_order,top,$(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST),^FAIL chain 16: reaches u_bank0 scan_in\[1\])

# The broken partition netlist shifts against the chain lengths of the
# intact one. Chain 2 must fit no length and chain 5 one flop less.
scan-shift-bank-case: scan-chains-bank $(SCAN_CELLS)
	mkdir -p $(SCAN_CASES)
	python3 tests/cases/scan_bad_netlist.py broken_chains $(SCAN_BANK_NETLIST) $(SCAN_CASES)/broken_chains.v
	$(call scan_build,bank_shift_case,$(SCAN_CASES)/broken_chains.v,)
	if $(SCAN_WORK)/bank_shift_case.*/scan_shift_tb +chains=$(SCAN_WORK)/bank.chains > $(SCAN_CASES)/shift_broken_chains.log 2>&1; then \
		echo "scan-shift-bank-case: the shift passed a broken netlist"; exit 1; \
	fi
	grep -E '^chain  2 .*FAIL.*fits no chain length' $(SCAN_CASES)/shift_broken_chains.log
	grep -E '^chain  5 .*FAIL.*fits [0-9]+ flops' $(SCAN_CASES)/shift_broken_chains.log
	grep -c 'PASS$$' $(SCAN_CASES)/shift_broken_chains.log | grep -qx 6
	@echo "scan-shift-bank-case: the shift failed on the broken chains, as it must"

# The top's own bench runs against a report that gives chain 16 one flop more.
scan-shift-top-case: scan-shift-top
	mkdir -p $(SCAN_CASES)
	awk '$$1 == 16 { $$2 = $$2 + 1 } { print }' $(SCAN_WORK)/top.chains > $(SCAN_CASES)/top_long.chains
	if $(SCAN_TOP_BINARY) +chains=$(SCAN_CASES)/top_long.chains > $(SCAN_CASES)/shift_top_long.log 2>&1; then \
		echo "scan-shift-top-case: the shift passed a wrong chain length"; exit 1; \
	fi
	grep -E '^chain 16 .*FAIL.*fits [0-9]+ flops' $(SCAN_CASES)/shift_top_long.log
	@echo "scan-shift-top-case: the shift failed on the wrong chain length, as it must"
