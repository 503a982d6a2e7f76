# CHECKS OF A REVISION
# The level checks, pin-order records, chain traces, shift simulations and
# flat timing of a revision run the base's rules on the revision's final
# databases, netlists and sign-off results, each in a work folder named after
# the revision. The top of a revision is its own flow variant, named as the
# revision.
REV_LEVEL_WORK = $(abspath $(BUILD))/level_checks/$(REV)
REV_SCAN_WORK = $(abspath $(BUILD))/scan_checks/$(REV)

# eco2 changes only the top, so its partitions are the base's, with the
# base's sign-off run.
REV_BASE_PARTITION = eco2
REV_BANK_RESULTS = $(if $(filter $(REV),$(REV_BASE_PARTITION)),$(BANK_ECO_RESULTS),$(BANK_REV_RESULTS))
REV_BANK_SIGNOFF = $(abspath $(BUILD))/signoff/$(if $(filter $(REV),$(REV_BASE_PARTITION)),fcp_bank,fcp_bank_$(REV))
REV_BANK_ODB = $(REV_BANK_RESULTS)/6_final.odb
REV_BANK_NETLIST = $(REV_BANK_RESULTS)/6_final.v
REV_TOP_RESULTS = $(TOP_WORK)/results/asap7/visor_fcp/$(REV)

REV_LEVEL = $(MAKE) --no-print-directory LEVEL_WORK=$(REV_LEVEL_WORK) LEVEL_CASES=$(REV_LEVEL_WORK)/cases \
	BANK_ODB=$(REV_BANK_ODB) TOP_ODB=$(REV_TOP_RESULTS)/6_final.odb
REV_SCAN = $(MAKE) --no-print-directory SCAN_WORK=$(REV_SCAN_WORK) SCAN_CASES=$(REV_SCAN_WORK)/cases \
	SCAN_BANK_NETLIST=$(REV_BANK_NETLIST) SCAN_TOP_NETLIST=$(REV_TOP_RESULTS)/6_final.v

.PHONY: rev-bank-level-check rev-bank-level-check-case rev-top-level-check rev-top-level-check-case
.PHONY: rev-scan-bank rev-scan-bank-case rev-scan-top rev-scan-top-case rev-top-flat rev-name-check
.PHONY: rev-pin-order rev-pin-order-case

# The revision's RTL copy is not rebuilt here, since sign-off runs of the
# revision may be reading it.
rev-name-check:
	test "$(REV)" != base

rev-bank-level-check rev-bank-level-check-case rev-top-level-check rev-top-level-check-case rev-pin-order-case: rev-name-check
	$(REV_LEVEL) $(patsubst rev-%,%,$@)

# The revision's record goes to its work folder, since the committed
# doc/pin_order.rst is the base's, and every pin must stay where that record
# puts it.
REV_PIN_ORDER = $(REV_LEVEL_WORK)/pin_order.rst

rev-pin-order: rev-name-check
	mkdir -p $(REV_LEVEL_WORK)
	$(REV_LEVEL) pin-order PIN_ORDER=$(REV_PIN_ORDER)
	python3 scripts/handoff.py pins $(PIN_ORDER_BASE) $(REV_PIN_ORDER)

rev-scan-bank: rev-name-check
	$(REV_SCAN) scan-shift-bank

rev-scan-bank-case: rev-name-check
	$(REV_SCAN) scan-chains-bank-case scan-shift-bank-case

rev-scan-top: rev-name-check
	$(REV_SCAN) scan-shift-top

rev-scan-top-case: rev-name-check
	$(REV_SCAN) scan-chains-top-case scan-shift-top-case

rev-top-flat: rev-name-check
	$(MAKE) --no-print-directory top-flat TOP_VARIANT=$(REV) \
		TOP_SIGNOFF_OUT=$(abspath $(BUILD))/signoff/visor_fcp_$(REV) BANK_SIGNOFF_OUT=$(REV_BANK_SIGNOFF)
