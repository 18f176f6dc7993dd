# ECO revision on the base's final database

ECO_DIR := build/eco
ECO_FLOW_SDC := eco/npd_detector_eco_flow.sdc
ECO_FUNC_SDC := eco/npd_detector_eco_func.sdc
ECO_INPUTS := eco/eco.tcl eco/common.tcl eco/eco_finish.tcl flow/clock_slew.tcl $(wildcard eco/*.sdc) $(SPACING_SCRIPTS) \
    flow/setup.tcl flow/config.mk

.PHONY: eco eco-gds eco-handoff eco-clock-report eco-check-final eco-check-final-bad eco-check-scan eco-check-scan-bad \
    eco-check-register-cones

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.spef &: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(ECO_INPUTS)
	@mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/routed*.odb $(ECO_DIR)/round_*.log
	ECO_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_FLOW_SDC) $(OPENROAD) -exit -no_init -log $(ECO_DIR)/eco.log eco/eco.tcl
	$(call spacing_rounds,$(ECO_DIR),eco)
	ECO_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_FLOW_SDC) $(OPENROAD) -exit -no_init -log $(ECO_DIR)/finish.log eco/eco_finish.tcl

eco: $(ECO_DIR)/final.odb

# Stream
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --top $(DESIGN) --def $< --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --abstract $(MACROS) --out $@

eco-gds: $(ECO_DIR)/final.gds

# Skew over every det_clk sink and port register offsets of the ECO database
$(ECO_DIR)/reports/clock_eco.txt: $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef scripts/clock_skew.tcl
	@mkdir -p $(@D)
	CLOCK_REPORT_ODB=$< CLOCK_REPORT_SPEF=$(ECO_DIR)/final.spef CLOCK_REPORT=$@.partial FLOW_SDC=$(ECO_FUNC_SDC) \
	    $(OPENROAD) -exit -no_init -log $(ECO_DIR)/clock_eco.log scripts/clock_skew.tcl
	mv $@.partial $@

eco-clock-report: $(ECO_DIR)/reports/clock_eco.txt

# Floorplan, pin and scan targets of the ECO database, fill left out of the utilization
$(ECO_DIR)/final_check.txt: $(ECO_DIR)/final.odb $(FLOW_DIR)/cts.odb scripts/check_floorplan.py
	$(OPENROAD) -python scripts/check_floorplan.py $(ECO_DIR)/final.odb flow/config.mk --revision eco \
	    --after-cts $(FLOW_DIR)/cts.odb > $@.partial; \
	    status=$$?; cat $@.partial; test $$status -eq 0
	mv $@.partial $@

eco-check-final: $(ECO_DIR)/final_check.txt

# The base database, whose decoder bus exit is on the north edge, must fail
# the check of the ECO revision.
eco-check-final-bad: $(FLOW_DIR)/final.odb scripts/check_floorplan.py
	@mkdir -p $(ECO_DIR)
	! $(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/final.odb flow/config.mk --revision eco \
	    > $(ECO_DIR)/final_check_bad.txt
	grep -qF "port decoder_out_valid is not on the east edge between 0.50 and 1.00" $(ECO_DIR)/final_check_bad.txt
	@echo "eco floorplan check: the base database fails as expected"

# Scan shift through every chain of the ECO netlist
# The scan check reads $(FLOW_DIR)/$(SCAN_STAGE).odb, so the ECO database is
# named to it by its path from the base's folder.
ECO_SCAN_STAGE := $(shell realpath -m -s --relative-to=$(FLOW_DIR) $(ECO_DIR))/final

eco-check-scan: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-scan SCAN_STAGE=$(ECO_SCAN_STAGE) SCAN_CHECK_DIR=$(CHECKS_DIR)/scan_eco

eco-check-scan-bad: $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory check-scan-bad SCAN_STAGE=$(ECO_SCAN_STAGE) \
	    SCAN_CHECK_DIR=$(CHECKS_DIR)/scan_eco SCAN_BAD_DIR=$(CHECKS_DIR)/scan_bad_eco

# Next-state cones of the registers that sign-off's RTL check reports, in the ECO netlist
eco-check-register-cones:
	$(MAKE) --no-print-directory check-register-cones REGISTER_CONES_NETLIST=$(HANDOFF_DIR)/eco/$(DESIGN).v \
	    REGISTER_CONES_DIR=$(CHECKS_DIR)/register_cones_eco

# Own checks of the ECO revision, run by make signoff
ECO_CHECKS := eco-check-final eco-check-final-bad eco-clock-report eco-check-scan eco-check-scan-bad \
    eco-check-register-cones

# Hand-off views of the ECO revision
$(eval $(call handoff_views,eco,$(ECO_DIR),$(ECO_FUNC_SDC),eco/npd_detector_eco_shift.sdc))

eco-handoff: $(HANDOFF_DIR)/eco/readback.txt
