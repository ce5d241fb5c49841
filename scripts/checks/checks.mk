# Own checks on the final layout, included by the Makefile

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Inputs
DESIGN_JSON ?= design.json
FINAL_ODB ?= build/flow/final.odb
FINAL_SPEF ?= build/flow/final_slow.spef
FINAL_NETLIST ?= build/flow/final.v
FINAL_SDC ?= flow/constraints/sakata_gfd_func.sdc
# Modes of the clock-path transition check, NAME=SDC[,SDC...]
CLOCK_SLEW_MODES ?= func=flow/constraints/sakata_gfd_func.sdc shift=flow/constraints/sakata_gfd_shift.sdc
SCAN_CHAINS ?= build/flow/logs/5_global_place.log
SIGNOFF_OUT ?= build/signoff/sakata_gfd
CHECKS_OUT ?= build/checks

# Die size in um, "WIDTH HEIGHT", frozen with the RTL
FROZEN_OUTLINE ?= 2615.04 1742.58

# Check runner
# Every check runs even when an earlier one failed. A check passes only when its script exits
# with 0 and ends its log with its own PASS line, so a script that stops early never passes.
define run_check
name=$(1); tag=$(2); command="$(3)"; \
if $$command > $(CHECKS_OUT)/$$name.log 2>&1 && tail -1 $(CHECKS_OUT)/$$name.log | grep -qx "$$tag: PASS"; then \
  echo "PASS  $$name"; \
else \
  echo "FAIL  $$name  ($$(grep -m1 "$$tag: FAIL" $(CHECKS_OUT)/$$name.log || tail -1 $(CHECKS_OUT)/$$name.log), see $(CHECKS_OUT)/$$name.log)"; \
  failed=$$((failed + 1)); \
fi
endef

.PHONY: checks checks-selftest

# Without a SPEF the clock tree check would estimate parasitics, so an empty FINAL_SPEF
# is passed on as a file that does not exist.
checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	$(call run_check,four_state,4-state,scripts/checks/four_state.sh $(DESIGN_JSON)); \
	$(call run_check,clock_tree,clock-tree,scripts/checks/clock_tree.tcl $(FINAL_ODB) $(FINAL_SDC) $(or $(FINAL_SPEF),no-spef-given)); \
	$(call run_check,clock_slew,clock-slew,scripts/checks/clock_slew.tcl $(FINAL_ODB) $(SIGNOFF_OUT)/parasitics $(CLOCK_SLEW_MODES)); \
	$(call run_check,hold_share,hold-share,scripts/checks/hold_share.tcl $(FINAL_ODB)); \
	$(call run_check,grid_current,grid-current,scripts/checks/grid_current.py $(SIGNOFF_OUT)/ir $(FINAL_ODB)); \
	$(call run_check,outline,outline,scripts/checks/outline.tcl $(FINAL_ODB) flow/scripts/settings.tcl $(FROZEN_OUTLINE)); \
	$(call run_check,scan_shift,scan-shift,scripts/checks/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS)); \
	if [ $$failed -ne 0 ]; then echo "checks: $$failed of 7 failed"; exit 1; fi; \
	echo "checks: all 7 passed"

# Every check on small bad inputs and on missing ones
checks-selftest:
	tests/checks_fail.sh
