# ECO revision on the routed base database, included by the Makefile after flow/flow.mk

BASE_OUT ?= $(FLOW_OUT)
ECO_OUT ?= build/eco
ECO_SDC := eco/constraints/sakata_gfd_eco_func.sdc eco/constraints/sakata_gfd_eco_shift.sdc
ECO_SIGNOFF_OUT ?= build/signoff/sakata_gfd_eco
ECO_CHECKS_OUT ?= $(ECO_OUT)/checks

# Each step is run again when the digest of its inputs changes, as a flow stage is.
INPUTS_eco := $(BASE_OUT)/final.odb $(BASE_OUT)/final_slow.spef $(BASE_OUT)/final_fast.spef eco/eco.tcl \
  eco/eco_route.tcl eco/eco_figures.tcl flow/scripts/electrical.tcl $(ECO_SDC) $(FUNC_SDC) $(COMMON_TCL) \
  flow/scripts/route_layers.tcl flow/scripts/extract.tcl
INPUTS_eco_mend := $(ECO_OUT)/eco_pass3.odb $(BASE_OUT)/final.odb flow/scripts/held_wire_mend.tcl eco/eco_route.tcl \
  flow/scripts/final.tcl eco/eco_final.tcl eco/eco_figures.tcl $(ECO_SDC) $(FUNC_SDC) $(COMMON_TCL)
INPUTS_eco_gds := $(ECO_OUT)/final.def $(STREAM_INPUTS)

.PHONY: eco eco-checks eco-picture

eco: $(ECO_OUT)/final.gds

$(ECO_OUT)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(INPUTS_$*) && echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An input that is itself built must be brought up to date before the digest is taken.
$(ECO_OUT)/stamps/eco.md5: $(BASE_OUT)/final.odb
$(ECO_OUT)/stamps/eco_mend.md5: $(ECO_OUT)/eco_pass3.odb
$(ECO_OUT)/stamps/eco_gds.md5: $(ECO_OUT)/final.odb

# Three passes of repair and routing, each but the first on the last one's extraction, then the
# held-wire mend, and the database, DEF, netlists, the SPEF of each corner and the report. A run
# that stops part of the way leaves no result of its step, so that the next make starts the step
# again.
# $(1) log name, $(2) script, $(3) environment
ECO_STAGE = start=$$(date +%s); FLOW_OUT=$(ECO_OUT) BASE_OUT=$(BASE_OUT) $(3) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(2) > $(ECO_OUT)/logs/$(1).log 2>&1 \
  || { rm -f $@; tail -20 $(ECO_OUT)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO_OUT)/logs/$(1).time

$(ECO_OUT)/eco_pass3.odb: $(ECO_OUT)/stamps/eco.md5
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@rm -f $@
	@$(call ECO_STAGE,eco_pass1,eco/eco.tcl,ECO_PASS=1)
	@$(call ECO_STAGE,eco_extract1,flow/scripts/extract.tcl,EXTRACT_ODB=$(ECO_OUT)/eco_pass1.odb \
	  EXTRACT_SPEF=$(ECO_OUT)/eco_pass1.spef)
	@$(call ECO_STAGE,eco_pass2,eco/eco.tcl,ECO_PASS=2)
	@$(call ECO_STAGE,eco_extract2,flow/scripts/extract.tcl,EXTRACT_ODB=$(ECO_OUT)/eco_pass2.odb \
	  EXTRACT_SPEF=$(ECO_OUT)/eco_pass2.spef)
	@$(call ECO_STAGE,eco_pass3,eco/eco.tcl,ECO_PASS=3)

# The held-wire mend writes eco_pass4.odb, from which the base's final stage writes the ECO's
# database, DEF, netlists and SPEF, and eco/eco_final.tcl its report.
$(ECO_OUT)/final.odb: $(ECO_OUT)/stamps/eco_mend.md5
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@rm -f $@
	@$(call ECO_STAGE,eco_mend,flow/scripts/held_wire_mend.tcl,MEND_IN=$(ECO_OUT)/eco_pass3.odb \
	  MEND_OUT=$(ECO_OUT)/eco_pass4.odb MEND_NAME=eco_mend)
	@$(call ECO_STAGE,eco_final,flow/scripts/final.tcl,FINAL_FROM=$(ECO_OUT)/eco_pass4.odb \
	  FINAL_CONSTRAINTS=eco/constraints/sakata_gfd_eco_func.sdc FINAL_REPORT=eco/eco_final.tcl)

$(ECO_OUT)/final.gds: $(ECO_OUT)/stamps/eco_gds.md5
	$(call STREAM,$(ECO_OUT),eco_gds)

# The ECO's own check against the base, then the base's own checks on the ECO's layout. The grid
# current check reads the ECO's sign-off run.
eco-checks: CHECKS_OUT = $(ECO_CHECKS_OUT)
eco-checks: $(ECO_OUT)/final.odb
	@mkdir -p $(ECO_CHECKS_OUT)
	@failed=0; \
	$(call run_check,eco_frozen,eco-frozen,scripts/checks/eco_frozen.tcl $(BASE_OUT)/final.odb $(ECO_OUT)/final.odb \
	  $(ECO_CHECKS_OUT)/eco_touched.txt); \
	$(MAKE) --no-print-directory checks FINAL_ODB=$(ECO_OUT)/final.odb FINAL_SPEF=$(ECO_OUT)/final_slow.spef \
	  FINAL_NETLIST=$(ECO_OUT)/final.v SCAN_CHAINS=$(BASE_OUT)/logs/5_global_place.log \
	  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_OUT=$(ECO_CHECKS_OUT) \
	  CLOCK_SLEW_MODES="func=$(FUNC_SDC),eco/constraints/sakata_gfd_eco_func.sdc shift=$(SHIFT_SDC),eco/constraints/sakata_gfd_eco_shift.sdc" \
	  || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "eco-checks: failed"; exit 1; fi; \
	echo "eco-checks: all passed"

# Layout picture of the ECO, its added, resized and moved instances marked (from make eco-checks)
eco-picture: $(ECO_OUT)/final.gds
	@test -s $(ECO_CHECKS_OUT)/eco_touched.txt || { echo "no $(ECO_CHECKS_OUT)/eco_touched.txt: run make eco-checks"; exit 1; }
	$(PYTHON_EXE) scripts/gds_image.py $(ECO_OUT)/final.gds $(ECO_OUT)/eco_layout.png --marks $(ECO_CHECKS_OUT)/eco_touched.txt
