# lir_pipe back end: clock tree, routing, fill and GDS

BACKEND_THREADS := 6
PIPE_FINAL := $(PIPE_OUT)/final
PIPE_CELL_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
PIPE_STAGES := $(PIPE_OUT)/5_cts.odb $(PIPE_OUT)/6_groute.odb $(PIPE_OUT)/7_droute.odb $(PIPE_FINAL)/lir_pipe.odb

# The machine is shared: these stages run on a fixed number of threads
$(PIPE_STAGES): FLOW_THREADS := $(BACKEND_THREADS)

$(PIPE_OUT)/5_cts.odb: $(PIPE_OUT)/4_place.odb $(call stamp,$(PIPE_OUT)/stamps/5_cts,flow/scripts/cts.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),cts,5_cts)

$(PIPE_OUT)/6_groute.odb: $(PIPE_OUT)/5_cts.odb $(call stamp,$(PIPE_OUT)/stamps/6_groute,flow/scripts/route_global.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),route_global,6_groute)

$(PIPE_OUT)/7_droute.odb: $(PIPE_OUT)/6_groute.odb $(call stamp,$(PIPE_OUT)/stamps/7_droute,flow/scripts/route_detail.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),route_detail,7_droute)

# Fill and final checks; the DEF, netlist and KLayout technology file come with the database
$(PIPE_FINAL)/lir_pipe.odb: $(PIPE_OUT)/7_droute.odb $(call stamp,$(PIPE_OUT)/stamps/8_final,flow/scripts/finish.tcl)
	$(call flow_stage,lir_pipe,$(PIPE_OUT),finish,8_final)

$(PIPE_FINAL)/lir_pipe.def $(PIPE_FINAL)/lir_pipe.v $(PIPE_FINAL)/lir_pipe.lyt: $(PIPE_FINAL)/lir_pipe.odb

# Stream from the DEF's folder, where the technology file finds its LEF files; the kit has no
# layout for the SRAMs, which stay black boxes
$(PIPE_FINAL)/lir_pipe.gds: $(PIPE_FINAL)/lir_pipe.def $(PIPE_FINAL)/lir_pipe.lyt $(call stamp,$(PIPE_OUT)/stamps/9_gds,flow/scripts/gds.py)
	@echo "== lir_pipe: 9_gds"
	@start=$$(date +%s); \
	if cd $(PIPE_FINAL) && $(FLOW_PYTHON) $(CURDIR)/flow/scripts/gds.py --def lir_pipe.def --lyt lir_pipe.lyt \
	    --design lir_pipe --gds $(PIPE_CELL_GDS) --black-boxes 'fake(ram|regfile)_.*' --out lir_pipe.gds \
	    > $(CURDIR)/$(PIPE_OUT)/logs/9_gds.log 2>&1; then \
	  grep -v '^Merging' $(CURDIR)/$(PIPE_OUT)/logs/9_gds.log; \
	  echo "== lir_pipe: 9_gds done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(CURDIR)/$(PIPE_OUT)/logs/9_gds.log; echo "== lir_pipe: 9_gds FAILED, log $(PIPE_OUT)/logs/9_gds.log"; exit 1; \
	fi

.PHONY: lir_pipe-cts lir_pipe-groute lir_pipe-droute lir_pipe-final lir_pipe-gds lir_pipe-signoff lir_pipe-final-bad
lir_pipe-cts: $(PIPE_OUT)/5_cts.odb
lir_pipe-groute: $(PIPE_OUT)/6_groute.odb
lir_pipe-droute: $(PIPE_OUT)/7_droute.odb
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
lir_pipe-final-bad: $(PIPE_OUT)/7_droute.odb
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
