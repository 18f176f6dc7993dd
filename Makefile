# Warehou-NPD build

include flow/config.mk

OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

# Stages rerun when their inputs change in content, not in date
$(shell python3 scripts/restore_times.py $(FLOW_DIR)/source_times.json)

RTL_FILES := $(wildcard rtl/*.sv)
SYNTH_LIB_DIR := $(FLOW_DIR)/lib
SYNTH_LIBS := $(patsubst %.gz,%,$(addprefix $(SYNTH_LIB_DIR)/,$(notdir $(SLOW_LIBS))))
FLOP_LIB := $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_TAGS))VT_SS_nldm_220123.lib
FIRST_VT := $(firstword $(VT_TAGS))

export DESIGN FLOW_DIR PLATFORM_DIR THREADS TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS TYPICAL_LIBS DONT_USE
export ABC_DELAY_PS LOOP_MODULES LOOP_DELAY_PS ABC_DRIVER ABC_LOAD_FF LOOP_ADDER RTL_FILES SYNTH_LIBS FLOP_LIB NUM_TAPS
export CORE_SITES CORE_ROWS SLEW_MARGIN_PERCENT CAP_MARGIN_PERCENT CORE_UTILIZATION DIE_ASPECT CORE_MARGIN_UM POST_PLACE_GROWTH MACRO_HALO_UM HOLD_ROOM_UM EAST_END_FRACTION
export PIN_LAYER_EAST_WEST PIN_LAYER_NORTH_SOUTH SUPPLY_STRAP_WIDTH_UM SUPPLY_STRAP_PITCH_UM
export PLACE_DENSITY PLACE_TIMING_DRIVEN SURVIVOR_DENSITY SCAN_CHAINS SIGNAL_LAYERS CLOCK_LAYERS
export CTS_BUFFERS CTS_ROOT_BUFFER MACRO_CLOCK_BUFFER SETUP_REPAIR_PERCENT HOLD_MARGIN_PS CLOCK_SLEW_LIMIT_PS CLOCK_SLEW_TARGET_PS
export ROUTING_ADJUSTMENT GROUTE_SETUP_MARGIN_PS CLOSURE_HOLD_MARGIN_PS FILL_CELLS
export TIE_HIGH := TIEHIx1_ASAP7_75t_$(FIRST_VT) H
export TIE_LOW := TIELOx1_ASAP7_75t_$(FIRST_VT) L
export PASS_BUFFER := BUFx2_ASAP7_75t_$(FIRST_VT) A Y
export TAP_CELL := TAPCELL_ASAP7_75t_$(FIRST_VT)
export FLOW_SDC := constraints/npd_detector_flow.sdc

.PHONY: synth floorplan place cts test signoff-ci signoff-early check-floorplan check-floorplan-bad openroad-script
.PHONY: model-test signoff check-final groute route closure gds handoff check-handoff-bad layout-image placement-image clock-report check-clock-bad
.PHONY: check-gcell-edges-bad

# Synthesis
$(SYNTH_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ABC hangs with a long TMPDIR when no terminal is set, as in CI, so it gets /tmp.
$(FLOW_DIR)/synth/$(DESIGN).v: $(RTL_FILES) $(SYNTH_LIBS) flow/synth.tcl flow/config.mk
	@mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -l $(FLOW_DIR)/synth/synth.log -c flow/synth.tcl
	@sed -n '/design hierarchy/,$$p' $(FLOW_DIR)/synth/cells_by_module.txt | head -40

synth: $(FLOW_DIR)/synth/$(DESIGN).v

# Floorplan
STAGE_INPUTS := flow/setup.tcl flow/config.mk $(wildcard constraints/*.sdc)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth/$(DESIGN).v flow/floorplan.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

floorplan: $(FLOW_DIR)/floorplan.odb

# Power grid, scan flops, placement
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/pdn.log flow/pdn.tcl

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/scan.log flow/scan_swap.tcl

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan.odb flow/global_place.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/global_place.log flow/global_place.tcl

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/global_place.odb flow/detail_place.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/detail_place.log flow/detail_place.tcl

place: $(FLOW_DIR)/placed.odb

# Clock trees and repair
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.odb flow/cts.tcl flow/clock_slew.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/cts.log flow/cts.tcl

cts: $(FLOW_DIR)/cts.odb

# Global routing and hold repair on its wire lengths
$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/cts.odb flow/global_route.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/global_route.log flow/global_route.tcl

groute: $(FLOW_DIR)/groute.odb

# Detailed routing and fill
$(FLOW_DIR)/routed.odb $(FLOW_DIR)/routed.def $(FLOW_DIR)/routed.spef &: $(FLOW_DIR)/groute.odb flow/route.tcl $(STAGE_INPUTS)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/route.log flow/route.tcl

route: $(FLOW_DIR)/routed.odb

# Spacing faults across gcell edges over the whole die, repaired in rounds
# of their own sessions on $(1)/routed_0.odb, which leave $(1)/routed.odb
SPACING_SCRIPTS := flow/spacing_round.tcl flow/held_routing.tcl flow/gcell_edges.tcl
SPACING_ROUNDS := 5

define spacing_rounds
	for round in $$(seq 1 $$(($(SPACING_ROUNDS) + 1))); do \
	    ROUND_DIR=$(1) ROUND=$$round ROUNDS=$(SPACING_ROUNDS) ROUND_LABEL=$(2) \
	        $(OPENROAD) -exit -no_init -log $(1)/round_$$round.log flow/spacing_round.tcl || exit 1; \
	    test -e $(1)/routed.odb && break; \
	done
	grep -h '^$(2): round [0-9]*: [0-9]* spacing\|^$(2): .* are left' $(1)/round_*.log
endef

# Closure on the routed database, as a change of its own, then the spacing
# rounds, give the final database
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef &: $(FLOW_DIR)/routed.odb flow/closure.tcl flow/closure_finish.tcl flow/clock_slew.tcl \
    $(SPACING_SCRIPTS) $(STAGE_INPUTS)
	rm -rf $(FLOW_DIR)/closure
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/closure.log flow/closure.tcl
	$(call spacing_rounds,$(FLOW_DIR)/closure,closure)
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/closure_finish.log flow/closure_finish.tcl

closure: $(FLOW_DIR)/final.odb

# Stream
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --top $(DESIGN) --def $< --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --abstract $(MACROS) --out $@

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.odb scripts/layout_image.py scripts/unit_colours.py
	$(OPENROAD) -python scripts/layout_image.py $< $@

layout-image: $(FLOW_DIR)/layout.png

# Hand-off views
# One folder for each revision. ASAP7 has one set of extraction rules, so both
# corners get the same SPEF. Each mode and corner gets a Liberty view written
# in a session of its own, and every view is then read back by the tool that
# consumes it.
HANDOFF_DIR := build/handoff
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/timing_model.tcl flow/handoff_readback.tcl

# $(1) revision, $(2) folder of its final database, $(3) functional SDC, $(4) shift SDC
define handoff_views
$(HANDOFF_DIR)/$(1)/$(DESIGN).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(1)/$(DESIGN)_fast.spef &: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $(HANDOFF_DIR)/$(1)/$(DESIGN)_slow.spef
	cp $$< $(HANDOFF_DIR)/$(1)/$(DESIGN)_fast.spef

$(HANDOFF_DIR)/$(1)/$(DESIGN).lef $(HANDOFF_DIR)/$(1)/$(DESIGN).v &: $(2)/final.odb $(2)/final.spef $(HANDOFF_SCRIPTS) $(STAGE_INPUTS)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) DATABASE_DIR=$(2) FLOW_SDC=$(3) \
	    $(OPENROAD) -exit -no_init -log $(HANDOFF_DIR)/$(1)/handoff.log flow/handoff.tcl

$(HANDOFF_DIR)/$(1)/$(DESIGN)_func.sdc: $(2)/final.odb $(3) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) DATABASE_DIR=$(2) MODE=func MODE_SDC=$(3) \
	    $(OPENROAD) -exit -no_init -log $(HANDOFF_DIR)/$(1)/sdc_func.log flow/handoff_sdc.tcl

$(HANDOFF_DIR)/$(1)/$(DESIGN)_shift.sdc: $(2)/final.odb $(4) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) DATABASE_DIR=$(2) MODE=shift MODE_SDC=$(4) \
	    $(OPENROAD) -exit -no_init -log $(HANDOFF_DIR)/$(1)/sdc_shift.log flow/handoff_sdc.tcl

$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib: $(2)/final.odb $(2)/final.spef $(3) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	CORNER=$$* MODE=func HANDOFF_DIR=$(HANDOFF_DIR)/$(1) DATABASE_DIR=$(2) MODEL_SDC=$(3) \
	    $(OPENROAD) -exit -no_init -log $(HANDOFF_DIR)/$(1)/timing_model_$$*.log flow/timing_model.tcl

$(HANDOFF_DIR)/$(1)/$(DESIGN)_shift_%.lib: $(2)/final.odb $(2)/final.spef $(4) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	CORNER=$$* MODE=shift HANDOFF_DIR=$(HANDOFF_DIR)/$(1) DATABASE_DIR=$(2) MODEL_SDC=$(4) \
	    $(OPENROAD) -exit -no_init -log $(HANDOFF_DIR)/$(1)/timing_model_shift_$$*.log flow/timing_model.tcl

$(HANDOFF_DIR)/$(1)/readback.txt: $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN),.gds .lef .v _func.sdc _shift.sdc _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib _slow.spef _fast.spef)
	HANDOFF_DIR=$(HANDOFF_DIR)/$(1) $(OPENROAD) -exit -no_init -log $$@.log flow/handoff_readback.tcl > /dev/null; \
	    status=$$$$?; grep '^readback' $$@.log; test $$$$status -eq 0 && grep -q '^readback: PASS' $$@.log
	grep '^readback' $$@.log > $$@
endef

$(eval $(call handoff_views,base,$(FLOW_DIR),constraints/npd_detector_func.sdc,constraints/npd_detector_shift.sdc))

handoff: $(HANDOFF_DIR)/base/readback.txt

# A copy of the base views whose slow Liberty names another library must fail
# the read-back, since the block is then missing from the slow corner.
check-handoff-bad: $(HANDOFF_DIR)/base/readback.txt
	rm -rf $(HANDOFF_DIR)/bad
	cp -r $(HANDOFF_DIR)/base $(HANDOFF_DIR)/bad
	sed -i 's/^library ($(DESIGN)_slow)/library ($(DESIGN)_other)/' $(HANDOFF_DIR)/bad/$(DESIGN)_slow.lib
	! HANDOFF_DIR=$(HANDOFF_DIR)/bad $(OPENROAD) -exit -no_init flow/handoff_readback.tcl \
	    > $(HANDOFF_DIR)/bad/readback.log 2>&1
	grep -q '$(DESIGN)_slow.lib lacks 422 ports' $(HANDOFF_DIR)/bad/readback.log
	@echo "handoff read-back: the damaged view fails as expected"

# A copy of the final database with one real end-of-line fault must give a
# pair that two grids of the spacing check show, with the new net in it.
GCELL_EDGES_BAD_DIR := build/checks/gcell_edges_bad

check-gcell-edges-bad: $(FLOW_DIR)/final.odb flow/gcell_edges.tcl tests/cases/gcell_edges_bad/damage.tcl
	rm -rf $(GCELL_EDGES_BAD_DIR)
	mkdir -p $(GCELL_EDGES_BAD_DIR)
	DAMAGE_ODB=$(GCELL_EDGES_BAD_DIR)/damaged.odb DAMAGE_BOX=$(GCELL_EDGES_BAD_DIR)/box.txt \
	    $(OPENROAD) -exit -no_init -log $(GCELL_EDGES_BAD_DIR)/damage.log tests/cases/gcell_edges_bad/damage.tcl > /dev/null
	GCELL_EDGES_ODB=$(GCELL_EDGES_BAD_DIR)/damaged.odb GCELL_EDGES_BOX="$$(cat $(GCELL_EDGES_BAD_DIR)/box.txt)" \
	    GCELL_EDGES_PREFIX=$(GCELL_EDGES_BAD_DIR)/gcell_edges \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(GCELL_EDGES_BAD_DIR)/gcell_edges.log flow/gcell_edges.tcl > /dev/null
	grep -h '^gcell edges' $(GCELL_EDGES_BAD_DIR)/damage.log $(GCELL_EDGES_BAD_DIR)/gcell_edges.log
	@grep -q damage_net $(GCELL_EDGES_BAD_DIR)/gcell_edges.faults || \
	    { echo "check-gcell-edges-bad: FAIL (the damaged net's fault was not found)"; exit 1; }
	@echo "check-gcell-edges-bad: PASS (the damaged database's fault is found)"

# Picture of the placement, cells coloured by unit
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb scripts/placement_image.py scripts/unit_colours.py
	$(OPENROAD) -python scripts/placement_image.py $< $@

placement-image: $(FLOW_DIR)/placed.png

# Any OpenROAD script in the flow's environment, e.g. make openroad-script SCRIPT=debug.tcl
openroad-script:
	$(OPENROAD) -exit -no_init $(SCRIPT)

# Checks
$(FLOW_DIR)/floorplan_check.txt: $(FLOW_DIR)/placed.odb scripts/check_floorplan.py
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/placed.odb flow/config.mk > $@.partial; \
	    status=$$?; cat $@.partial; test $$status -eq 0
	mv $@.partial $@

check-floorplan: $(FLOW_DIR)/floorplan_check.txt

# The same targets on the routed design, fill cells left out of the utilization
$(FLOW_DIR)/final_check.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/cts.odb scripts/check_floorplan.py
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/final.odb flow/config.mk \
	    --after-cts $(FLOW_DIR)/cts.odb > $@.partial; \
	    status=$$?; cat $@.partial; test $$status -eq 0
	mv $@.partial $@

check-final: $(FLOW_DIR)/final_check.txt

# The damaged copy of the placed design in tests/cases/floorplan_bad must fail
# the floorplan check, once for each fault listed in its expected.txt.
check-floorplan-bad: $(FLOW_DIR)/placed.odb scripts/check_floorplan.py
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/floorplan_bad.log tests/cases/floorplan_bad/damage.tcl
	! $(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/floorplan_bad.odb \
	    tests/cases/floorplan_bad/config.mk --after-cts $(FLOW_DIR)/floorplan_bad.odb > $(FLOW_DIR)/floorplan_bad.txt
	@while read -r expected; do \
	    grep -qF -- "$$expected" $(FLOW_DIR)/floorplan_bad.txt || { echo "not caught: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@echo "floorplan check: every fault of floorplan_bad caught"

# Skew over every det_clk sink and port register offsets, measured in the
# functional mode, where the scan inputs reach no register.
CLOCK_REPORT_SDC := constraints/npd_detector_func.sdc

$(FLOW_DIR)/reports/clock_cts.txt: $(FLOW_DIR)/cts.odb scripts/clock_skew.tcl
	@mkdir -p $(@D)
	CLOCK_REPORT_ODB=$< CLOCK_REPORT=$@.partial FLOW_SDC=$(CLOCK_REPORT_SDC) \
	    $(OPENROAD) -exit -no_init -log $(FLOW_DIR)/clock_cts.log scripts/clock_skew.tcl
	mv $@.partial $@

$(FLOW_DIR)/reports/clock_route.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef scripts/clock_skew.tcl
	@mkdir -p $(@D)
	CLOCK_REPORT_ODB=$< CLOCK_REPORT_SPEF=$(FLOW_DIR)/final.spef CLOCK_REPORT=$@.partial FLOW_SDC=$(CLOCK_REPORT_SDC) \
	    $(OPENROAD) -exit -no_init -log $(FLOW_DIR)/clock_route.log scripts/clock_skew.tcl
	mv $@.partial $@

clock-report: $(FLOW_DIR)/reports/clock_cts.txt $(FLOW_DIR)/reports/clock_route.txt

# A copy of the clock tree with one port register and one macro clock pin
# delayed must fail the clock report, once for each line of its expected.txt.
check-clock-bad: $(FLOW_DIR)/cts.odb scripts/clock_skew.tcl
	$(OPENROAD) -exit -no_init -log $(FLOW_DIR)/clock_bad.log tests/cases/clock_skew_bad/damage.tcl
	! CLOCK_REPORT_ODB=$(FLOW_DIR)/clock_bad.odb CLOCK_REPORT=$(FLOW_DIR)/clock_bad.txt FLOW_SDC=$(CLOCK_REPORT_SDC) \
	    $(OPENROAD) -exit -no_init -log $(FLOW_DIR)/clock_bad_report.log scripts/clock_skew.tcl
	@while read -r expected; do \
	    grep -qF -- "$$expected" $(FLOW_DIR)/clock_bad.txt || { echo "not caught: $$expected"; exit 1; }; \
	done < tests/cases/clock_skew_bad/expected.txt
	@echo "clock report: every fault of clock_skew_bad caught"

# Sign-off
signoff-ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci

signoff-early: $(FLOW_DIR)/placed.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(FLOW_DIR)/placed.odb

# The routed design through the sign-off command and every own check. Each
# runs even when one before it fails, and the target fails if any did. The
# two revisions' sign-off runs go side by side, each logged to a file.
SIGNOFF_DIR := build/signoff
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the run
SIGNOFF_RECORD ?=
OWN_CHECKS := check-final check-floorplan-bad clock-report check-clock-bad check-reset check-reset-bad check-handoff-bad \
    check-register-cones check-register-cones-bad check-gcell-edges-bad

signoff: $(FLOW_DIR)/final.gds handoff layout-image eco-gds eco-handoff
	@failed=""; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_RECORD) > $(SIGNOFF_DIR).log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(THREADS) --out $(SIGNOFF_DIR)-eco $(SIGNOFF_RECORD) > $(SIGNOFF_DIR)-eco.log 2>&1 & eco=$$!; \
	wait $$base || failed="$$failed sign-off"; \
	wait $$eco || failed="$$failed sign-off-eco"; \
	grep -v '^Warning' $(SIGNOFF_DIR).log; grep -v '^Warning' $(SIGNOFF_DIR)-eco.log; \
	for check in $(OWN_CHECKS) $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for check in check-scan check-scan-bad; do \
	    $(MAKE) --no-print-directory $$check SCAN_STAGE=final || failed="$$failed $$check"; \
	done; \
	base_verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_DIR).log | tail -1); \
	eco_verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(SIGNOFF_DIR)-eco.log | tail -1); \
	echo "signoff: base $${base_verdict:-no verdict}, ECO $${eco_verdict:-no verdict}"; \
	test -n "$$base_verdict" || failed="$$failed sign-off-verdict"; \
	test -n "$$eco_verdict" || failed="$$failed sign-off-eco-verdict"; \
	test -z "$$failed" || { echo "signoff: FAIL ($$failed )"; exit 1; }; \
	if test "$$base_verdict" = "SIGNOFF PASS" && test "$$eco_verdict" = "SIGNOFF PASS"; then \
	    echo "signoff: PASS (both revisions signed off, every own check passed)"; \
	else \
	    echo "signoff: not signed off (every own check passed; open items are in signoff/pending)"; \
	fi

# Reference model self-tests, which also hold tests/cases to the generator
model-test:
	$(PYTHON) -m pytest model/test_model.py -q

test: model-test signoff-ci check-reset check-reset-bad check-unit check-unit-bad place signoff-early check-floorplan check-floorplan-bad
	@echo "test: every step passed: $^"

include flow/checks.mk
include flow/eco.mk
include flow/register_cones.mk
include flow/scan_trial.mk
