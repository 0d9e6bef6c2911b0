# Physical flow: the lir_pipe partition through placement and its views, then lir_top

FLOW_THREADS ?= 8
FLOW_PYTHON ?= python3
FLOW_OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
FLOW_COMMON := flow/scripts/load.tcl flow/scripts/libs.tcl

# Design description of a level, and its RTL files
flow_design = $(if $(filter lir_top,$(1)),design.json,designs/$(1).json)
flow_rtl = $(if $(wildcard $(call flow_design,$(1))),$(shell $(FLOW_PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call flow_design,$(1))))

# Content stamps: a stage is redone when the content of its committed inputs changes,
# not their dates, so that a fresh checkout reuses a kept build folder
# kept in each level's output folder
define content_stamp
$(1).md5: FORCE
	@mkdir -p $(dir $(1))
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
stamp = $(eval $(call content_stamp,$(1),$(2)))$(1).md5
.PHONY: FORCE

# Run one OpenROAD stage: level, output folder, script, log name
define flow_stage
	@mkdir -p $(2)/logs
	@echo "== $(1): $(4)"
	@start=$$(date +%s); \
	if DESIGN=$(1) OUT=$(2) THREADS=$(FLOW_THREADS) $(5) $(FLOW_OPENROAD) flow/scripts/$(3).tcl \
	    > $(2)/logs/$(4).log 2>&1; then \
	  grep -v -E '^\[|^OpenROAD|^Features|^This program|^Components|^ |^-|^Iter|^$$' $(2)/logs/$(4).log || true; \
	  echo "== $(1): $(4) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(2)/logs/$(4).log; echo "== $(1): $(4) FAILED, log $(2)/logs/$(4).log"; exit 1; \
	fi
endef

# Synthesize one level: level, output folder
define flow_synth
	@mkdir -p $(2)/logs
	@echo "== $(1): synthesis"
	@start=$$(date +%s); \
	if DESIGN=$(1) OUT=$(2) RTL_FILES="$(call flow_rtl,$(1))" \
	    yosys -c flow/scripts/synth.tcl > $(2)/logs/1_synth.log 2>&1; then \
	  cat $(2)/reports/synth_summary.txt; grep 'Chip area' $(2)/reports/synth_stat.txt; \
	  echo "== $(1): synthesis done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(2)/logs/1_synth.log; echo "== $(1): synthesis FAILED"; exit 1; \
	fi
endef

# lir_pipe

PIPE_OUT := build/lir_pipe
export PIPE_OUT
PIPE_SETTINGS := flow/lir_pipe.tcl constraints/lir_pipe.sdc

$(PIPE_OUT)/1_synth.v: $(call stamp,$(PIPE_OUT)/stamps/1_synth_v,designs/lir_pipe.json $(call flow_rtl,lir_pipe) flow/scripts/synth.tcl flow/scripts/libs.tcl flow/lir_pipe.tcl)
	$(call flow_synth,lir_pipe,$(PIPE_OUT))

$(PIPE_OUT)/2_floorplan.odb: $(PIPE_OUT)/1_synth.v $(call stamp,$(PIPE_OUT)/stamps/2_floorplan_odb,$(PIPE_SETTINGS) $(FLOW_COMMON) flow/scripts/floorplan_pipe.tcl flow/scripts/geometry.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),floorplan_pipe,2_floorplan)

$(PIPE_OUT)/3_pdn.odb: $(PIPE_OUT)/2_floorplan.odb $(call stamp,$(PIPE_OUT)/stamps/3_pdn_odb,flow/scripts/pdn_pipe.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),pdn_pipe,3_pdn)

$(PIPE_OUT)/4_1_global_place.odb: $(PIPE_OUT)/3_pdn.odb $(call stamp,$(PIPE_OUT)/stamps/4_1_global_place_odb,flow/scripts/place_global.tcl flow/scripts/reports.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),place_global,4_1_global_place)

$(PIPE_OUT)/4_2_scan.odb: $(PIPE_OUT)/4_1_global_place.odb $(call stamp,$(PIPE_OUT)/stamps/4_2_scan_odb,flow/scripts/scan.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),scan,4_2_scan)

$(PIPE_OUT)/4_place.odb: $(PIPE_OUT)/4_2_scan.odb $(call stamp,$(PIPE_OUT)/stamps/4_place_odb,flow/scripts/place_detail.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),place_detail,4_place)

# Each sign-off mode: constraints checked and timing reported on the placed design
$(PIPE_OUT)/reports/4_place_%_timing.rpt: $(PIPE_OUT)/4_place.odb $(call stamp,$(PIPE_OUT)/stamps/reports_4_place_timing_rpt,flow/scripts/report_mode.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),report_mode,4_place_$*,CHECKPOINT=$< MODE=$*)

# Views for the top: an abstract, and a timing model at each corner, written in a session of
# that corner alone, from the routed partition. PIPE_VIEW_STAGE=4_place takes them from the
# placed one instead, as CI does for the top's early check.
PIPE_VIEW_STAGE ?= final
PIPE_VIEWS := $(PIPE_OUT)/views/lir_pipe.lef $(foreach corner,SS TT FF,$(PIPE_OUT)/views/lir_pipe_$(corner).lib)
pipe_view_source := $(if $(filter final,$(PIPE_VIEW_STAGE)),$(PIPE_OUT)/final/lir_pipe.odb,$(PIPE_OUT)/$(PIPE_VIEW_STAGE).odb)
flow_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

$(PIPE_OUT)/views/lir_pipe.lef: $(pipe_view_source) $(call stamp,$(PIPE_OUT)/stamps/views_lir_pipe_lef,flow/scripts/views.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),views,5_views_lef,VIEW=lef VIEW_STAGE=$(PIPE_VIEW_STAGE))

$(PIPE_OUT)/views/lir_pipe_%.lib: $(pipe_view_source) $(call stamp,$(PIPE_OUT)/stamps/views_lir_pipe_lib,flow/scripts/views.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),views,5_views_$*,VIEW=$* VIEW_STAGE=$(PIPE_VIEW_STAGE) CORNERS=$(call flow_lower,$*))

.PHONY: lir_pipe-synth lir_pipe-floorplan lir_pipe-pdn lir_pipe-global-place lir_pipe-place \
        lir_pipe-check lir_pipe-views lir_pipe-check-bad lir_pipe-checks-bad lir_pipe-clean
lir_pipe-synth: $(PIPE_OUT)/1_synth.v
lir_pipe-floorplan: $(PIPE_OUT)/2_floorplan.odb
lir_pipe-pdn: $(PIPE_OUT)/3_pdn.odb
lir_pipe-global-place: $(PIPE_OUT)/4_1_global_place.odb
lir_pipe-place: $(PIPE_OUT)/reports/4_place_func_timing.rpt $(PIPE_OUT)/reports/4_place_shift_timing.rpt
lir_pipe-views: $(PIPE_VIEWS)

lir_pipe-check: $(PIPE_OUT)/4_place.odb
	$(call flow_stage,lir_pipe,$(PIPE_OUT),check_floorplan,check_floorplan,CHECKPOINT=$<)

# The check must fail on a floorplan that breaks its rules
lir_pipe-check-bad: $(PIPE_OUT)/4_place.odb
	@echo "== lir_pipe: check_floorplan on tests/cases/floorplan_broken.tcl, expected to fail"
	@mkdir -p $(PIPE_OUT)/logs
	@if DESIGN=lir_pipe OUT=$(PIPE_OUT) CHECKPOINT=$< CASE=tests/cases/floorplan_broken.tcl \
	    $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl > $(PIPE_OUT)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "== lir_pipe: the broken floorplan passed the check"; exit 1; \
	fi
	@grep '^FAIL' $(PIPE_OUT)/logs/check_floorplan_bad.log
	@for expected in "is R0, planned MY" "pin desc_data[0]" "scan flops have SE off" "flops without scan"; do \
	  grep -q -F "$$expected" $(PIPE_OUT)/logs/check_floorplan_bad.log || \
	    { echo "== lir_pipe: missing failure '$$expected'"; exit 1; }; \
	done
	@echo "== lir_pipe: check_floorplan failed as expected"

# The stage checks must stop on a broken input of each kind
lir_pipe-checks-bad: $(PIPE_OUT)/4_place.odb
	$(call flow_stage,lir_pipe,$(PIPE_OUT),check_cases,check_cases,CHECKPOINT=$<)

lir_pipe-clean:
	rm -rf $(PIPE_OUT)

# lir_top, with the partition as a hardened block

TOP_OUT := build/lir_top
TOP_SETTINGS := flow/lir_top.tcl constraints/lir_top.sdc

$(TOP_OUT)/1_synth.v: $(PIPE_VIEWS) $(call stamp,$(TOP_OUT)/stamps/1_synth_v,design.json $(call flow_rtl,lir_top) flow/scripts/synth.tcl flow/scripts/libs.tcl flow/lir_top.tcl)
	$(call flow_synth,lir_top,$(TOP_OUT))

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.v $(PIPE_VIEWS) $(PIPE_OUT)/4_place.odb $(call stamp,$(TOP_OUT)/stamps/2_floorplan_odb,$(TOP_SETTINGS) $(FLOW_COMMON) flow/scripts/floorplan_top.tcl flow/scripts/geometry.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),floorplan_top,2_floorplan)

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_floorplan.odb $(call stamp,$(TOP_OUT)/stamps/3_pdn_odb,flow/scripts/pdn_top.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),pdn_top,3_pdn)

$(TOP_OUT)/4_1_global_place.odb: $(TOP_OUT)/3_pdn.odb $(call stamp,$(TOP_OUT)/stamps/4_1_global_place_odb,flow/scripts/place_global.tcl flow/scripts/reports.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),place_global,4_1_global_place)

$(TOP_OUT)/4_2_scan.odb: $(TOP_OUT)/4_1_global_place.odb $(call stamp,$(TOP_OUT)/stamps/4_2_scan_odb,flow/scripts/scan.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),scan,4_2_scan)

$(TOP_OUT)/4_place.odb: $(TOP_OUT)/4_2_scan.odb $(call stamp,$(TOP_OUT)/stamps/4_place_odb,flow/scripts/place_detail.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),place_detail,4_place)

$(TOP_OUT)/reports/4_place_%_timing.rpt: $(TOP_OUT)/4_place.odb $(call stamp,$(TOP_OUT)/stamps/reports_4_place_timing_rpt,flow/scripts/report_mode.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),report_mode,4_place_$*,CHECKPOINT=$< MODE=$*)

.PHONY: lir_top-synth lir_top-floorplan lir_top-pdn lir_top-global-place lir_top-place lir_top-check \
        lir_top-check-bad lir_top-clean
lir_top-synth: $(TOP_OUT)/1_synth.v
lir_top-floorplan: $(TOP_OUT)/2_floorplan.odb
lir_top-pdn: $(TOP_OUT)/3_pdn.odb
lir_top-global-place: $(TOP_OUT)/4_1_global_place.odb
lir_top-place: $(TOP_OUT)/reports/4_place_func_timing.rpt $(TOP_OUT)/reports/4_place_shift_timing.rpt

lir_top-check: $(TOP_OUT)/4_place.odb
	$(call flow_stage,lir_top,$(TOP_OUT),check_floorplan,check_floorplan,CHECKPOINT=$<)

# The merged track check must fail when a row of partitions is off the reserved grid
lir_top-check-bad: $(TOP_OUT)/4_place.odb
	@echo "== lir_top: check_floorplan on tests/cases/top_tracks_shifted.tcl, expected to fail"
	@mkdir -p $(TOP_OUT)/logs
	@if DESIGN=lir_top OUT=$(TOP_OUT) CHECKPOINT=$< CASE=tests/cases/top_tracks_shifted.tcl \
	    $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl > $(TOP_OUT)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "== lir_top: the shifted row passed the check"; exit 1; \
	fi
	@grep '^FAIL' $(TOP_OUT)/logs/check_floorplan_bad.log
	@grep -q -F "reserved M6 tracks misaligned" $(TOP_OUT)/logs/check_floorplan_bad.log || \
	  { echo "== lir_top: missing failure 'reserved M6 tracks misaligned'"; exit 1; }
	@echo "== lir_top: check_floorplan failed as expected"

lir_top-clean:
	rm -rf $(TOP_OUT)

# Scan shift: flush every chain of each level's routed netlist, the top with each partition's
# own netlist in place of its block; the failing case runs on the placed partition
.PHONY: scan-shift scan-shift-bad
scan-shift: $(PIPE_OUT)/final/lir_pipe.odb $(TOP_OUT)/final/lir_top.odb
	PIPE_OUT=$(PIPE_OUT) TOP_OUT=$(TOP_OUT) tests/scan_shift.sh lir_pipe
	PIPE_OUT=$(PIPE_OUT) TOP_OUT=$(TOP_OUT) tests/scan_shift.sh lir_top

# The shift simulation must fail on a chain with one stage bypassed
scan-shift-bad: $(PIPE_OUT)/4_place.odb
	@echo "== lir_pipe: scan shift with tests/cases/scan_broken_chain.tcl, expected to fail"
	@mkdir -p $(PIPE_OUT)/logs
	@if PIPE_OUT=$(PIPE_OUT) STAGE=4_place tests/scan_shift.sh lir_pipe tests/cases/scan_broken_chain.tcl \
	    > $(PIPE_OUT)/logs/scan_shift_bad.log 2>&1; then \
	  echo "== lir_pipe: the broken chain passed the shift"; exit 1; \
	fi
	@grep -E '^(Case|chain|SCAN)' $(PIPE_OUT)/logs/scan_shift_bad.log
	@grep -q -E '^chain [0-9]+: output follows the input (inverted )?after [0-9]+ cycles' \
	    $(PIPE_OUT)/logs/scan_shift_bad.log || \
	  { echo "== lir_pipe: the shorter chain was not found"; exit 1; }
	@echo "== lir_pipe: scan shift failed as expected"

# Static IR drop at the typical corner, against each level's share of the limit
.PHONY: lir_pipe-ir lir_top-ir
$(PIPE_OUT)/reports/ir_power_mw.txt: $(PIPE_OUT)/4_place.odb $(call stamp,$(PIPE_OUT)/stamps/ir_power,flow/scripts/ir_report.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),ir_report,6_ir,CORNERS=tt)

$(TOP_OUT)/reports/ir_power_mw.txt: $(TOP_OUT)/4_place.odb $(PIPE_OUT)/reports/ir_power_mw.txt $(call stamp,$(TOP_OUT)/stamps/ir_power,flow/scripts/ir_report.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),ir_report,6_ir,CORNERS=tt)

lir_pipe-ir: $(PIPE_OUT)/reports/ir_power_mw.txt
lir_top-ir: $(TOP_OUT)/reports/ir_power_mw.txt

# The top's IR check with its east bumps missing, which must fail
.PHONY: lir_top-ir-bad
lir_top-ir-bad: $(TOP_OUT)/4_place.odb $(PIPE_OUT)/reports/ir_power_mw.txt
	@mkdir -p $(TOP_OUT)/checks/ir_bad
	@echo "== lir_top: IR with tests/cases/ir_bumps_west_only.tcl, expected to fail"
	@if DESIGN=lir_top OUT=$(TOP_OUT)/checks/ir_bad CHECKPOINT=$(TOP_OUT)/4_place.odb CORNERS=tt \
	    IR_CASE=tests/cases/ir_bumps_west_only.tcl THREADS=$(FLOW_THREADS) $(FLOW_OPENROAD) \
	    flow/scripts/ir_report.tcl > $(TOP_OUT)/checks/ir_bad.log 2>&1; then \
	  grep -E '^IR' $(TOP_OUT)/checks/ir_bad.log; \
	  echo "== lir_top: IR passed with the east bumps missing"; exit 1; \
	fi
	@grep -E '^IR' $(TOP_OUT)/checks/ir_bad.log
	@grep -q -F "IR drop over the 2.0% budget" $(TOP_OUT)/checks/ir_bad.log || \
	  { tail -n 5 $(TOP_OUT)/checks/ir_bad.log; echo "== lir_top: the IR case failed for another reason"; exit 1; }
	@echo "== lir_top: IR failed as expected"
