# Kingussie-LIR build

SHELL := bash
PYTHON ?= python3
LEVELS := lir_pipe lir_top

.DEFAULT_GOAL := all
.PHONY: all test vectors model-check x-check pictures signoff clean

include flow.mk
include flow/backend.mk
include checks.mk
include handoff.mk

all: lir_top-gds

# Both levels to GDS, then each level's sign-off run and the project's own checks, each with
# its failing case, as named checks with one log each. It runs outside CI.
SIGNOFF_CHECKS := pipe_signoff=lir_pipe-signoff \
                  top_signoff=lir_top-signoff \
                  pipe_ir=lir_pipe-ir \
                  top_ir=lir_top-ir \
                  top_ir_bad=lir_top-ir-bad \
                  scan_shift=scan-shift \
                  scan_shift_bad=scan-shift-bad \
                  x_check=x-check \
                  pipe_final_bad=lir_pipe-final-bad \
                  flat_timing=check-flat-timing \
                  flat_timing_bad=check-flat-timing-bad \
                  skew=check-skew \
                  skew_bad=check-skew-bad \
                  pipe_utilization=check-utilization-lir_pipe \
                  pipe_utilization_bad=check-utilization-bad-lir_pipe \
                  top_channels=check-utilization-lir_top \
                  top_channels_bad=check-utilization-bad-lir_top \
                  pipe_slvt=check-slvt-lir_pipe \
                  top_slvt=check-slvt-lir_top \
                  slvt_bad=check-slvt-bad-lir_pipe \
                  pipe_layout_rules=check-layout-rules-lir_pipe \
                  top_layout_rules=check-layout-rules-lir_top \
                  layout_rules_bad=check-layout-rules-bad-lir_pipe \
                  merged_layout_rules=check-layout-rules-merged \
                  merged_layout_rules_bad=check-layout-rules-merged-bad

signoff: lir_top-gds
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

# Reference model and its vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-check:
	$(PYTHON) -m unittest discover -s model -t . -v
	$(PYTHON) model/gen_vectors.py --check

# Four-state simulation: no control output unknown after reset
x-check:
	tests/x_check.sh

# Sign-off groups that need only the sources, one output folder each
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/$*.function

# Constraints and taps before routing: the placed partition, the top's netlist
early-lir_pipe: build/lir_pipe/4_1_global_place.odb
	signoff run signoff/lir_pipe.toml --early $< --out build/signoff/lir_pipe.early

early-lir_top: build/lir_top/1_synth.v
	signoff run signoff/lir_top.toml --early $< --out build/signoff/lir_top.early

# Every landing: what CI runs, as named checks with one log each
CHECKS := model=model-check \
          x_check=x-check \
          function_pipe=function-lir_pipe \
          function_top=function-lir_top \
          place_pipe=lir_pipe-global-place \
          floorplan_pipe=lir_pipe-check \
          floorplan_bad=lir_pipe-check-bad \
          stage_checks_bad=lir_pipe-checks-bad \
          scan_shift_bad=scan-shift-bad \
          early_pipe=early-lir_pipe \
          early_top="early-lir_top PIPE_VIEW_STAGE=4_place" \
          handoff_bad=handoff-bad

test:
	scripts/run_checks.sh $(CHECKS)

# Layout pictures for runs/, drawn by KLayout from DEF. The top's pictures show the partition's
# routed layout in every copy in place of its abstract, with the top's clock trunk.
picture = @mkdir -p build/pictures && \
	CHECKPOINT=$(1) DEF=build/pictures/$(notdir $(basename $(1))).def openroad -threads 1 -no_init -exit scripts/write_def.tcl > /dev/null && \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(CURDIR)/build/pictures/$(notdir $(basename $(1))).def -rd out_file=$(2) \
	  -rd extra_lefs="$(CURDIR)/build/lir_pipe/views/lir_pipe.lef" $(3) -r scripts/layout_picture.py
top_picture = -rd block_defs="$(CURDIR)/build/lir_pipe/final/lir_pipe.def" -rd trunk_nets="(ring_)?clk(_trunk_.*)?"

pictures: build/lir_pipe/final/lir_pipe.odb build/lir_top/final/lir_top.odb
	$(call picture,build/lir_pipe/final/lir_pipe.odb,runs/lir_pipe_final.png)
	$(call picture,build/lir_top/final/lir_top.odb,runs/lir_top_final.png,$(top_picture) -rd size="1000x520")
	$(call picture,build/lir_top/final/lir_top.odb,runs/lir_top_small.png,$(top_picture) -rd size="480x260")

clean:
	rm -rf build/lir_pipe build/lir_top build/signoff build/checks
