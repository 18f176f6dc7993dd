# Sign-off's RTL and equivalence checks on the scan-stage netlist with the
# scan inputs of TRIAL_FLOPS connected in the chain order of global placement.
# It prints both checks' verdicts. The sign-off configuration that it copies
# lists the LMS arrays that synthesis removes registers from; the trial's
# earlier results, from before that entry, are in runs/rtl_check.rst.

TRIAL_FLOPS ?= u_lms_adapt.correction_*
TRIAL_EXCEPT ?=
TRIAL_DIR ?= build/scan_trial

.PHONY: rtl-scan-trial

rtl-scan-trial: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/global_place.odb scripts/scan_trial/chain_order.tcl scripts/scan_trial/connect.tcl
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	TRIAL_CHAINED_ODB=$(FLOW_DIR)/global_place.odb TRIAL_ORDER=$(TRIAL_DIR)/order.txt \
	    $(OPENROAD) -exit -no_init -log $(TRIAL_DIR)/chain_order.log scripts/scan_trial/chain_order.tcl > /dev/null
	TRIAL_ORDER=$(TRIAL_DIR)/order.txt TRIAL_FLOPS='$(TRIAL_FLOPS)' TRIAL_EXCEPT='$(TRIAL_EXCEPT)' TRIAL_ODB=$(TRIAL_DIR)/trial.odb \
	    $(OPENROAD) -exit -no_init -log $(TRIAL_DIR)/connect.log scripts/scan_trial/connect.tcl > /dev/null
	grep '^scan trial:' $(TRIAL_DIR)/connect.log
	sed -e 's#^odb = .*#odb = "$(TRIAL_DIR)/trial.odb"#' -e '1a name = "npd_detector-scan-trial"' signoff/$(DESIGN).toml > $(TRIAL_DIR)/trial.toml
	$(SIGNOFF) run $(TRIAL_DIR)/trial.toml --only rtl,equiv -j 2 --out $(TRIAL_DIR)/signoff > $(TRIAL_DIR)/signoff.log 2>&1; \
	    grep -v '^Warning' $(TRIAL_DIR)/signoff.log; grep -q '^PASS  equiv' $(TRIAL_DIR)/signoff.log
