# Next-state cones of chosen registers, RTL against the final netlist

REGISTER_CONES_DIR ?= build/checks/register_cones
REGISTER_CONES_BAD_DIR ?= $(REGISTER_CONES_DIR)_bad
REGISTER_CONES_NETLIST ?= $(HANDOFF_DIR)/base/$(DESIGN).v
REGISTER_CONES ?= u_lms_adapt.g_variant[*].residual_value[*] u_lms_adapt.sum_e67[*] u_lms_adapt.carry_e67[*]
REGISTER_CONES_BAD_TARGET := u_lms_adapt.g_variant[0].residual_value[10]

register_cones = $(PYTHON) scripts/register_cones/register_cones.py --top $(DESIGN) --rtl $(RTL_FILES) \
    --liberty $(SLOW_LIBS) --macro-liberty $(MACRO_LIBS) $(foreach pattern,$(REGISTER_CONES),--register '$(pattern)') \
    --netlist $(1) --out $(2)

.PHONY: check-register-cones check-register-cones-bad

# The netlist is read where the hand-off left it and is no prerequisite, so
# that the check never starts the flow. A missing netlist fails the check.
check-register-cones:
	$(call register_cones,$(REGISTER_CONES_NETLIST),$(REGISTER_CONES_DIR))

# One gate in the cone of the target register swapped for another function
# must make the check fail, with that register as differing.
check-register-cones-bad:
	rm -rf $(REGISTER_CONES_BAD_DIR)
	mkdir -p $(REGISTER_CONES_BAD_DIR)
	$(PYTHON) scripts/register_cones/swap_gate.py $(REGISTER_CONES_NETLIST) '$(REGISTER_CONES_BAD_TARGET)' \
	    $(REGISTER_CONES_BAD_DIR)/$(DESIGN).v
	! $(call register_cones,$(REGISTER_CONES_BAD_DIR)/$(DESIGN).v,$(REGISTER_CONES_BAD_DIR)) \
	    > $(REGISTER_CONES_BAD_DIR)/check.log 2>&1
	@grep -F -A2 '$(REGISTER_CONES_BAD_TARGET) ' $(REGISTER_CONES_BAD_DIR)/report.txt || true
	@grep -qF '$(REGISTER_CONES_BAD_TARGET) differs' $(REGISTER_CONES_BAD_DIR)/report.txt || \
	    { echo "check-register-cones-bad: FAIL (the swapped gate was not found as a difference)"; exit 1; }
	@echo "check-register-cones-bad: PASS (the damaged netlist fails as expected)"
