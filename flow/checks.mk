# Onida-RWB checks of the routed engine that sign-off does not make: flat timing, clock targets and the rest

CHECKS_BUILD ?= build/checks_own
CHECKS_THREADS ?= 2
CHECKS_RUN = openroad -no_splash -no_init -threads $(CHECKS_THREADS) -exit

# Routed levels and their sign-off reports
CHECKS_SLICE ?= $(BACKEND_SLICE)
CHECKS_TOP ?= $(BACKEND_TOP)
CHECKS_SLICE_REPORT ?= build/signoff/rwb_slice/report.json
CHECKS_TOP_REPORT ?= build/signoff/rwb_top/report.json

# The revision byte that the layout's tie cells must give, as the RTL's ID_REVISION
REVISION_VALUE := 0x$(shell sed -n "s/.*ID_REVISION = 8'h\([0-9a-fA-F]*\);.*/\1/p" rtl/top/rwb_apb_regs.sv)

# Limits of the specification
CHECK_MIN_SLACK_PS ?= 0
CHECK_MAX_INSERTION_PS ?= 595
CHECK_MAX_ENGINE_SKEW_PS ?= 100
CHECK_MAX_SLICE_SKEW_PS ?= 80
# Clock pin slew at TT, from the specification's electrical limits
CHECK_MAX_CLOCK_SLEW_PS ?= 60
CHECK_MAX_CHANNEL_UM ?= 10
CHECK_MAX_SLVT_PCT ?= 25
CHECK_MAX_IR_PCT ?= 3
CHECK_IR_POWER_SCALE ?= 1.25

# The slice's placed utilization may stray as far as check-floorplan allows.
CHECK_UTILIZATION_TOLERANCE ?= 1

# The customer's 124,000 placed instances is an estimate made before synthesis, so we hold
# the placed total of the top and four slices within 20% of it and print the difference.
CHECK_ENGINE_CELLS ?= 124000
CHECK_ENGINE_CELLS_TOLERANCE_PCT ?= 20

.PHONY: flat-timing clock-targets check-targets

# ----------------------------------------------------------------------------
# flat timing

# One OpenSTA session for each mode and corner, because with several corners loaded the
# generated clocks' latencies mix them. Setup and hold are judged at SS and FF, and the
# func sessions also measure the clock tree, at TT as well.
FLAT_MODES = func bist shift capture
FLAT_CORNERS = SS FF
CLOCK_CORNERS = SS FF TT

FLAT_DIR = $(CHECKS_BUILD)/flat
FLAT_TOP_NETLIST = $(CHECKS_TOP)/final.v
FLAT_TOP_SPEF = $(CHECKS_TOP)/final.spef
FLAT_SLICE_NETLIST = $(CHECKS_SLICE)/final.v
FLAT_SLICE_SPEF = $(CHECKS_SLICE)/final.spef
FLAT_NOTE = true

# Development only: FLAT_TOP_ESTIMATE=<placed top database> times the top from its placement
# estimates, before the routed top exists. Its figures stay apart and never sign off.
ifneq ($(FLAT_TOP_ESTIMATE),)
FLAT_DIR = $(CHECKS_BUILD)/flat_estimate
FLAT_TOP_NETLIST = $(FLAT_DIR)/rwb_top.v
FLAT_TOP_SPEF = $(FLAT_DIR)/rwb_top.spef
FLAT_NOTE = echo "development: the top is timed from placement estimates of $(FLAT_TOP_ESTIMATE), not from its SPEF"

# FLAT_ESTIMATE=global_routing takes the database's global routes, and FLAT_TRUNK_SPEF the
# routed trunk's extraction.
FLAT_ESTIMATE ?= placement
FLAT_TRUNK_SPEF ?=

$(FLAT_TOP_SPEF): $(FLAT_TOP_ESTIMATE) flow/scripts/top_estimate.tcl flow/scripts/layer_rc.tcl
	@mkdir -p $(@D)
	@env $(TOP_ENV) RWB_IN=$< RWB_NETLIST_OUT=$(FLAT_TOP_NETLIST) RWB_SPEF_OUT=$@ RWB_SCRIPTS=flow/scripts \
	  RWB_ESTIMATE=$(FLAT_ESTIMATE) RWB_TRUNK_SPEF=$(FLAT_TRUNK_SPEF) \
	  $(CHECKS_RUN) flow/scripts/top_estimate.tcl > $(FLAT_DIR)/top_estimate.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/top_estimate.log; exit 1; }
endif

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
FLAT_ENV = RWB_VT="$(sort $(SLICE_VT) $(TOP_VT))" RWB_MACROS="$(SLICE_MACROS) $(TOP_MACROS)" \
  RWB_SDC=flow/sdc/rwb_top.sdc RWB_SCRIPTS=flow/scripts \
  RWB_TOP_NETLIST=$(FLAT_TOP_NETLIST) RWB_TOP_SPEF=$(FLAT_TOP_SPEF) \
  RWB_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) RWB_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  RWB_MIN_SLACK_PS=$(CHECK_MIN_SLACK_PS) RWB_MAX_INSERTION_PS=$(CHECK_MAX_INSERTION_PS) \
  RWB_MAX_ENGINE_SKEW_PS=$(CHECK_MAX_ENGINE_SKEW_PS) RWB_MAX_SLICE_SKEW_PS=$(CHECK_MAX_SLICE_SKEW_PS) \
  RWB_MAX_CLOCK_SLEW_PS=$(CHECK_MAX_CLOCK_SLEW_PS)

# One session: $(1) mode, $(2) corner. A session that stops short keeps no log, so it runs
# again next time. A missing input fails it.
define flat_session
$(FLAT_DIR)/$(1)_$(2).key: rwb-flow-force $(if $(FLAT_TOP_ESTIMATE),$(FLAT_TOP_SPEF))
	$$(call write_key,$(FLAT_INPUTS) flow/scripts/flat_timing.tcl flow/scripts/clock_targets.tcl \
	  flow/scripts/libraries.tcl flow/scripts/layer_rc.tcl flow/sdc/rwb_top.sdc,$(FLAT_ENV))

$(FLAT_DIR)/$(1)_$(2).log: $(FLAT_DIR)/$(1)_$(2).key
	@echo "== flat timing $(1) $(2)"
	@env $(FLAT_ENV) RWB_MODE=$(1) RWB_CORNER=$(2) RWB_REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
	  $(if $(filter func,$(1)),RWB_CLOCK_TARGETS=1) \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" sta -no_splash -exit flow/scripts/flat_timing.tcl > $$@.partial 2>&1; \
	  if grep -q '^flat session .* finished' $$@.partial; then mv -f $$@.partial $$@; \
	  else grep -E '^(FAIL|Error)' $$@.partial || tail -5 $$@.partial; exit 1; fi
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(sort $(FLAT_CORNERS) $(if $(filter func,$(mode)),$(CLOCK_CORNERS))),\
  $(eval $(call flat_session,$(mode),$(corner)))))

# Setup and hold of every mode at SS and FF, and any negative slack fails
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log))
	@$(FLAT_NOTE)
	@status=0; \
	for log in $^; do \
	  grep -E '^(PASS|FAIL) (setup|hold) |^  (setup|hold) ' $$log; \
	  if grep -qE '^FAIL ' $$log || test "$$(grep -cE '^PASS (setup|hold) ' $$log)" -ne 2; then status=1; fi; \
	done; \
	echo "worst paths in $(FLAT_DIR)/MODE_CORNER.rpt"; \
	exit $$status

# Insertion and skew of the tree over the engine and in each slice, at every corner
clock-targets: $(foreach corner,$(CLOCK_CORNERS),$(FLAT_DIR)/func_$(corner).log)
	@$(FLAT_NOTE)
	@grep -m1 -E '^clock .*: insertion is' $<
	@status=0; \
	for log in $^; do \
	  grep -E '^(PASS|FAIL) (insertion|skew|clock) |^  (top|SRAM|u_slice[0-3]) ' $$log; \
	  if grep -qE '^FAIL (insertion|skew|clock) ' $$log || test "$$(grep -cE '^PASS (insertion|skew) ' $$log)" -ne 6; then status=1; fi; \
	  case $$log in *_TT.log) test "$$(grep -cE '^PASS clock slew ' $$log)" -eq 5 || status=1;; esac; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# other targets

# Utilization, channels, Vt mix, engine size and the IR sum from the routed databases and the
# two sign-off reports, then the scan chains of both levels traced again. It builds nothing,
# so a level or a report that is missing fails here.
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	env RWB_SCRIPTS=flow/scripts RWB_SLICE_DB=$(CHECKS_SLICE)/final.odb RWB_TOP_DB=$(CHECKS_TOP)/final.odb \
	  RWB_SLICE_PLACED_DB=$(SLICE_DIR)/3_2_detail_place.odb \
	  RWB_SLICE_UTILIZATION=$(SLICE_UTILIZATION) RWB_UTILIZATION_TOLERANCE=$(CHECK_UTILIZATION_TOLERANCE) \
	  RWB_MAX_CHANNEL_UM=$(CHECK_MAX_CHANNEL_UM) RWB_MAX_SLVT_PCT=$(CHECK_MAX_SLVT_PCT) \
	  RWB_ENGINE_CELLS=$(CHECK_ENGINE_CELLS) RWB_ENGINE_CELLS_TOLERANCE_PCT=$(CHECK_ENGINE_CELLS_TOLERANCE_PCT) \
	  RWB_TOP_REPORT=$(CHECKS_TOP_REPORT) RWB_SLICE_REPORT=$(CHECKS_SLICE_REPORT) \
	  RWB_IR_POWER_SCALE=$(CHECK_IR_POWER_SCALE) RWB_MAX_IR_PCT=$(CHECK_MAX_IR_PCT) \
	  RWB_SPARE_CLUSTER="$(SPARE_CLUSTER)" RWB_SPARE_PITCH=$(SPARE_PITCH) \
	  RWB_REVISION="$(TOP_REVISION)" RWB_REVISION_VALUE=$(REVISION_VALUE) \
	  $(CHECKS_RUN) flow/scripts/check_targets.tcl > $(CHECKS_BUILD)/check_targets.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|  ir|layout and IR)' $(CHECKS_BUILD)/check_targets.log; \
	test "$$(grep -cE '^(PASS|FAIL) (spare|revision)' $(CHECKS_BUILD)/check_targets.log)" -ge 7 \
	  || { echo "FAIL spares: no complete report in $(CHECKS_BUILD)/check_targets.log"; status=1; }; \
	grep -q '^layout and IR targets: every one met' $(CHECKS_BUILD)/check_targets.log || status=1; \
	grep -q '^layout and IR targets: ' $(CHECKS_BUILD)/check_targets.log \
	  || echo "FAIL layout and IR targets: no complete report in $(CHECKS_BUILD)/check_targets.log"; \
	for pair in rwb_slice:$(CHECKS_SLICE) rwb_top:$(CHECKS_TOP); do \
	  level=$${pair%%:*}; \
	  dir=$${pair#*:}; \
	  log=$(CHECKS_BUILD)/scan_$$level.log; \
	  env RWB_IN=$$dir/final.odb $(CHECKS_RUN) flow/scripts/scan_report.tcl > $$log 2>&1 || status=1; \
	  sed -nE "s/^(PASS|FAIL) (scan\/[a-z]+)/\1 \2 $$level/p; s/^scan chains: /  scan $$level: /p" $$log; \
	  test "$$(grep -cE '^(PASS|FAIL) scan/' $$log)" -eq 6 || echo "FAIL scan $$level: no complete report in $$log"; \
	  test "$$(grep -cE '^PASS scan/' $$log)" -eq 6 || status=1; \
	done; \
	exit $$status

# A check of the project's on a placed level as it is and on copies spoilt one way each, which
# must pass on the first and fail on the others: $(1) target, $(2) placed database, $(3) script,
# $(4) settings, $(5) words of its result lines, $(6) count of the copies and the original
define spoilt_copies
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(CHECKS_BUILD)
	@env RWB_SCRIPTS=flow/scripts RWB_IN=$$< $(4) $(CHECKS_RUN) tests/flow/$(3) > $(CHECKS_BUILD)/$(1).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL) $(5)' $(CHECKS_BUILD)/$(1).log; \
	  test "$$$$(grep -c '^PASS $(5)' $(CHECKS_BUILD)/$(1).log)" -eq $(6) && test $$$$status -eq 0
endef

# The spare check (check_spares.tcl, in check-targets) on the placed slice, and with an output
# loaded, an input open, one type gathered in a corner and one type missing
$(eval $(call spoilt_copies,test-spare-check,$(SLICE_DIR)/3_2_detail_place.odb,spares.tcl,\
  RWB_SPARE_CLUSTER="$(SPARE_CLUSTER)" RWB_SPARE_PITCH=$(SPARE_PITCH),spare check,5))

# The revision check on the placed top, and with bit 0's net moved to its tie-high cell, one tie
# cell removed, and a bit's cells apart
$(eval $(call spoilt_copies,test-revision-check,$(TOP_DIR)/3_2_detail_place.odb,revision.tcl,\
  RWB_REVISION="$(TOP_REVISION)" RWB_REVISION_VALUE=$(REVISION_VALUE),revision check,4))
