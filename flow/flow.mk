# sakata_gfd implementation, synthesis through the final layout
# Run from the repository root, as 'make -f flow/flow.mk TARGET' or included by the Makefile.

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
export FLOW_HOME PDK_ROOT NUM_CORES

FLOW_OUT := build/flow
export FLOW_OUT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export FUNC_SDC := flow/constraints/sakata_gfd_func.sdc
export SHIFT_SDC := flow/constraints/sakata_gfd_shift.sdc

# Corners: standard cells as the platform ships them, SRAMs from the kit
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)

# Sources: design.json's list unless FLOW_RTL names others
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export FLOW_RTL

ORFS_WORK := $(abspath $(FLOW_OUT)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/sakata_gfd/base
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) FLOW_RTL="$(FLOW_RTL)" NUM_CORES=$(NUM_CORES)

# Inputs of each stage. A stage is redone when the digest of its inputs changes, so a stage
# that writes the same database as before stops the rebuild there.
COMMON_TCL := flow/scripts/open.tcl flow/scripts/settings.tcl
INPUTS_1_synth := $(FLOW_RTL) flow/config.mk
INPUTS_2_floorplan := $(FLOW_OUT)/1_synth.odb flow/scripts/floorplan.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_3_scan := $(FLOW_OUT)/2_floorplan.odb flow/scripts/scan_replace.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_4_pdn := $(FLOW_OUT)/3_scan.odb flow/scripts/pdn.tcl $(COMMON_TCL)
INPUTS_5_global_place := $(FLOW_OUT)/4_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl \
  $(FUNC_SDC) $(COMMON_TCL)
INPUTS_6_detail_place := $(FLOW_OUT)/5_global_place.odb flow/scripts/detail_place.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_7_cts := $(FLOW_OUT)/6_detail_place.odb flow/scripts/cts.tcl flow/scripts/useful_skew.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_8_route := $(FLOW_OUT)/7_cts.odb flow/scripts/route.tcl flow/scripts/route_layers.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_9_post_route := $(FLOW_OUT)/8_route.odb flow/scripts/post_route.tcl flow/scripts/extract.tcl \
  flow/scripts/route_layers.tcl flow/scripts/electrical.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_9_post_route_2 := $(FLOW_OUT)/9_post_route.odb flow/scripts/post_route.tcl flow/scripts/extract.tcl \
  flow/scripts/route_layers.tcl flow/scripts/electrical.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_9_close := $(FLOW_OUT)/9_post_route_2.odb flow/scripts/close.tcl flow/scripts/useful_skew.tcl eco/eco_route.tcl \
  flow/scripts/extract.tcl flow/scripts/route_layers.tcl flow/scripts/electrical.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_9_clock_port := $(FLOW_OUT)/9_close.odb flow/scripts/clock_port.tcl flow/scripts/extract.tcl \
  flow/scripts/route_layers.tcl eco/eco_route.tcl $(FUNC_SDC) $(COMMON_TCL)
INPUTS_9_mend := $(FLOW_OUT)/9_clock_port.odb flow/scripts/held_wire_mend.tcl eco/eco_route.tcl $(COMMON_TCL)
INPUTS_9_final := $(FLOW_OUT)/9_mend.odb flow/scripts/final.tcl flow/scripts/stream_gds.py $(FUNC_SDC) $(COMMON_TCL)
SETTINGS := NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  $(shell $(OPENROAD) -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

.PHONY: synth floorplan scan pdn global-place place cts route post-route final ci-place timing-place clean-flow FORCE

synth: $(FLOW_OUT)/1_synth.odb
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
pdn: $(FLOW_OUT)/4_pdn.odb
global-place: $(FLOW_OUT)/5_global_place.odb
place: $(FLOW_OUT)/6_detail_place.odb
cts: $(FLOW_OUT)/7_cts.odb
route: $(FLOW_OUT)/8_route.odb
post-route: $(FLOW_OUT)/9_post_route_2.odb
final: $(FLOW_OUT)/final.gds

$(FLOW_OUT)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@test -n "$(INPUTS_$*)" || { echo "no inputs for $*"; exit 1; }
	@{ md5sum $(INPUTS_$*) && echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# An input that is itself built must be brought up to date before the digest is taken.
$(FLOW_OUT)/stamps/2_floorplan.md5: $(FLOW_OUT)/1_synth.odb
$(FLOW_OUT)/stamps/3_scan.md5: $(FLOW_OUT)/2_floorplan.odb
$(FLOW_OUT)/stamps/4_pdn.md5: $(FLOW_OUT)/3_scan.odb
$(FLOW_OUT)/stamps/5_global_place.md5: $(FLOW_OUT)/4_pdn.odb
$(FLOW_OUT)/stamps/6_detail_place.md5: $(FLOW_OUT)/5_global_place.odb
$(FLOW_OUT)/stamps/7_cts.md5: $(FLOW_OUT)/6_detail_place.odb
$(FLOW_OUT)/stamps/8_route.md5: $(FLOW_OUT)/7_cts.odb
$(FLOW_OUT)/stamps/9_post_route.md5: $(FLOW_OUT)/8_route.odb
$(FLOW_OUT)/stamps/9_post_route_2.md5: $(FLOW_OUT)/9_post_route.odb
$(FLOW_OUT)/stamps/9_close.md5: $(FLOW_OUT)/9_post_route_2.odb
$(FLOW_OUT)/stamps/9_clock_port.md5: $(FLOW_OUT)/9_close.odb
$(FLOW_OUT)/stamps/9_mend.md5: $(FLOW_OUT)/9_clock_port.odb
$(FLOW_OUT)/stamps/9_final.md5: $(FLOW_OUT)/9_mend.odb

# Stage 1, synthesis by ORFS
$(FLOW_OUT)/1_synth.odb: $(FLOW_OUT)/stamps/1_synth.md5
	@test -n "$(FLOW_RTL)" || { echo "no sources: design.json has no files and FLOW_RTL is empty"; exit 1; }
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	$(ORFS_MAKE) clean_synth > /dev/null
	@start=$$(date +%s); $(ORFS_MAKE) synth > $(FLOW_OUT)/logs/1_synth_orfs.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/1_synth_orfs.log; exit 1; }; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" | tee $(FLOW_OUT)/logs/1_synth.time
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/sakata_gfd/base/synth_stat.txt $(FLOW_OUT)/reports/1_synth_stat.txt
	cp $(ORFS_WORK)/logs/ihp-sg13g2/sakata_gfd/base/1_2_yosys.log $(FLOW_OUT)/logs/1_synth.log

# Stages 2 to 9 in OpenROAD
RUN_STAGE = @mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports; start=$$(date +%s); \
  $(3) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/$(2) > $(FLOW_OUT)/logs/$(1).log 2>&1 \
  || { tail -20 $(FLOW_OUT)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_OUT)/logs/$(1).time

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/stamps/2_floorplan.md5
	$(call RUN_STAGE,2_floorplan,floorplan.tcl)

$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/stamps/3_scan.md5
	$(call RUN_STAGE,3_scan,scan_replace.tcl)

$(FLOW_OUT)/4_pdn.odb: $(FLOW_OUT)/stamps/4_pdn.md5
	$(call RUN_STAGE,4_pdn,pdn.tcl)

$(FLOW_OUT)/5_global_place.odb: $(FLOW_OUT)/stamps/5_global_place.md5
	$(call RUN_STAGE,5_global_place,global_place.tcl)

$(FLOW_OUT)/6_detail_place.odb: $(FLOW_OUT)/stamps/6_detail_place.md5
	$(call RUN_STAGE,6_detail_place,detail_place.tcl)

$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/stamps/7_cts.md5
	$(call RUN_STAGE,7_cts,cts.tcl)

$(FLOW_OUT)/8_route.odb: $(FLOW_OUT)/stamps/8_route.md5
	$(call RUN_STAGE,8_route,route.tcl)

$(FLOW_OUT)/9_post_route.odb: $(FLOW_OUT)/stamps/9_post_route.md5
	$(call RUN_STAGE,9_post_route,post_route.tcl)

# The global router of this OpenROAD can stop with GRT-0183 (heap underflow in its 3D maze
# route), as it did on net38089 in run r21's second round. The round's changes are then dropped
# and its input goes on to the closing passes, which repair on the extraction.
$(FLOW_OUT)/9_post_route_2.odb: $(FLOW_OUT)/stamps/9_post_route_2.md5
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports; rm -f $@; start=$$(date +%s); \
	if POST_ROUTE_ROUND=2 $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/post_route.tcl \
	  > $(FLOW_OUT)/logs/9_post_route_2.log 2>&1; then :; \
	elif grep -q '^\[ERROR GRT-0183\]' $(FLOW_OUT)/logs/9_post_route_2.log; then \
	  grep '^\[ERROR GRT-0183\]' $(FLOW_OUT)/logs/9_post_route_2.log; \
	  echo "9_post_route_2: global route stopped, round dropped, 9_post_route.odb passed on" \
	    | tee -a $(FLOW_OUT)/logs/9_post_route_2.log; \
	  cp $(FLOW_OUT)/9_post_route.odb $@; \
	else tail -20 $(FLOW_OUT)/logs/9_post_route_2.log; exit 1; fi; \
	echo "9_post_route_2 $$(( $$(date +%s) - start )) s" | tee $(FLOW_OUT)/logs/9_post_route_2.time

# Up to three closing passes, each on the last one's extraction
$(FLOW_OUT)/9_close.odb: $(FLOW_OUT)/stamps/9_close.md5
	@rm -f $@
	$(call RUN_STAGE,9_close_1,close.tcl,CLOSE_PASS=1)
	$(call RUN_STAGE,9_close_2,close.tcl,CLOSE_PASS=2)
	$(call RUN_STAGE,9_close_3,close.tcl,CLOSE_PASS=3)
	@cp $(FLOW_OUT)/9_close_3.odb $@

# A buffered feed from each clock port whose tree root stands far from its pin (flow/scripts/clock_port.tcl).
# A port that needs none has its input copied, with that file's date, so the output is touched.
$(FLOW_OUT)/9_clock_port.odb: $(FLOW_OUT)/stamps/9_clock_port.md5
	@rm -f $@ $@.new
	$(call RUN_STAGE,9_clock_port,clock_port.tcl,CLOCK_PORT_IN=$(FLOW_OUT)/9_close.odb CLOCK_PORT_OUT=$@.new)
	@mv $@.new $@
	@touch $@

# Nets that break a rule against a clock trunk wire put back by the closing passes and the feeds are routed again
# (flow/scripts/held_wire_mend.tcl, as in the ECO). With nothing to route, the mend copies its
# input with that file's date, so the output is touched to stay newer than its stamp.
$(FLOW_OUT)/9_mend.odb: $(FLOW_OUT)/stamps/9_mend.md5
	@rm -f $@ $@.new
	$(call RUN_STAGE,9_mend,held_wire_mend.tcl,MEND_IN=$(FLOW_OUT)/9_clock_port.odb MEND_OUT=$@.new MEND_NAME=9_mend)
	@mv $@.new $@
	@touch $@

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/stamps/9_final.md5
	$(call RUN_STAGE,9_final,final.tcl,FINAL_FROM=$(FLOW_OUT)/9_mend.odb)

# GDS by KLayout: the routed DEF with the cells' and SRAMs' own layouts, pins and labels
# Streamed again when the digest of the DEF, the script, the kit's views or the settings changes.
# The ECO streams its own DEF with the same rule.
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
STREAM_MAP := $(PLATFORM_DIR)/sg13g2.map
STREAM_INPUTS := flow/scripts/stream_gds.py $(STREAM_LEFS) $(STREAM_GDS) $(STREAM_MAP)
# $(1) folder of final.def, $(2) log name
STREAM = @start=$$(date +%s); klayout -zz -rd def_file=$(1)/final.def -rd lefs="$(STREAM_LEFS)" \
  -rd gds="$(STREAM_GDS)" -rd layer_map=$(STREAM_MAP) -rd top=sakata_gfd -rd out=$@ \
  -r flow/scripts/stream_gds.py > $(1)/logs/$(2).log 2>&1 || { rm -f $@; tail -20 $(1)/logs/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(1)/logs/$(2).time

INPUTS_9_gds := $(FLOW_OUT)/final.def $(STREAM_INPUTS)
$(FLOW_OUT)/stamps/9_gds.md5: $(FLOW_OUT)/final.odb

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/stamps/9_gds.md5
	$(call STREAM,$(FLOW_OUT),9_gds)

# CI: through global placement, then the floorplan and scan check on the placed database
ci-place: $(FLOW_OUT)/5_global_place.odb
	FLOORPLAN_ODB=$(FLOW_OUT)/5_global_place.odb UTILIZATION_ODB=$(FLOW_OUT)/3_scan.odb \
	  $(OPENROAD) -no_init -no_splash -exit \
	  -log $(FLOW_OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -E '^(FAIL|     )' $(FLOW_OUT)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(FLOW_OUT)/logs/check_floorplan.log

# Slow-corner timing with ideal clocks, and global-route congestion, after detailed placement
timing-place: $(FLOW_OUT)/6_detail_place.odb
	$(call RUN_STAGE,6_report,report_place.tcl)
	@cat $(FLOW_OUT)/reports/6_timing_summary.rpt
	@grep -A12 'Final congestion report' $(FLOW_OUT)/logs/6_report.log

clean-flow:
	rm -rf $(FLOW_OUT)/[1-9]_* $(FLOW_OUT)/final.* $(FLOW_OUT)/final_* $(FLOW_OUT)/stamps $(FLOW_OUT)/logs \
	  $(FLOW_OUT)/reports $(FLOW_OUT)/orfs

FORCE:
