# Back end of both levels: clock tree, routing, ECO, fill and GDS

BACKEND_THREADS := 14
ECO_THREADS := 14
PIPE_FINAL := $(PIPE_OUT)/final
CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
PIPE_STAGES := $(PIPE_OUT)/5_cts.odb $(PIPE_OUT)/6_groute.odb $(PIPE_OUT)/7_droute.odb $(PIPE_OUT)/7_eco.odb \
  $(PIPE_FINAL)/lir_pipe.odb

# The machine is shared: these stages run on a fixed number of threads
$(PIPE_STAGES): FLOW_THREADS := $(BACKEND_THREADS)
$(PIPE_OUT)/7_eco.odb: FLOW_THREADS := $(ECO_THREADS)

$(PIPE_OUT)/5_cts.odb: $(PIPE_OUT)/4_place.odb $(call stamp,$(PIPE_OUT)/stamps/5_cts,flow/scripts/cts.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),cts,5_cts)

$(PIPE_OUT)/6_groute.odb: $(PIPE_OUT)/5_cts.odb $(call stamp,$(PIPE_OUT)/stamps/6_groute,flow/scripts/route_global.tcl flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),route_global,6_groute)

$(PIPE_OUT)/7_droute.odb: $(PIPE_OUT)/6_groute.odb $(call stamp,$(PIPE_OUT)/stamps/7_droute,flow/scripts/route_detail.tcl flow/scripts/route_clean.tcl flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),route_detail,7_droute)

# Routed ECO: extraction in a session of its own, then slew and hold margin, timed at all three
# corners
$(PIPE_OUT)/7_eco.odb: $(PIPE_OUT)/7_droute.odb $(call stamp,$(PIPE_OUT)/stamps/7_eco,flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/route_clean.tcl flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),extract,7_eco_extract,CHECKPOINT=$(PIPE_OUT)/7_droute.odb SPEF=$(PIPE_OUT)/reports/7_droute.spef)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),eco,7_eco,CORNERS="ss tt ff")

# Fill and final checks; the DEF, netlist and KLayout technology file come with the database
$(PIPE_FINAL)/lir_pipe.odb: $(PIPE_OUT)/7_eco.odb $(call stamp,$(PIPE_OUT)/stamps/8_final,flow/scripts/finish.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),finish,8_final)

$(PIPE_FINAL)/lir_pipe.def $(PIPE_FINAL)/lir_pipe.v $(PIPE_FINAL)/lir_pipe.lyt: $(PIPE_FINAL)/lir_pipe.odb

# Stream from the DEF's folder, where the technology file finds its LEF files; the kit has no
# layout for the SRAMs, which stay black boxes
$(PIPE_FINAL)/lir_pipe.gds: $(PIPE_FINAL)/lir_pipe.def $(PIPE_FINAL)/lir_pipe.lyt $(call stamp,$(PIPE_OUT)/stamps/9_gds,flow/scripts/gds.py)
	@echo "== lir_pipe: 9_gds"
	@start=$$(date +%s); \
	if cd $(PIPE_FINAL) && $(FLOW_PYTHON) $(CURDIR)/flow/scripts/gds.py --def lir_pipe.def --lyt lir_pipe.lyt \
	    --design lir_pipe --gds $(CELL_GDS) --black-boxes 'fake(ram|regfile)_.*' --out lir_pipe.gds \
	    > $(CURDIR)/$(PIPE_OUT)/logs/9_gds.log 2>&1; then \
	  grep -v '^Merging' $(CURDIR)/$(PIPE_OUT)/logs/9_gds.log; \
	  echo "== lir_pipe: 9_gds done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(CURDIR)/$(PIPE_OUT)/logs/9_gds.log; echo "== lir_pipe: 9_gds FAILED, log $(PIPE_OUT)/logs/9_gds.log"; exit 1; \
	fi

.PHONY: lir_pipe-cts lir_pipe-groute lir_pipe-droute lir_pipe-eco lir_pipe-final lir_pipe-gds lir_pipe-signoff lir_pipe-final-bad
lir_pipe-cts: $(PIPE_OUT)/5_cts.odb
lir_pipe-groute: $(PIPE_OUT)/6_groute.odb
lir_pipe-droute: $(PIPE_OUT)/7_droute.odb
lir_pipe-eco: $(PIPE_OUT)/7_eco.odb
lir_pipe-final: $(PIPE_FINAL)/lir_pipe.odb
lir_pipe-gds: $(PIPE_FINAL)/lir_pipe.gds

# The whole sign-off run on the routed partition
lir_pipe-signoff: $(PIPE_FINAL)/lir_pipe.gds
	signoff run signoff/lir_pipe.toml -D out=$(PIPE_OUT) --out build/signoff/lir_pipe

# The final checks must fail on a partition with a row left unfilled and a wire on a
# reserved M6 track; the case goes to the build folder
define FINAL_BROKEN_CASE
set block [ord::get_db_block]
set row_y [[[lindex [$$block getRows] 0] getBBox] yMin]
foreach inst [$$block getInsts] {
  if {[string match FILLER* [[$$inst getMaster] getName]] && [[$$inst getBBox] yMin] == $$row_y} {
    odb::dbInst_destroy $$inst
  }
}
foreach net [$$block getNets] {
  if {[$$net getSigType] eq "SIGNAL" && [$$net getWire] ne "NULL"} break
}
set encoder [odb::dbWireEncoder]
$$encoder append [$$net getWire]
$$encoder newPath [[[ord::get_db] getTech] findLayer M6] ROUTED
$$encoder addPoint 10000 2576
$$encoder addPoint 12000 2576
$$encoder end
endef

lir_pipe-final-bad: export FINAL_BROKEN_CASE := $(FINAL_BROKEN_CASE)
lir_pipe-final-bad: $(PIPE_OUT)/7_eco.odb
	@echo "== lir_pipe: final checks on a broken partition, expected to fail"
	@mkdir -p $(PIPE_OUT)/final_bad $(PIPE_OUT)/logs
	@printf '%s\n' "$$FINAL_BROKEN_CASE" > $(PIPE_OUT)/final_bad/broken.tcl
	@if DESIGN=lir_pipe OUT=$(PIPE_OUT)/final_bad CHECKPOINT=$< CASE=$(PIPE_OUT)/final_bad/broken.tcl \
	    THREADS=$(BACKEND_THREADS) openroad -no_init -exit -threads $(BACKEND_THREADS) flow/scripts/finish.tcl \
	    > $(PIPE_OUT)/logs/8_final_bad.log 2>&1; then \
	  echo "== lir_pipe: the broken partition passed the final checks"; exit 1; \
	fi
	@grep '^FAIL' $(PIPE_OUT)/logs/8_final_bad.log
	@for expected in "gaps in the rows after fill" "M6 wire shapes on reserved tracks"; do \
	  grep -q -F "$$expected" $(PIPE_OUT)/logs/8_final_bad.log || \
	    { echo "== lir_pipe: missing failure '$$expected'"; exit 1; }; \
	done
	@echo "== lir_pipe: final checks failed as expected"

# lir_top, with the routed partition's views and GDS

TOP_THREADS := 14
TOP_FINAL := $(TOP_OUT)/final
TOP_STAGES := $(TOP_OUT)/5_cts.odb $(TOP_OUT)/6_groute.odb $(TOP_OUT)/7_droute.odb $(TOP_OUT)/7_eco.odb \
  $(TOP_OUT)/7_eco2.odb $(TOP_FINAL)/lir_top.odb
$(TOP_STAGES): FLOW_THREADS := $(TOP_THREADS)

$(TOP_OUT)/5_cts.odb: $(TOP_OUT)/4_place.odb $(call stamp,$(TOP_OUT)/stamps/5_cts,flow/scripts/cts.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),cts,5_cts)

$(TOP_OUT)/6_groute.odb: $(TOP_OUT)/5_cts.odb $(call stamp,$(TOP_OUT)/stamps/6_groute,flow/scripts/route_global.tcl flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),route_global,6_groute)

$(TOP_OUT)/7_droute.odb: $(TOP_OUT)/6_groute.odb $(call stamp,$(TOP_OUT)/stamps/7_droute,flow/scripts/route_detail.tcl flow/scripts/route_clean.tcl flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),route_detail,7_droute)

# Routed ECO in four sessions: extraction, which would strip the kept wires of their patches;
# slew, scan output setup and hold repair at all three corners; kept wires still over their slew
# limit, and long wires near a setup miss, on their extracted parasitics; detailed route of the
# changed nets only, and timing
$(TOP_OUT)/7_eco.odb: $(TOP_OUT)/7_droute.odb \
    $(call stamp,$(TOP_OUT)/stamps/7_eco,flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/eco_wires.tcl flow/scripts/eco_route.tcl \
      flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),extract,7_eco_extract,CHECKPOINT=$(TOP_OUT)/7_droute.odb SPEF=$(TOP_OUT)/reports/7_droute.spef)
	$(call flow_stage,lir_top,$(TOP_OUT),eco,7_eco,CORNERS="ss tt ff")
	$(call flow_stage,lir_top,$(TOP_OUT),eco_wires,7_eco_wires,CORNERS="ss tt ff")
	$(call flow_stage,lir_top,$(TOP_OUT),eco_route,7_eco_route,CORNERS="ss tt ff")

# Second ECO round on the first round's routed and extracted result: hold repair on the nets that
# the first round estimated before its route. The first round repaired hold to its margin on
# estimated wires, and the routed result still read -8.7 ps of hold at FF, one ring input register
# 3.6 ps short at sign-off (run release-10). A round that finds nothing to change keeps the
# routed database.
$(TOP_OUT)/7_eco2.odb: $(TOP_OUT)/7_eco.odb \
    $(call stamp,$(TOP_OUT)/stamps/7_eco2,flow/scripts/eco_hold.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl \
      flow/scripts/clock_trunk.tcl scripts/checks/layout_rules_common.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),eco_hold,7_eco2,CORNERS="ss tt ff" ECO_FROM=7_eco ECO_STAGE=7_eco2 ECO_ROUND=2)
	$(call flow_stage,lir_top,$(TOP_OUT),eco_route,7_eco2_route,CORNERS="ss tt ff" ECO_FROM=7_eco ECO_STAGE=7_eco2)

# Fill and final checks
$(TOP_FINAL)/lir_top.odb: $(TOP_OUT)/7_eco2.odb $(call stamp,$(TOP_OUT)/stamps/8_final,flow/scripts/finish.tcl)
	$(call flow_stage,lir_top,$(TOP_OUT),finish,8_final,CHECKPOINT=$(TOP_OUT)/7_eco2.odb)

$(TOP_FINAL)/lir_top.def $(TOP_FINAL)/lir_top.v $(TOP_FINAL)/lir_top.lyt: $(TOP_FINAL)/lir_top.odb

# Stream with the partition's GDS in place of its abstract
$(TOP_FINAL)/lir_top.gds: $(TOP_FINAL)/lir_top.def $(TOP_FINAL)/lir_top.lyt $(PIPE_FINAL)/lir_pipe.gds $(PIPE_OUT)/views/lir_pipe.lef \
    $(call stamp,$(TOP_OUT)/stamps/9_gds,flow/scripts/gds.py)
	@echo "== lir_top: 9_gds"
	@start=$$(date +%s); \
	if cd $(TOP_FINAL) && $(FLOW_PYTHON) $(CURDIR)/flow/scripts/gds.py --def lir_top.def --lyt lir_top.lyt \
	    --design lir_top --gds $(CELL_GDS) --block lir_pipe=$(CURDIR)/$(PIPE_FINAL)/lir_pipe.gds \
	    --block-lef $(CURDIR)/$(PIPE_OUT)/views/lir_pipe.lef \
	    --black-boxes 'fake(ram|regfile)_.*' --top-layer M7 --out lir_top.gds \
	    > $(CURDIR)/$(TOP_OUT)/logs/9_gds.log 2>&1; then \
	  grep -v '^Merging' $(CURDIR)/$(TOP_OUT)/logs/9_gds.log; \
	  echo "== lir_top: 9_gds done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(CURDIR)/$(TOP_OUT)/logs/9_gds.log; echo "== lir_top: 9_gds FAILED, log $(TOP_OUT)/logs/9_gds.log"; exit 1; \
	fi

.PHONY: lir_top-cts lir_top-groute lir_top-droute lir_top-eco lir_top-eco2 lir_top-final lir_top-gds lir_top-signoff
lir_top-cts: $(TOP_OUT)/5_cts.odb
lir_top-groute: $(TOP_OUT)/6_groute.odb
lir_top-droute: $(TOP_OUT)/7_droute.odb
lir_top-eco: $(TOP_OUT)/7_eco.odb
lir_top-eco2: $(TOP_OUT)/7_eco2.odb
lir_top-final: $(TOP_FINAL)/lir_top.odb
lir_top-gds: $(TOP_FINAL)/lir_top.gds

# The whole sign-off run on the routed top
lir_top-signoff: $(TOP_FINAL)/lir_top.gds $(PIPE_VIEWS)
	signoff run signoff/lir_top.toml -D out=$(TOP_OUT) -D pipe=$(PIPE_OUT) --out build/signoff/lir_top
