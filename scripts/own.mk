# Figures that the sign-off command does not measure: scan shift, four-state reset, layout metrics,
# removed layers, pilot-path latency and IR drop at the specification's SRAM powers

OWN_BUILD = build/own
PYTHON_EXE ?= python3
SCAN_DB ?= $(FOE_BUILD)/5_place.odb

# The routed database is measured with the parasitics that the final stage extracted.
ifeq ($(METRICS_PLACED),1)
METRICS_ODB = $(FOE_BUILD)/5_place.odb
METRICS_SPEF =
else
METRICS_ODB ?= $(FOE_BUILD)/final.odb
METRICS_SPEF ?= $(FOE_BUILD)/final.spef
endif

# The IR check takes each instance's power from the sign-off run's workload.
IR_POWER ?= build/signoff/foe/power/instances.tsv

.PHONY: scan-shift reset-x metrics layers pilot-latency ir-drop gate-test-pin own-checks

scan-shift:
	@mkdir -p $(OWN_BUILD)
	scripts/scan_shift.sh $(SCAN_DB) 2>&1 | tee $(OWN_BUILD)/scan_shift.log

reset-x:
	@mkdir -p $(OWN_BUILD)
	scripts/reset_x.sh 2>&1 | tee $(OWN_BUILD)/reset_x.log

metrics: $(FOE_TECH)/layers.tcl
	@mkdir -p $(OWN_BUILD)
	METRICS_ODB=$(METRICS_ODB) $(if $(METRICS_SPEF),METRICS_SPEF=$(METRICS_SPEF)) \
	    openroad -no_init -exit -threads 4 scripts/metrics.tcl 2>&1 | grep '^metrics:' | tee $(OWN_BUILD)/metrics.log
	grep -q '^metrics: all PASS' $(OWN_BUILD)/metrics.log

layers:
	@mkdir -p $(OWN_BUILD)
	$(PYTHON_EXE) scripts/layers.py --gds $(FOE_BUILD)/final.gds --def $(FOE_BUILD)/final.def 2>&1 \
	    | tee $(OWN_BUILD)/layers.log

pilot-latency:
	@mkdir -p $(OWN_BUILD)
	scripts/pilot_latency.sh 2>&1 | tee $(OWN_BUILD)/pilot_latency.log

ir-drop:
	@mkdir -p $(OWN_BUILD)/ir
	@status=0; \
	for net in VDD VSS; do \
	    IR_DB=$(FOE_BUILD)/final.odb IR_POWER=$(IR_POWER) IR_NET=$$net IR_OUT=$(OWN_BUILD)/ir \
	        openroad -no_init -exit -threads 2 scripts/ir_drop.tcl > $(OWN_BUILD)/ir/$$net.log 2>&1 || status=1; \
	    grep "^ir_drop: $$net " $(OWN_BUILD)/ir/$$net.log || { echo "ir-drop: $$net gave no result"; status=1; }; \
	done; \
	exit $$status

gate-test-pin:
	@mkdir -p $(OWN_BUILD)
	GATE_PIN_OUT=$(OWN_BUILD)/gate_test_pin scripts/gate_test_pin.sh 2>&1 | tee $(OWN_BUILD)/gate_test_pin.log

# Every check runs, and the target fails if any of them failed.
own-checks:
	@status=0; \
	for check in scan-shift reset-x metrics layers pilot-latency ir-drop gate-test-pin; do \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "own-checks: $$check FAIL"; }; \
	done; \
	exit $$status

# Hand-off views read back: each mode's SDC alone on the netlist, and each corner's timing model
# against the flat block with its SPEF, in sessions of their own
VIEW_CHECK_OUT = $(OWN_BUILD)/view_check

.PHONY: view-check
view-check:
	@mkdir -p $(VIEW_CHECK_OUT)
	@status=0; \
	for mode in func shift; do \
	    VIEW_CHECK=sdc VIEW_MODE=$$mode VIEW_OUT=$(VIEW_CHECK_OUT) \
	        openroad -no_init -exit -threads 4 scripts/view_check.tcl > $(VIEW_CHECK_OUT)/sdc_$$mode.log 2>&1 || status=1; \
	    grep "^view_check:" $(VIEW_CHECK_OUT)/sdc_$$mode.log || { echo "view-check: foe_$$mode.sdc gave no result"; status=1; }; \
	done; \
	for corner in SS TT FF; do \
	    rm -f $(VIEW_CHECK_OUT)/block_$$corner.tcl $(VIEW_CHECK_OUT)/table_$$corner.*; \
	    VIEW_CHECK=block VIEW_CORNER=$$corner VIEW_OUT=$(VIEW_CHECK_OUT) \
	        openroad -no_init -exit -threads 4 scripts/view_check.tcl > $(VIEW_CHECK_OUT)/block_$$corner.log 2>&1 || status=1; \
	    VIEW_CHECK=model VIEW_CORNER=$$corner VIEW_OUT=$(VIEW_CHECK_OUT) \
	        openroad -no_init -exit -threads 4 scripts/view_check.tcl > $(VIEW_CHECK_OUT)/model_$$corner.log 2>&1 || status=1; \
	    cat $(VIEW_CHECK_OUT)/table_$$corner.txt 2>/dev/null || { echo "view-check: $$corner gave no table"; status=1; }; \
	done; \
	echo "view-check: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; \
	exit $$status
