# TOP OF THE REVISION ECO1
# The eco1 patch changes only the partitions, so the top's netlist stays the
# base's. The base's routed top takes the revision's partition views in the
# top's flow variant eco1 and is timed on its own extraction. The stage stops
# where those views break a path, and otherwise keeps every cell. Its GDS
# takes the revision's partition GDS.
BANK_ECO1_RESULTS := $(BANK_WORK)/results/asap7/fcp_bank/eco1
TOP_ECO1_RESULTS := $(TOP_WORK)/results/asap7/visor_fcp/eco1
TOP_ECO1_STAMPS := $(TOP_WORK)/stamps/eco1
TOP_ECO1_ORFS = $(TOP_BACKEND_ORFS) FLOW_VARIANT=eco1 BANK_VIEWS=$(BANK_ECO1_RESULTS)

TOP_ECO1_KEY := $(call top_key,$(TOP_ECO_KEY),flow/visor_fcp/rev_eco.tcl flow/visor_fcp/report.tcl flow/visor_fcp/query.tcl constraints/visor_fcp_func.sdc $(BANK_ECO1_RESULTS)/fcp_bank.lef $(BANK_ECO1_RESULTS)/fcp_bank_slow.lib $(BANK_ECO1_RESULTS)/fcp_bank_fast.lib)
TOP_ECO1_GDS_KEY := $(call top_key,$(TOP_ECO1_KEY),$(BANK_ECO1_RESULTS)/6_final.gds)

.PHONY: top-eco1 top-eco1-gds top-eco1-stamp top-eco1-gds-stamp

# The partition's views and the top's keys that hash them are read once the
# views stand.
top-eco1 top-eco1-gds: top-synth bank-synth
	@$(MAKE) --no-print-directory bank-rev-views REV=eco1
	@$(MAKE) --no-print-directory $@-stamp

top-eco1-stamp: $(TOP_ECO1_STAMPS)/eco.$(TOP_ECO1_KEY)
top-eco1-gds-stamp: $(TOP_ECO1_STAMPS)/gds.$(TOP_ECO1_GDS_KEY)

# The base's routed top keeps its own copy of the partition's abstract, so the
# revision's abstract must equal it.
$(TOP_ECO1_STAMPS)/eco.$(TOP_ECO1_KEY): | $(TOP_ECO_STAMPS)/eco.$(TOP_ECO_KEY)
	rm -f $(TOP_ECO1_STAMPS)/eco.* $(TOP_ECO1_STAMPS)/gds.*
	rm -rf $(TOP_ECO1_RESULTS)
	cmp $(BANK_ECO_RESULTS)/fcp_bank.lef $(BANK_ECO1_RESULTS)/fcp_bank.lef
	$(TOP_ECO1_ORFS) run RUN_SCRIPT=$(abspath flow/visor_fcp/rev_eco.tcl) RUN_LOG_NAME_STEM=6_0_rev_eco \
		TOP_BASE_RESULTS=$(TOP_ECO_RESULTS) ROUTE_THREADS=$(ROUTE_THREADS)
	cp $(TOP_ECO1_RESULTS)/6_1_fill.sdc $(TOP_ECO1_RESULTS)/6_final.sdc
	$(TOP_ECO1_ORFS) do-6_report
	mkdir -p $(TOP_ECO1_STAMPS) && touch $@

# The window memories have no layout of their own.
$(TOP_ECO1_STAMPS)/gds.$(TOP_ECO1_GDS_KEY): | $(TOP_ECO1_STAMPS)/eco.$(TOP_ECO1_KEY)
	rm -f $(TOP_ECO1_STAMPS)/gds.*
	$(TOP_ECO1_ORFS) GDS_ALLOW_EMPTY='fake.*' ADDITIONAL_GDS=$(BANK_ECO1_RESULTS)/6_final.gds do-gds
	touch $@

# COUNT OF THE REVISION
# The stage keeps every cell and writes no change list, so the count against
# the routed base runs without one.
.PHONY: top-eco1-count

top-eco1-count:
	mkdir -p $(TOP_WORK)/rev/eco1
	$(MAKE) --no-print-directory eco-count BASE_DEF=$(TOP_ECO_RESULTS)/6_final.def REV_DEF=$(TOP_ECO1_RESULTS)/6_final.def \
		| tee $(TOP_WORK)/rev/eco1/eco_count.log
