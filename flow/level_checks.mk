LEVEL_WORK := $(abspath $(BUILD))/level_checks
LEVEL_CASES := $(LEVEL_WORK)/cases

BANK_ODB ?= $(BANK_ECO_RESULTS)/6_final.odb
TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
PIN_ORDER ?= doc/pin_order.rst

ODB_PYTHON := openroad -python -no_splash -threads 1 -exit

.PHONY: bank-level-check bank-level-check-case top-level-check top-level-check-case pin-order pin-order-case

# LEVEL CHECKS
bank-level-check:
	mkdir -p $(LEVEL_WORK)
	$(ODB_PYTHON) scripts/check_level.py fcp_bank $(BANK_ODB) --facts $(LEVEL_WORK)/fcp_bank_facts.json

top-level-check:
	mkdir -p $(LEVEL_WORK)
	$(ODB_PYTHON) scripts/check_level.py visor_fcp $(TOP_ODB) --bank $(BANK_ODB) --facts $(LEVEL_WORK)/visor_fcp_facts.json

# BAD CASES
# Each copy carries several planted faults, and the check must name every one.
$(LEVEL_CASES)/fcp_bank_bad.odb: $(BANK_ODB) tests/cases/level_bad.py
	mkdir -p $(LEVEL_CASES)
	$(ODB_PYTHON) tests/cases/level_bad.py fcp_bank $(BANK_ODB) $@

$(LEVEL_CASES)/visor_fcp_bad.odb: $(TOP_ODB) tests/cases/level_bad.py
	mkdir -p $(LEVEL_CASES)
	$(ODB_PYTHON) tests/cases/level_bad.py visor_fcp $(TOP_ODB) $@

bank-level-check-case: $(LEVEL_CASES)/fcp_bank_bad.odb
	if $(ODB_PYTHON) scripts/check_level.py fcp_bank $< > $(LEVEL_CASES)/fcp_bank_bad.log; then \
		echo "bank-level-check-case: the check passed a bad partition"; exit 1; fi
	for item in utilization slvt_share routing_layers; do \
		grep "^FAIL $$item " $(LEVEL_CASES)/fcp_bank_bad.log || { echo "bank-level-check-case: $$item was not caught"; exit 1; }; \
	done
	@echo "bank-level-check-case: the check rejected every planted fault, as it must"

top-level-check-case: $(LEVEL_CASES)/visor_fcp_bad.odb
	if $(ODB_PYTHON) scripts/check_level.py visor_fcp $< --bank $(BANK_ODB) > $(LEVEL_CASES)/visor_fcp_bad.log; then \
		echo "top-level-check-case: the check passed a bad top"; exit 1; fi
	for item in outline channel_west channel_east utilization slvt_share slvt_share_block routing_layers; do \
		grep "^FAIL $$item " $(LEVEL_CASES)/visor_fcp_bad.log || { echo "top-level-check-case: $$item was not caught"; exit 1; }; \
	done
	@echo "top-level-check-case: the check rejected every planted fault, as it must"

# PIN-ORDER RECORD
pin-order:
	$(ODB_PYTHON) scripts/pin_order.py $(TOP_ODB) $(PIN_ORDER)

pin-order-case: $(LEVEL_CASES)/visor_fcp_bad.odb
	if $(ODB_PYTHON) scripts/pin_order.py $< $(LEVEL_CASES)/pin_order_bad.rst > $(LEVEL_CASES)/pin_order_bad.log; then \
		echo "pin-order-case: the record passed a bad top"; exit 1; fi
	grep "hdr_data\[0\] is on the south edge" $(LEVEL_CASES)/pin_order_bad.log
	grep "share one M5 track" $(LEVEL_CASES)/pin_order_bad.log
	@echo "pin-order-case: the record rejected the moved pins, as it must"

# TEN WORST PATHS OF THE PARTITION
# The partition's sign-off netlist and extraction, setup at SS and hold at FF
.PHONY: bank-paths
bank-paths:
	for corner in slow fast; do \
		PATHS_CORNER=$$corner BANK_OUT=$(abspath $(BUILD))/signoff/fcp_bank PATHS_REPORTS=$(abspath $(BUILD))/signoff \
		sta -no_splash -exit scripts/bank_paths.tcl || exit 1; \
	done
