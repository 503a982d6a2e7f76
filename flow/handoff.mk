# HAND-OFF
# A revision's hand-off folder is built from the final databases of both
# levels and the sign-off configurations that judge them, and runs no flow
# stage. A revision whose databases are missing fails and writes nothing.
# The netlists, the pin-order record and the manifest are kept in handoff/REV
# in the repository.
HANDOFF_WORK := $(abspath $(BUILD))/handoff
HANDOFF_REVISIONS := base eco1 eco2
HANDOFF_FOLDER = $(HANDOFF_WORK)/$(REV)
HANDOFF_RECORD = handoff/$(REV)

# The eco1 top is the base top timed again with the eco1 partitions, and the
# eco2 partition is the base partition.
HANDOFF_BANK_base := $(BANK_ECO_RESULTS)
HANDOFF_TOP_base := $(TOP_ECO_RESULTS)
HANDOFF_BANK_CONFIG_base := signoff/fcp_bank.toml
HANDOFF_TOP_CONFIG_base := signoff/visor_fcp.toml

HANDOFF_BANK_eco1 := $(BANK_WORK)/results/asap7/fcp_bank/eco1
HANDOFF_TOP_eco1 := $(TOP_WORK)/results/asap7/visor_fcp/eco1
HANDOFF_BANK_CONFIG_eco1 := signoff/fcp_bank_eco1.toml
HANDOFF_TOP_CONFIG_eco1 := signoff/visor_fcp_eco1.toml

HANDOFF_BANK_eco2 := $(BANK_ECO_RESULTS)
HANDOFF_TOP_eco2 := $(TOP_WORK)/results/asap7/visor_fcp/eco2
HANDOFF_BANK_CONFIG_eco2 := signoff/fcp_bank.toml
HANDOFF_TOP_CONFIG_eco2 := signoff/visor_fcp_eco2.toml

HANDOFF_BANK = $(HANDOFF_BANK_$(REV))
HANDOFF_TOP = $(HANDOFF_TOP_$(REV))

# Every revision keeps the pins of the base's record.
PIN_ORDER_BASE ?= doc/pin_order.rst

.PHONY: handoff handoff-check handoff-check-case handoff-pins-case handoff-missing-case handoff-revision

handoff-revision:
	@test -n "$(HANDOFF_TOP)" || { echo "HANDOFF FAIL: revision $(REV) is none of $(HANDOFF_REVISIONS)"; exit 1; }

handoff: handoff-revision
	python3 scripts/handoff.py collect --revision $(REV) --bank $(HANDOFF_BANK) --top $(HANDOFF_TOP) \
		--bank-config $(HANDOFF_BANK_CONFIG_$(REV)) --top-config $(HANDOFF_TOP_CONFIG_$(REV)) --folder $(HANDOFF_FOLDER)

	HANDOFF_ODB=$(HANDOFF_BANK)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_FOLDER)/fcp_bank.v \
		openroad -no_init -no_splash -threads 1 -exit scripts/handoff_netlist.tcl
	HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_FOLDER)/visor_fcp.v \
		openroad -no_init -no_splash -threads 1 -exit scripts/handoff_netlist.tcl

	$(MAKE) --no-print-directory pin-order TOP_ODB=$(HANDOFF_TOP)/6_final.odb PIN_ORDER=$(HANDOFF_FOLDER)/pin_order.rst
	python3 scripts/handoff.py pins $(PIN_ORDER_BASE) $(HANDOFF_FOLDER)/pin_order.rst

	python3 scripts/handoff.py manifest --revision $(REV) --bank $(HANDOFF_BANK) --top $(HANDOFF_TOP) --folder $(HANDOFF_FOLDER)

	rm -rf $(HANDOFF_RECORD)
	mkdir -p $(HANDOFF_RECORD)
	gzip -n -9 -c $(HANDOFF_FOLDER)/fcp_bank.v > $(HANDOFF_RECORD)/fcp_bank.v.gz
	gzip -n -9 -c $(HANDOFF_FOLDER)/visor_fcp.v > $(HANDOFF_RECORD)/visor_fcp.v.gz
	cp $(HANDOFF_FOLDER)/pin_order.rst $(HANDOFF_FOLDER)/MANIFEST.sha256 $(HANDOFF_RECORD)/
	python3 scripts/handoff.py check --folder $(HANDOFF_FOLDER) --record $(HANDOFF_RECORD)

handoff-check: handoff-revision
	python3 scripts/handoff.py check --folder $(HANDOFF_FOLDER) --record $(HANDOFF_RECORD)

# BAD CASES
HANDOFF_CASES := $(HANDOFF_WORK)/cases

# A copy of the built folder with one cell of the top's netlist swapped and
# the partition's SPEF left out
handoff-check-case: handoff-revision
	python3 tests/cases/handoff_bad.py folder $(HANDOFF_FOLDER) $(HANDOFF_CASES)/$(REV)
	if python3 scripts/handoff.py check --folder $(HANDOFF_CASES)/$(REV) --record $(HANDOFF_RECORD) > $(HANDOFF_CASES)/$(REV).log; then \
		echo "handoff-check-case: the check passed a changed folder"; exit 1; fi
	cat $(HANDOFF_CASES)/$(REV).log
	grep -q '^FAIL: visor_fcp.v differs from its checksum' $(HANDOFF_CASES)/$(REV).log
	grep -q '^FAIL: $(HANDOFF_RECORD)/visor_fcp.v.gz differs from' $(HANDOFF_CASES)/$(REV).log
	grep -q '^FAIL: fcp_bank.spef is in $(HANDOFF_RECORD)/MANIFEST.sha256 and missing' $(HANDOFF_CASES)/$(REV).log
	@echo "handoff-check-case: the check rejected the changed netlist and the missing extraction, as it must"

# The base's record with one pin moved by a track, one on another layer and
# one left out
handoff-pins-case:
	mkdir -p $(HANDOFF_CASES)
	python3 tests/cases/handoff_bad.py pins $(PIN_ORDER_BASE) $(HANDOFF_CASES)/pin_order_moved.rst
	if python3 scripts/handoff.py pins $(PIN_ORDER_BASE) $(HANDOFF_CASES)/pin_order_moved.rst > $(HANDOFF_CASES)/pins.log; then \
		echo "handoff-pins-case: the comparison passed moved pins"; exit 1; fi
	cat $(HANDOFF_CASES)/pins.log
	grep -q '^FAIL: hdr_data\[5\] moved from north M5 ' $(HANDOFF_CASES)/pins.log
	grep -q '^FAIL: ccr_valid moved from east M4 ' $(HANDOFF_CASES)/pins.log
	grep -q '^FAIL: scan_en is in $(PIN_ORDER_BASE) and not in' $(HANDOFF_CASES)/pins.log
	@echo "handoff-pins-case: the comparison rejected every moved pin, as it must"

# The base's configurations against result folders that do not exist
handoff-missing-case:
	mkdir -p $(HANDOFF_CASES)
	if python3 scripts/handoff.py collect --revision missing --bank $(HANDOFF_CASES)/no_bank --top $(HANDOFF_CASES)/no_top \
		--bank-config $(HANDOFF_BANK_CONFIG_base) --top-config $(HANDOFF_TOP_CONFIG_base) \
		--folder $(HANDOFF_CASES)/missing > $(HANDOFF_CASES)/missing.log; then \
		echo "handoff-missing-case: the hand-off took folders without databases"; exit 1; fi
	cat $(HANDOFF_CASES)/missing.log
	grep -q '^FAIL: .*no_bank/6_final.odb is missing' $(HANDOFF_CASES)/missing.log
	grep -q '^FAIL: signoff/visor_fcp.toml judges ' $(HANDOFF_CASES)/missing.log
	test ! -e $(HANDOFF_CASES)/missing
	@echo "handoff-missing-case: the hand-off failed on the missing databases and wrote nothing, as it must"
