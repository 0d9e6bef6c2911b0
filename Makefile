# Kingussie-LIR build

SHELL := bash
PYTHON ?= python3
LEVELS := lir_pipe lir_top

.DEFAULT_GOAL := all
.PHONY: all test vectors model-check x-check pictures signoff clean

include flow.mk
include flow/backend.mk

all: lir_pipe-gds lir_pipe-views lir_top-place

# Every level as far as the flow goes, the sign-off runs and the project's own checks;
# the top is not routed yet, so its sign-off run is left out
signoff: lir_pipe-signoff lir_pipe-ir lir_top-ir scan-shift x-check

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
          early_top=early-lir_top

test:
	scripts/run_checks.sh $(CHECKS)

# Layout pictures for runs/, drawn by KLayout from DEF
picture = @mkdir -p build/pictures; \
	CHECKPOINT=$(1) DEF=build/pictures/$(notdir $(basename $(1))).def openroad -no_init -exit scripts/write_def.tcl > /dev/null; \
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(CURDIR)/build/pictures/$(notdir $(basename $(1))).def -rd out_file=$(2) \
	  -rd extra_lefs="$(CURDIR)/build/lir_pipe/views/lir_pipe.lef" $(3) -r scripts/layout_picture.py

pictures: build/lir_pipe/4_place.odb build/lir_top/4_place.odb
	$(call picture,build/lir_pipe/4_place.odb,runs/lir_pipe_place.png)
	$(call picture,build/lir_top/4_place.odb,runs/lir_top_place.png,-rd hide="M1 M2 V1 M7 M8 M9 V7 V8")
	$(call picture,build/lir_top/4_place.odb,runs/lir_top_small.png,-rd hide="M1 M2 V1 M7 M8 M9 V7 V8" -rd size="480x260")

clean:
	rm -rf build/lir_pipe build/lir_top build/signoff build/checks
