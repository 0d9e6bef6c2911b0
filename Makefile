# Kingussie-LIR build

SHELL := bash
PYTHON ?= python3
LEVELS := lir_pipe lir_top

.DEFAULT_GOAL := all
.PHONY: all test vectors model-check x-check signoff clean

include flow.mk

all: lir_pipe-place lir_top-place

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
          early_pipe=early-lir_pipe \
          early_top=early-lir_top

test:
	scripts/run_checks.sh $(CHECKS)

clean:
	rm -rf build/lir_pipe build/lir_top build/signoff build/checks
