# PRE-ROUTE WIRE ESTIMATE
# The fit reads a level's routed DEF, the flow's extraction of it and two
# placement estimates of the same database. It rewrites the committed
# flow/LEVEL/wire_rc.tcl, which is a key of every stage, so a new fit
# rebuilds the level.
WIRE_FIT := $(abspath $(BUILD))/wire_fit
WIRE_FIT_BANK_RESULTS ?= $(abspath $(BUILD))/fcp_bank/results/asap7/fcp_bank/eco
WIRE_FIT_TOP_RESULTS ?= $(abspath $(BUILD))/visor_fcp/results/asap7/visor_fcp/base

.PHONY: wire-fit wire-fit-bank wire-fit-top wire-correlation-top wire-delay-top

wire-fit: wire-fit-bank wire-fit-top

wire-fit-bank:
	mkdir -p $(WIRE_FIT)
	$(BANK_ORFS) FLOW_VARIANT=$(notdir $(WIRE_FIT_BANK_RESULTS)) run RUN_SCRIPT=$(abspath flow/common/wire_fit.tcl) RUN_LOG_NAME_STEM=wire_fit \
		WIRE_FIT_H_SPEF=$(WIRE_FIT)/fcp_bank_h.spef WIRE_FIT_V_SPEF=$(WIRE_FIT)/fcp_bank_v.spef
	python3 scripts/fit_wire_rc.py --out flow/fcp_bank/wire_rc.tcl \
		--level fcp_bank $(WIRE_FIT_BANK_RESULTS)/6_final.def $(WIRE_FIT_BANK_RESULTS)/6_final.spef \
		$(WIRE_FIT)/fcp_bank_h_slow.spef $(WIRE_FIT)/fcp_bank_v_slow.spef | tee $(WIRE_FIT)/fcp_bank_fit.txt

wire-fit-top:
	mkdir -p $(WIRE_FIT)
	$(TOP_ORFS) FLOW_VARIANT=$(notdir $(WIRE_FIT_TOP_RESULTS)) run RUN_SCRIPT=$(abspath flow/common/wire_fit.tcl) RUN_LOG_NAME_STEM=wire_fit \
		WIRE_FIT_H_SPEF=$(WIRE_FIT)/visor_fcp_h.spef WIRE_FIT_V_SPEF=$(WIRE_FIT)/visor_fcp_v.spef
	python3 scripts/fit_wire_rc.py --out flow/visor_fcp/wire_rc.tcl \
		--level visor_fcp $(WIRE_FIT_TOP_RESULTS)/6_final.def $(WIRE_FIT_TOP_RESULTS)/6_final.spef \
		$(WIRE_FIT)/visor_fcp_h_slow.spef $(WIRE_FIT)/visor_fcp_v_slow.spef | tee $(WIRE_FIT)/visor_fcp_fit.txt

# Setup on a routed top with the platform's estimate, the fitted estimate
# and the extraction
wire-correlation-top:
	mkdir -p $(WIRE_FIT)
	$(TOP_ORFS) FLOW_VARIANT=$(notdir $(WIRE_FIT_TOP_RESULTS)) run RUN_SCRIPT=$(abspath flow/common/wire_correlation.tcl) \
		RUN_LOG_NAME_STEM=wire_correlation CORRELATION_DB=6_final.odb CORRELATION_SDC=6_final.sdc \
		CORRELATION_SPEF=$(WIRE_FIT_TOP_RESULTS)/6_final.spef | tee $(WIRE_FIT)/visor_fcp_correlation.txt
	grep -c '^CORRELATION' $(WIRE_FIT)/visor_fcp_correlation.txt | grep -qx 3

# Wire delay at each load of the routed top, as the global route's stage
# estimates it and as the flow's extraction reads it
wire-delay-top:
	mkdir -p $(WIRE_FIT)
	$(TOP_BACKEND_ORFS) FLOW_VARIANT=$(notdir $(WIRE_FIT_TOP_RESULTS)) run RUN_SCRIPT=$(abspath flow/common/wire_delay.tcl) \
		RUN_LOG_NAME_STEM=wire_delay_estimate WIRE_DELAY_DB=5_1_grt.odb WIRE_DELAY_SDC=5_1_grt.sdc \
		WIRE_DELAY_SOURCE=global_route WIRE_DELAY_OUT=$(WIRE_FIT)/visor_fcp_delay_estimate.txt
	$(TOP_BACKEND_ORFS) FLOW_VARIANT=$(notdir $(WIRE_FIT_TOP_RESULTS)) run RUN_SCRIPT=$(abspath flow/common/wire_delay.tcl) \
		RUN_LOG_NAME_STEM=wire_delay_extraction WIRE_DELAY_DB=6_final.odb WIRE_DELAY_SDC=6_final.sdc \
		WIRE_DELAY_SOURCE=$(WIRE_FIT_TOP_RESULTS)/6_final.spef WIRE_DELAY_OUT=$(WIRE_FIT)/visor_fcp_delay_extraction.txt
	python3 scripts/compare_wire_delay.py $(WIRE_FIT)/visor_fcp_delay_estimate.txt $(WIRE_FIT)/visor_fcp_delay_extraction.txt \
		| tee $(WIRE_FIT)/visor_fcp_delay.txt
