# Project checks

# Flat timing and skew

# Both checks read the routed top and eight copies of the routed partition in one flat sta
# session per corner and mode. TOP_SPEF=none leaves the top's own nets without parasitics, for
# work on a top that is not routed yet.
STA_THREADS ?= 3
TOP_NETLIST ?= $(TOP_OUT)/final/lir_top.v
TOP_SPEF ?= $(TOP_OUT)/final/lir_top.spef
flat_sta = PIPE_OUT=$(PIPE_OUT) TOP_OUT=$(TOP_OUT) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  STA_THREADS=$(STA_THREADS) scripts/checks/flat_timing.sh

# Expect a failure and each of its messages: log name, what broke, messages
define expect_flat_failure
	@grep -q -F "FAIL" $(TOP_OUT)/checks/$(1).log
	@for expected in $(3); do \
	  grep -q -F -- "$$expected" $(TOP_OUT)/checks/$(1).log || \
	    { echo "== $(2): missing failure '$$expected'"; exit 1; }; \
	done
	@echo "== $(2): failed as expected"
endef

.PHONY: check-flat-timing check-flat-timing-bad check-skew check-skew-bad
check-flat-timing:
	@$(flat_sta) timing flat_timing

check-skew:
	@$(flat_sta) skew skew

# Flat timing must fail when a copy has no parasitics, when the core clock is too fast and when
# registers behind a clock gate have no capture edge
check-flat-timing-bad:
	@echo "== flat timing with the partition's parasitics under seven copies, expected to fail"
	@if PIPE_COPIES="u_pipe0 u_pipe1 u_pipe2 u_pipe3 u_pipe4 u_pipe5 u_pipe6" SESSIONS=ss:func \
	    $(flat_sta) timing flat_timing_bad_spef; then \
	  echo "== seven copies of parasitics passed the check"; exit 1; \
	fi
	$(call expect_flat_failure,flat_timing_bad_spef,seven copies,"u_pipe7 has" "without full parasitics")
	@echo "== flat timing with tests/cases/flat_tight_clock.sdc, expected to fail"
	@if SESSIONS=ss:func $(flat_sta) timing flat_timing_bad_clock tests/cases/flat_tight_clock.sdc; then \
	  echo "== the 1000 ps core clock passed the check"; exit 1; \
	fi
	$(call expect_flat_failure,flat_timing_bad_clock,tight clock,"Clocks: clk 1000 ps" "setup WNS -")
	@echo "== flat timing with tests/cases/flat_gate_falling_only.sdc, expected to fail"
	@if SESSIONS=ss:shift $(flat_sta) timing flat_timing_bad_gate tests/cases/flat_gate_falling_only.sdc; then \
	  echo "== registers without a capture edge passed the check"; exit 1; \
	fi
	$(call expect_flat_failure,flat_timing_bad_gate,gate without rising edges,"unconstrained endpoints" "u_pipe3/")

# Skew must fail with one register clocked late
check-skew-bad:
	@echo "== skew with tests/cases/skew_late_register.sdc, expected to fail"
	@if SESSIONS=ss:func $(flat_sta) skew skew_bad tests/cases/skew_late_register.sdc; then \
	  echo "== the late register passed the check"; exit 1; \
	fi
	$(call expect_flat_failure,skew_bad,late register,"latest u_pipe5/u_node.u_crossing.busy_reg/CLK" "skew ss clk:")

# Layout checks

# Every check runs on one level, chosen by LEVEL. Until the top is routed, TOP_ROUTED can name
# its placed database. The clock trunk and reserved track rules cannot pass there, and the broken
# case cannot show its clock trunk piece.
LEVEL ?= lir_pipe
CHECK_THREADS ?= 2
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)
TOP_ROUTED ?= $(TOP_OUT)/final/lir_top.odb

# Databases, cases and expected failures of each level
check_out_lir_pipe = $(PIPE_OUT)
check_out_lir_top = $(TOP_OUT)
utilization_database_lir_pipe = $(PIPE_OUT)/2_floorplan.odb
utilization_database_lir_top = $(TOP_ROUTED)
final_database_lir_pipe = $(PIPE_OUT)/final/lir_pipe.odb
final_database_lir_top = $(TOP_ROUTED)
utilization_case_lir_pipe = tests/cases/utilization_extra_macro.tcl
utilization_case_lir_top = tests/cases/utilization_wide_channel.tcl
utilization_failures_lir_pipe = "FAIL utilization: at start" "misses the recomputed figure"
utilization_failures_lir_top = "FAIL channels:" ", 1 over "
slvt_failures = "FAIL SLVT:"
# The case's M3 piece on the root clock net is found by its position, which is listed only while
# it is among the five longest pieces off the trunk layers
rules_failures = "FAIL trunk:" "um on M3 at (2.991, 4.991)" "FAIL tracks:" "rules_case_track M6" \
  "FAIL padding:" " 0.000 um from "
check_log = $(check_out_$(LEVEL))/checks/$(1).log

# Stop on an unknown level or a missing database: database
define check_inputs
	@test -n "$(check_out_$(LEVEL))" || { echo "== LEVEL must be lir_pipe or lir_top, not '$(LEVEL)'"; exit 1; }
	@test -f $(1) || { echo "== $(LEVEL): $(1) is missing"; exit 1; }
	@mkdir -p $(check_out_$(LEVEL))/checks
endef

# Run one check and print its results: script, log name, database
define layout_check
	$(call check_inputs,$(3))
	@echo "== $(LEVEL): $(2) on $(3)"
	@DESIGN=$(LEVEL) CHECKPOINT=$(3) $(CHECK_OPENROAD) scripts/checks/$(1).tcl \
	    > $(call check_log,$(2)) 2>&1; status=$$?; \
	grep -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD)' $(call check_log,$(2)) || true; \
	[ $$status -eq 0 ] || { echo "== $(LEVEL): $(2) FAILED, log $(call check_log,$(2))"; exit 1; }
endef

# Apply a case and expect the check to fail with each message: script, log name, database,
# case, messages
define layout_check_bad
	$(call check_inputs,$(3))
	@echo "== $(LEVEL): $(2) with $(4), expected to fail"
	@if DESIGN=$(LEVEL) CHECKPOINT=$(3) CASE=$(4) $(CHECK_OPENROAD) scripts/checks/$(1).tcl \
	    > $(call check_log,$(2)) 2>&1; then \
	  echo "== $(LEVEL): $(4) passed the check"; exit 1; \
	fi
	@grep -E '^(Case|FAIL|Error)' $(call check_log,$(2)) || true
	@for expected in $(5); do \
	  grep -q -F -- "$$expected" $(call check_log,$(2)) || \
	    { echo "== $(LEVEL): missing failure '$$expected', log $(call check_log,$(2))"; exit 1; }; \
	done
	@echo "== $(LEVEL): $(2) failed as expected"
endef

.PHONY: check-utilization check-utilization-bad check-slvt check-slvt-bad check-layout-rules \
        check-layout-rules-bad

# Start utilization of the partition, channels between the top's partitions
check-utilization:
	$(call layout_check,utilization,utilization,$(utilization_database_$(LEVEL)))

check-utilization-bad:
	$(call layout_check_bad,utilization,utilization_bad,$(utilization_database_$(LEVEL)),$(utilization_case_$(LEVEL)),$(utilization_failures_$(LEVEL)))

check-slvt:
	$(call layout_check,slvt_share,slvt,$(final_database_$(LEVEL)))

check-slvt-bad:
	$(call layout_check_bad,slvt_share,slvt_bad,$(final_database_$(LEVEL)),tests/cases/slvt_over_share.tcl,$(slvt_failures))

# Clock trunk layers, reserved tracks and padding
check-layout-rules:
	$(call layout_check,layout_rules,layout_rules,$(final_database_$(LEVEL)))

check-layout-rules-bad:
	$(call layout_check_bad,layout_rules,layout_rules_bad,$(final_database_$(LEVEL)),tests/cases/rules_broken.tcl,$(rules_failures))

# One target per check and level, for the sign-off list
check-%-lir_pipe:
	@$(MAKE) --no-print-directory check-$* LEVEL=lir_pipe

check-%-lir_top:
	@$(MAKE) --no-print-directory check-$* LEVEL=lir_top

# Layout rules on the merged layout

# The top's final database with the routed partition in place of the abstract of each copy.
# The case's M3 piece is found by its length and its net, not by its position, which moves with
# the partition's outline: the case places it from u_pipe5's corner.
merged_inputs = TOP_CHECKPOINT=$(TOP_ROUTED) PIPE_CHECKPOINT=$(final_database_lir_pipe)
merged_log = $(TOP_OUT)/checks/$(1).log
merged_failures = "FAIL trunk:" "30.018 um on M3 at (" ")  u_pipe5_clk" "FAIL tracks:" \
  "u_pipe5  MX 0 of " " reserved M6 tracks on the top's" "FAIL padding:" \
  "1 of them against a cell of the other level"

# Stop on a missing database
define check_merged_inputs
	@for database in $(TOP_ROUTED) $(final_database_lir_pipe); do \
	  test -f $$database || { echo "== merged: $$database is missing"; exit 1; }; \
	done
	@mkdir -p $(TOP_OUT)/checks
endef

.PHONY: check-layout-rules-merged check-layout-rules-merged-bad

check-layout-rules-merged:
	$(call check_merged_inputs)
	@echo "== merged: layout_rules on $(TOP_ROUTED) with $(final_database_lir_pipe) in every copy"
	@$(merged_inputs) $(CHECK_OPENROAD) scripts/checks/layout_rules_merged.tcl 2>&1 \
	  | tee $(call merged_log,layout_rules_merged) \
	  | grep --line-buffered -v -E '^(OpenROAD|Features|This program|Components|\[INFO ORD)'; \
	[ $${PIPESTATUS[0]} -eq 0 ] || \
	  { echo "== merged: layout_rules FAILED, log $(call merged_log,layout_rules_merged)"; exit 1; }

check-layout-rules-merged-bad:
	$(call check_merged_inputs)
	@echo "== merged: layout_rules with tests/cases/merged_broken.tcl, expected to fail"
	@$(merged_inputs) CASE=tests/cases/merged_broken.tcl $(CHECK_OPENROAD) scripts/checks/layout_rules_merged.tcl 2>&1 \
	  | tee $(call merged_log,layout_rules_merged_bad) | grep --line-buffered -E '^(-- |Case|FAIL|Error)'; \
	[ $${PIPESTATUS[0]} -ne 0 ] || { echo "== merged: tests/cases/merged_broken.tcl passed the check"; exit 1; }
	@for expected in $(merged_failures); do \
	  grep -q -F -- "$$expected" $(call merged_log,layout_rules_merged_bad) || \
	    { echo "== merged: missing failure '$$expected', log $(call merged_log,layout_rules_merged_bad)"; exit 1; }; \
	done
	@echo "== merged: layout_rules failed as expected"
