# Hand-off to chip integration

HANDOFF := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Runs that made the databases. A run gets its name in its record, after the build, so name
# them on the command line (make handoff HANDOFF_RUNS="pipe-final-10 top-final-13")
HANDOFF_RUNS ?=

# The kit has one set of extraction rules, with one model, so every corner is extracted
# with it, as sign-off does
HANDOFF_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

handoff_database = $(if $(filter lir_top,$(1)),$(TOP_FINAL)/lir_top.odb,$(PIPE_FINAL)/lir_pipe.odb)
handoff_build = $(if $(filter lir_top,$(1)),$(TOP_OUT),$(PIPE_OUT))
handoff_field = $(word $(1),$(subst :, ,$(2)))

# Scripts that apply and check the manufacturability rules
HANDOFF_RULE_SCRIPTS := flow/lir_pipe.tcl flow/lir_top.tcl flow/scripts/load.tcl flow/scripts/geometry.tcl \
  flow/scripts/floorplan_pipe.tcl flow/scripts/floorplan_top.tcl flow/scripts/place_global.tcl \
  flow/scripts/route_global.tcl flow/scripts/route_detail.tcl flow/scripts/eco.tcl flow/scripts/finish.tcl \
  flow/scripts/check_floorplan.tcl scripts/checks/layout_rules.tcl \
  $(filter-out scripts/checks/layout_rules.tcl,$(sort $(wildcard scripts/checks/layout_rules*.tcl)))

# Files copied from the build and the repository: hand-off file, target, source
HANDOFF_COPIES := \
  gds/lir_top.gds:lir_top-gds:$(TOP_FINAL)/lir_top.gds \
  gds/lir_pipe.gds:lir_pipe-gds:$(PIPE_FINAL)/lir_pipe.gds \
  netlist/lir_top.v:lir_top-final:$(TOP_FINAL)/lir_top.v \
  netlist/lir_pipe.v:lir_pipe-final:$(PIPE_FINAL)/lir_pipe.v \
  views/lir_pipe.lef:lir_pipe-views:$(PIPE_OUT)/views/lir_pipe.lef \
  $(foreach corner,$(HANDOFF_CORNERS),views/lir_pipe_$(corner).lib:lir_pipe-views:$(PIPE_OUT)/views/lir_pipe_$(corner).lib) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    sdc/$(level)_$(mode)_$(corner).sdc:$(level)-signoff:build/signoff/$(level)/timing/$(mode)/$(corner)/effective.sdc))) \
  $(foreach file,lir_pipe.sdc lir_top.sdc lir_top_flat.sdc,sdc/source/$(file):handoff-sdc:constraints/$(file)) \
  $(foreach file,$(HANDOFF_RULE_SCRIPTS),rules/$(file):handoff-rules:$(file))

# Files written here: hand-off file, target, script
HANDOFF_MADE := \
  $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),spef/$(level)_$(corner).spef:handoff-spef:scripts/handoff/spef.tcl)) \
  $(foreach corner,$(HANDOFF_CORNERS),sdc/lir_pipe_views_$(corner).sdc:handoff-sdc:scripts/handoff/sdc.tcl) \
  README.txt:handoff:handoff.mk

handoff_files = $(addprefix $(HANDOFF)/,$(foreach entry,$(1),$(call handoff_field,1,$(entry))))
handoff_group = $(call handoff_files,$(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_MADE),\
  $(if $(filter $(1),$(call handoff_field,1,$(entry))),$(entry))))

# Run one session: level, script, log name, variables. A failed session leaves no file behind.
define handoff_session
	@mkdir -p $(@D) $(HANDOFF)/logs
	@echo "== handoff: $(3)"
	@if DESIGN=$(1) OUT=$(call handoff_build,$(1)) THREADS=$(HANDOFF_THREADS) $(4) \
	    $(HANDOFF_OPENROAD) scripts/handoff/$(2).tcl > $(HANDOFF)/logs/$(3).log 2>&1; then \
	  grep -E '^(SPEF|SDC) written' $(HANDOFF)/logs/$(3).log; \
	else \
	  rm -f $@; tail -n 20 $(HANDOFF)/logs/$(3).log; \
	  echo "== handoff: $(3) FAILED, log $(HANDOFF)/logs/$(3).log"; exit 1; \
	fi
endef

# Copies
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_field,1,$(entry)),$(call handoff_field,3,$(entry)))))

# Parasitics of each level at each sign-off corner, from its final database
define handoff_spef
$(HANDOFF)/spef/$(1)_%.spef: $(call handoff_database,$(1)) scripts/handoff/spef.tcl
	$$(call handoff_session,$(1),spef,$(1)_$$*_spef,CHECKPOINT=$(call handoff_database,$(1)) CORNER=$$* RCX_RULES=$(HANDOFF_RCX_RULES) SPEF=$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_spef,$(level))))

# Constraints of each mode and corner as sign-off timed them, written by its run on the final
# database. The flow's own sessions read the kit's ICG timing arc with its enable condition,
# which sign-off drops, so in shift they lose the clock arrival of gated registers and can name
# another reference register than sign-off does.
build/signoff/%/effective.sdc:
	@echo "== handoff: $@ is missing; the sign-off run of its level writes it"; exit 1

# The partition's constraints as its views session read them, with the flow's SPEF
$(HANDOFF)/sdc/lir_pipe_views_%.sdc: $(PIPE_FINAL)/lir_pipe.odb $(PIPE_FINAL)/lir_pipe.spef constraints/lir_pipe.sdc \
    scripts/handoff/sdc.tcl
	$(call handoff_session,lir_pipe,sdc,lir_pipe_views_$*_sdc,CHECKPOINT=$(PIPE_FINAL)/lir_pipe.odb MODE=func CORNERS=$(call flow_lower,$*) SPEF=$(PIPE_FINAL)/lir_pipe.spef SDC=$@)

# The merged check, when the repository has it
define handoff_merged_command

make check-layout-rules-merged checks the top with the partition's layout in
every copy, and runs

    TOP_CHECKPOINT=build/lir_top/final/lir_top.odb PIPE_CHECKPOINT=build/lir_pipe/final/lir_pipe.odb openroad -no_init -exit -threads 2 scripts/checks/layout_rules_merged.tcl

endef
handoff_merged_check = $(if $(wildcard scripts/checks/layout_rules_merged.tcl),$(handoff_merged_command))

define HANDOFF_README
Kingussie-LIR hand-off
======================

This folder holds lir_top, with its eight copies of the partition lir_pipe, as
built by $(if $(HANDOFF_RUNS),these runs: $(HANDOFF_RUNS),runs not named here). MANIFEST.txt lists every file with its
size, its sha256 checksum, the make target that wrote it and where it came
from. Logs of the sessions that wrote the SPEF and SDC files are in logs/,
which the manifest leaves out.

gds/       lir_top.gds with the partition's GDS in place of its abstract, and
           lir_pipe.gds. The kit's SRAMs are empty cells in both.
netlist/   Final netlists. lir_top.v holds u_pipe0 to u_pipe7 as instances of
           lir_pipe, whose netlist is lir_pipe.v.
views/     The partition's abstract and its timing models at SS, TT and FF, each
           written in a session of its corner alone from the final database and
           SPEF.
spef/      Parasitics of each level at SS, TT and FF, extracted from its final
           database with the kit's rules (rcx_patterns.rules). The kit has one
           set of rules for every corner, so the three files of a level carry
           the same parasitics, as they do in sign-off.
sdc/       Constraints of each level by mode (func, shift) and corner, as
           sign-off timed them: written by OpenSTA in the sign-off run on the
           final database, after the committed SDC was read with that mode.
           Port delays name the register nearest the mean clock arrival with
           -reference_pin. lir_pipe_views_*.sdc are the constraints that the
           timing models were written from (func, no port drivers), one for
           each corner's session. Times are in ns and capacitances in fF.
           source/ holds the committed SDC, which selects its mode from
           SIGNOFF_MODE and sources the sign-off command's sdc.tcl, and
           lir_top_flat.sdc, read after lir_top.sdc when the partitions are
           timed as netlists.
rules/     The flow scripts and settings that apply the three manufacturability
           rules, and the checks of the routed layout, in their repository
           folders.

Manufacturability rules
-----------------------

Clock wiring above the last buffer level: M5 and M6 in the partition, M6 and
M7 at the top (clock_trunk_layers in flow/lir_*.tcl, set for routing in
flow/scripts/route_global.tcl, route_detail.tcl and eco.tcl).

One site of padding beside every clock gate and every cell with six or more
signal pins (apply_padding in flow/scripts/load.tcl, applied from placement
on).

Every fourth M6 and M7 track reserved for chip routing (reserved_layers,
track_pitch and track_offset in flow/lir_*.tcl; reserve_tracks in
flow/scripts/geometry.tcl at the floorplan, obstructions in
flow/scripts/route_global.tcl, checked in flow/scripts/finish.tcl and
flow/scripts/check_floorplan.tcl).

The checks read the final databases, which stay in the build folder. From the
repository's root:

    make check-layout-rules-lir_pipe
    make check-layout-rules-lir_top

The first runs

    DESIGN=lir_pipe CHECKPOINT=build/lir_pipe/final/lir_pipe.odb openroad -no_init -exit -threads 2 scripts/checks/layout_rules.tcl

and the second the same with DESIGN=lir_top and build/lir_top/final/lir_top.odb.
Each check prints one line per rule, pass or FAIL, and exits non-zero when a
rule fails.
$(handoff_merged_check)
endef

$(HANDOFF)/README.txt: export HANDOFF_README := $(HANDOFF_README)
$(HANDOFF)/README.txt: handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' "$$HANDOFF_README" > $@

# Check every file and write the manifest, on every call. The databases, GDS files and views
# must be the ones that the sign-off runs judged; copied scripts newer than the build are noted.
HANDOFF_SIGNOFF := $(foreach level,$(LEVELS),build/signoff/$(level)/report.json)
HANDOFF_JUDGED := $(PIPE_FINAL)/lir_pipe.odb $(PIPE_FINAL)/lir_pipe.gds $(TOP_FINAL)/lir_top.odb \
  $(TOP_FINAL)/lir_top.gds $(PIPE_VIEWS)
handoff_manifest_args = $(foreach entry,$(HANDOFF_COPIES),--copy $(subst :, ,$(entry))) \
  $(foreach entry,$(HANDOFF_MADE),--made $(subst :, ,$(entry)))

.PHONY: handoff handoff-layout handoff-netlists handoff-views handoff-spef handoff-sdc handoff-rules \
        handoff-kept handoff-bad handoff-interfaces handoff-clean
handoff: $(call handoff_files,$(HANDOFF_COPIES) $(HANDOFF_MADE))
	@$(PYTHON) scripts/handoff/manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt --runs "$(HANDOFF_RUNS)" \
	  --skip logs $(addprefix --signoff ,$(HANDOFF_SIGNOFF)) $(addprefix --judged ,$(HANDOFF_JUDGED)) \
	  $(foreach level,$(LEVELS),--stamps $(call handoff_build,$(level))/stamps) \
	  $(handoff_manifest_args)
	@head -n 12 $(HANDOFF)/MANIFEST.txt

handoff-layout: $(call handoff_group,gds/%)
handoff-netlists: $(call handoff_group,netlist/%)
handoff-views: $(call handoff_group,views/%)
handoff-spef: $(call handoff_group,spef/%)
handoff-sdc: $(call handoff_group,sdc/%)
handoff-rules: $(call handoff_group,rules/%)

# Pack the build as it stands: the databases, views and GDS files are taken as they are,
# even when changed settings or scripts would remake them
HANDOFF_UPSTREAM := $(TOP_FINAL)/lir_top.gds $(TOP_FINAL)/lir_top.v $(TOP_FINAL)/lir_top.odb \
  $(PIPE_FINAL)/lir_pipe.gds $(PIPE_FINAL)/lir_pipe.v $(PIPE_FINAL)/lir_pipe.odb $(PIPE_VIEWS)
handoff-kept:
	@echo "== handoff: from the build as it stands, none of $(words $(HANDOFF_UPSTREAM)) upstream files remade"
	@$(MAKE) --no-print-directory handoff $(addprefix -o ,$(HANDOFF_UPSTREAM))

# The manifest must refuse a folder with an empty, a missing, a truncated, a changed and an
# unlisted file, and a database that differs from the one sign-off judged
handoff-bad:
	@echo "== handoff: manifest of a broken folder, expected to fail"
	@case=$$(mktemp -d); \
	mkdir -p $$case/folder/views $$case/folder/gds $$case/folder/netlist; \
	: > $$case/folder/views/lir_pipe.lef; \
	printf '\000\006\000\002\002\130' > $$case/folder/gds/lir_top.gds; \
	printf 'module lir_pipe;\nendmodule\n' > $$case/folder/netlist/lir_pipe.v; \
	printf 'module lir_pipe (clk);\nendmodule\n' > $$case/source.v; \
	printf 'notes\n' > $$case/folder/notes.txt; \
	printf 'database\n' > $$case/judged.odb; \
	printf '{"inputs": {"%s": "%064d"}}\n' $$case/judged.odb 0 > $$case/report.json; \
	$(PYTHON) scripts/handoff/manifest.py --root $$case/folder --out $$case/folder/MANIFEST.txt \
	  --made views/lir_pipe.lef lir_pipe-views flow/scripts/views.tcl \
	  --made gds/lir_top.gds lir_top-gds flow/scripts/gds.py \
	  --made spef/lir_top_SS.spef handoff-spef scripts/handoff/spef.tcl \
	  --copy netlist/lir_pipe.v lir_pipe-final $$case/source.v \
	  --signoff $$case/report.json --judged $$case/judged.odb > $$case/log 2>&1; status=$$?; \
	cat $$case/log; \
	if [ $$status -eq 0 ] || [ -e $$case/folder/MANIFEST.txt ]; then \
	  echo "== handoff: the broken folder passed"; rm -rf $$case; exit 1; \
	fi; \
	for expected in "views/lir_pipe.lef is empty" "spef/lir_top_SS.spef is missing" \
	    "gds/lir_top.gds does not end with a GDSII ENDLIB record" "netlist/lir_pipe.v differs from its source" \
	    "notes.txt is in the folder but not in the list" "judged.odb differs from the file that"; do \
	  grep -q -F "$$expected" $$case/log || { echo "== handoff: missing failure '$$expected'"; rm -rf $$case; exit 1; }; \
	done; \
	rm -rf $$case
	@echo "== handoff: manifest failed as expected"

# Worst slack of each partition interface in func at SS and FF, through the partition's timing
# models and flat with its netlist and SPEF under each copy. A flat session takes about 4 GB
# and 4 minutes on 3 threads; they run one after the other.
HANDOFF_STA_THREADS ?= 3
handoff_interface_lines = grep -E '^(interface|Interfaces)' $(1) || true; \
  grep -q '^Interfaces: ' $(1) || { tail -n 20 $(1); echo "== handoff: no result in $(1)"; exit 1; }

handoff-interfaces: $(foreach level,$(LEVELS),$(foreach corner,SS FF,$(HANDOFF)/spef/$(level)_$(corner).spef))
	@mkdir -p $(HANDOFF)/logs/interfaces
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  log=$(HANDOFF)/logs/interfaces/model_$$lower.log; \
	  echo "== handoff: interfaces at $$corner through the partition's models, log $$log"; \
	  DESIGN=lir_top OUT=$(TOP_OUT) THREADS=$(HANDOFF_THREADS) CORNERS=$$lower MODE=func \
	    CHECKPOINT=$(TOP_FINAL)/lir_top.odb SPEF=$(HANDOFF)/spef/lir_top_$$corner.spef \
	    $(HANDOFF_OPENROAD) scripts/handoff/interfaces_model.tcl > $$log 2>&1; \
	  $(call handoff_interface_lines,$$log); \
	  log=$(HANDOFF)/logs/interfaces/flat_$$lower.log; \
	  echo "== handoff: interfaces at $$corner flat, on $(HANDOFF_STA_THREADS) threads, log $$log"; \
	  CORNER=$$lower MODE=func TOP_NETLIST=$(TOP_FINAL)/lir_top.v TOP_SPEF=$(HANDOFF)/spef/lir_top_$$corner.spef \
	    PIPE_NETLIST=$(PIPE_FINAL)/lir_pipe.v PIPE_SPEF=$(HANDOFF)/spef/lir_pipe_$$corner.spef \
	    sta -no_init -no_splash -threads $(HANDOFF_STA_THREADS) -exit scripts/handoff/interfaces_flat.tcl > $$log 2>&1; \
	  $(call handoff_interface_lines,$$log); \
	done

handoff-clean:
	rm -rf $(HANDOFF)

# Figures of the integration notes, read from the build's reports, logs and hand-off as they
# stand. It has no prerequisites, so it never remakes a stage.
.PHONY: integration-figures
integration-figures:
	@$(PYTHON) scripts/handoff/integration_figures.py --build build
