# Onida-RWB back end of both levels: scan stitching, clock tree, repair, routing, ECO, fill, GDS and views

BACKEND_BUILD ?= build/backend
BACKEND_SLICE ?= $(BACKEND_BUILD)/rwb_slice
BACKEND_TOP ?= $(BACKEND_BUILD)/rwb_top

# Threads for OpenROAD. Routing repeats exactly only at a fixed count.
BACKEND_THREADS ?= 8
TOP_BACKEND_THREADS ?= 12
BACKEND_RUN = openroad -no_splash -no_init -threads $(BACKEND_THREADS) -exit

# The trees run in SLVT buffers to keep insertion inside the 595 ps cap.
SLICE_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_SL
# Cells that the leaves of both levels may take in place of the tree's buffer, in order of
# preference (smaller before larger, LVT before SLVT); see cts.tcl. A leaf takes the first whose
# stage delay grows by no more than CLOCK_LEAF_DELAY ps, with its slew within CLOCK_LEAF_SLEW ps
# (half of the 60 ps allowed at the clock pins at TT) or its own. A leaf drives up to 16 (slice)
# or 20 (top) registers of 0.49 fF within 35 or 40 um, 10 to 20 fF, where the tree's large cells
# are slow for their size: on release 1.2's placed trees, a BUFx6f in LVT changed a slice leaf's
# stage delay at SS by -2.7 ps (median; -6.8 to -1.2 from the 10th to the 90th percentile) against
# its BUFx12 in SLVT, and a top leaf's by +0.9 ps (-0.9 to +5.2) against its BUFx16f in SLVT, for
# 0.146 against 0.233 and 0.321 um2.
CLOCK_LEAF_SIZES ?= BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_LEAF_DELAY ?= 2
CLOCK_LEAF_SLEW ?= 30
SLICE_CLOCK_CLUSTER_SIZE ?= 30
SLICE_CLOCK_CLUSTER_DIAMETER ?= 60
TOP_CLOCK_BUFFER ?= BUFx16f_ASAP7_75t_SL
# Delay stages that balance the spine's taps and its chain against the slices. Release 1.2 used
# the tree's BUFx16f in SLVT, 18.7 ps a stage at SS driving its like (Liberty tables), and its taps
# took 34 of them. A BUFx2 in SLVT gives 19.7 ps for a quarter of the area and of the input
# capacitance. A BUFx4 in LVT gives 28.4 ps, but on the placed top its coarser steps left the
# taps 22.6 ps apart, against 9.5 ps with the BUFx16f.
TOP_CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_SL
# The spine's tree spans the top's width, and repeaters no closer than 150 um keep it shallow
# enough to meet the slices' latency (the spine's registers 453 ps against 491 ps at the stock
# distance, on the trunk's extraction).
TOP_CLOCK_OPTIONS ?= -distance_between_buffers 150
TOP_CLOCK_CLUSTER_SIZE ?= 20
TOP_CLOCK_CLUSTER_DIAMETER ?= 40

# Leaves are split after the tree until each holds this many sinks within this span (half
# perimeter, um). A slice leaf of 30 sinks over 60 um missed the 60 ps clock slew at TT.
SLICE_CLOCK_LEAF_SIZE ?= 16
SLICE_CLOCK_LEAF_DIAMETER ?= 35
TOP_CLOCK_LEAF_SIZE ?= 20
TOP_CLOCK_LEAF_DIAMETER ?= 40
# The top's split leaves hang below their leaf buffer, since its copies would load the nets above
# across the spine's width.
TOP_CLOCK_LEAF_SPLIT ?= below
# Nets of the top's trees that feed only buffers and gates over more than this span (half
# perimeter, um) get a buffer for each group of their loads (see cts.tcl): twice a leaf's span.
TOP_CLOCK_BRANCH_SPAN ?= 80

# Clock wire as the tree builder and the estimates see it. A slice's tree is mostly leaf nets,
# which route on M2 and M3: with the stock M5 its tree measured 274 ps and 75 ps of skew at global
# route, with M3 263 and 59 ps. The spine's tree spans the top's width on M4 to M7, where M3
# made the builder put repeaters every 60 um or so.
SLICE_CLOCK_WIRE_LAYER ?= M3
TOP_CLOCK_WIRE_LAYER ?= M5

# The top's slices hang on a trunk of their own, an H of large buffers on wide M6 and M7 wires.
# Minimum-width wires made 60 um stages buffer-bound and 120 um stages wire-bound; a 0.16 um wire
# has a fifth of their resistance, which puts the best span near 150 um.
TOP_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
TOP_TRUNK_SPAN ?= 150
# Gap left between the slices' registers and the spine's when the delay chain is set, in ps
TOP_BALANCE_TOLERANCE ?= 12
# The spine's own trunk: taps along the band, each the root of one tree of the builder's (see
# top_clock_trunk.tcl). Taps more than the tolerance ahead of the latest get delay stages.
TOP_SPINE_TAPS ?= 8
# Delay stages on the slices' side of the trunk, after the spine's tap, each about 16 ps at SS.
# With eight spine taps and two stages, the spine's registers came 35 ps after the slices' on the
# trunk's extraction (464.8 against 429.6 ps), and the chain can only delay the spine.
TOP_TRUNK_SLICE_DELAY ?= 4

# Hold misses left after extraction get buffers and an incremental route in the ECO stage, for
# every endpoint under the floor (RWB_ECO_HOLD_BELOW, ps of slack on the SDC's uncertainty), with
# a margin of the ECO's own. Up to release 1.2 the slice kept a floor of 8 ps, for a note that flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone; that was never measured
# on this engine, so the floor is 1 ps, the most that sign-off's extraction read under the flow's
# (0.3 ps on the fourth routed top), and the flat check (make flat-timing) judges the slices'
# paths inside the engine. The ECO's margin is the top's, for the same reason (below).
SLICE_ECO_HOLD ?= 1
SLICE_ECO_HOLD_BELOW ?= 1
SLICE_ECO_HOLD_MARGIN ?= 4
# Sites kept free beside each new cell of the slice's ECO, as at the top: without them, the slice's
# first ECO on this flow stopped with DRT-1231 at a flop beside a new hold cell, and its router,
# restarted with 203 nets freed, kept 53 markers (shorts and spacings).
SLICE_ECO_PADDING ?= 1
# The top's hold ECO: on the third routed top it added 773 buffers, with 12 ps of margin over
# the slices' extra repair uncertainty, and its router stopped with DRT-1231 on the D pin of a
# flop whose net a buffer had changed. The fourth routed top missed hold at FF by 5.4 ps at six
# SRAM data pins on sign-off's extraction, where the flow's own read 5.7 ps; the ECO mends those
# with a margin of its own, on the SDC's uncertainty, so that it touches few nets.
TOP_ECO_HOLD ?= 1
TOP_ECO_HOLD_BELOW ?= 0
TOP_ECO_HOLD_MARGIN ?= 4
# Sites kept free beside each new cell of the top's ECO
TOP_ECO_PADDING ?= 1

# Margins of repair, in ps, over the SDC's uncertainty. Each is the gap between the estimates at
# the repair stages (after the tree on placement estimates, and on global routes) and the routed
# extraction, endpoint by endpoint at the corner that binds, over the endpoints that repair held
# near its margin (flow/scripts/margin_gap.py on the tables that the stages write; run record
# *Area and power recovery, first pass*, on release 1.2's databases). The 99th percentile is covered; the ECO on the
# routed database mends the last percent.
# Slice, hold at FF: gap p99 5.9 ps after the tree and 6.1 ps on global routes (mean 0.0 and 0.6,
# max 14.3 and 11.6), so 6 ps, where release 1.2 held 14. That margin had 1,134 endpoints under it
# before repair, against 265 under 6 ps, and most of the difference were scan and register paths
# between leaves about 20 ps apart.
# Slice, setup at SS: the estimates read the near-critical endpoints 12.2 ps (after the tree) and
# 43.6 ps (global routes) worse than the routes at the 99th percentile, so no margin; release 1.2
# held 20 ps, which repair never used (setup slack 112 ps or more at every stage).
SLICE_SETUP_MARGIN ?= 0
SLICE_HOLD_MARGIN ?= 6
# Top, hold at FF, endpoints other than the SRAMs' and the slices' pins: gap p99 4.7 ps after the
# tree and 3.6 ps on global routes (max 22.0 and 15.0), so 5 ps, where release 1.2 held 12.
# Top, setup at SS: the endpoints that repair held near its margin are few (4 after the tree,
# 7 on global routes) and the estimates read them 21.6 and 0 ps worse than the routes at the 99th
# percentile. That supports no margin, but the top's flat setup (+16.9 ps at release 1.2) rests on
# this one, so it stays at 20 ps.
TOP_SETUP_MARGIN ?= 20
TOP_HOLD_MARGIN ?= 5
# Hold uncertainty that repair gives the slices' clk pins at the top, for their paths, which the
# routes moved most: gap p99 26.3 ps after the tree and 19.5 ps on global routes (mean 14.5 and
# 14.0, over the 23 and 17 endpoints within 30 ps of the lowest), since routing loads the trunk
# after the slices' delay stages (spec, clocking section). The SDC's 8 ps and 26.3 - 5 ps over the
# margin: 29 ps, where release 1.2 gave 20 ps and 12 ps of margin.
TOP_MACRO_HOLD_UNCERTAINTY ?= 29
# The same for the SRAMs' clk pins: gap p99 23.0 ps after the tree and 15.2 ps on global routes
# (within 30 ps of the lowest, 549 and 551 endpoints; max 30.9 and 19.6), which release 1.2 left
# to its ECO: the SDC's 8 ps and 23.0 - 5 ps, 26 ps.
TOP_SRAM_HOLD_UNCERTAINTY ?= 26


# Global routing reserve of the top's lower layers, in place of 0.25
TOP_LAYER_ADJUSTMENT ?= M2 0.5 M3 0.4

# Slew and capacitance margin of the repairs before routing, in percent, since detailed routes
# load long nets more than the estimates do
SLICE_SLEW_MARGIN ?= 30
TOP_SLEW_MARGIN ?= 30

# Insertion and skew limits of clock-report-slice: the slice's share of the 595 ps budget in the
# specification's clocking section, and 80 ps. The flat clock check holds the whole engine to 595 ps.
SLICE_MAX_INSERTION_PS ?= 260
SLICE_MAX_SKEW_PS ?= 80

# The kit ships no layout of the SRAMs, so they stay black boxes in the GDS.
GDS_ALLOW_EMPTY = fakeram.*
SLICE_GDS_LIBS = $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
TOP_GDS_LIBS = $(foreach vt,$(TOP_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) \
  $(BACKEND_SLICE)/final.gds

BACKEND_ENV = $(SLICE_ENV) RWB_HOLD_CELLS="$(FLOW_HOLD_CELLS)" \
  RWB_CLOCK_BUFFER=$(SLICE_CLOCK_BUFFER) \
  RWB_CLOCK_LEAF_SIZES="$(CLOCK_LEAF_SIZES)" RWB_CLOCK_LEAF_DELAY=$(CLOCK_LEAF_DELAY) RWB_CLOCK_LEAF_SLEW=$(CLOCK_LEAF_SLEW) \
  RWB_CLOCK_CLUSTER_SIZE=$(SLICE_CLOCK_CLUSTER_SIZE) RWB_CLOCK_CLUSTER_DIAMETER=$(SLICE_CLOCK_CLUSTER_DIAMETER) \
  RWB_CLOCK_LEAF_SIZE=$(SLICE_CLOCK_LEAF_SIZE) RWB_CLOCK_LEAF_DIAMETER=$(SLICE_CLOCK_LEAF_DIAMETER) \
  RWB_CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) \
  RWB_SETUP_MARGIN=$(SLICE_SETUP_MARGIN) RWB_HOLD_MARGIN=$(SLICE_HOLD_MARGIN) RWB_SLEW_MARGIN=$(SLICE_SLEW_MARGIN) \
  RWB_ECO_HOLD=$(SLICE_ECO_HOLD) RWB_ECO_HOLD_BELOW=$(SLICE_ECO_HOLD_BELOW) RWB_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
  RWB_ECO_PADDING=$(SLICE_ECO_PADDING) RWB_TRUNK_SPEF=$(BACKEND_SLICE)/4_2_tree.spef

# The top times its slices with the routed slice's own views.
TOP_SLICE_VIEWS = $(BACKEND_SLICE)/views
# The top's chains are laid from its scan_in pins at the south-west corner to its scan_out pins.
TOP_BACKEND_ENV = RWB_VT="$(TOP_VT)" RWB_MACROS="$(TOP_MACROS)" RWB_SDC=flow/sdc/rwb_top.sdc RWB_DONT_USE="$(FLOW_DONT_USE)" \
  RWB_MAX_LAYER=$(TOP_MAX_LAYER) RWB_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  RWB_SCAN_ORDER=pins \
  RWB_CLOCK_TRUNK=top_clock_trunk.tcl RWB_CLOCK_TRUNK_MASTERS=rwb_slice \
  RWB_TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) RWB_TRUNK_SPAN=$(TOP_TRUNK_SPAN) RWB_BALANCE_TOLERANCE=$(TOP_BALANCE_TOLERANCE) \
  RWB_TRUNK_SLICE_DELAY=$(TOP_TRUNK_SLICE_DELAY) RWB_SPINE_TAPS=$(TOP_SPINE_TAPS) \
  RWB_TRUNK_SPEF=$(BACKEND_TOP)/4_2_trunk.spef \
  RWB_CLOCK_BUFFER=$(TOP_CLOCK_BUFFER) \
  RWB_CLOCK_LEAF_SIZES="$(CLOCK_LEAF_SIZES)" RWB_CLOCK_LEAF_DELAY=$(CLOCK_LEAF_DELAY) RWB_CLOCK_LEAF_SLEW=$(CLOCK_LEAF_SLEW) \
  RWB_CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) \
  RWB_CLOCK_OPTIONS="$(TOP_CLOCK_OPTIONS)" RWB_HOLD_CELLS="$(FLOW_HOLD_CELLS)" \
  RWB_CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) RWB_CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) \
  RWB_CLOCK_LEAF_SIZE=$(TOP_CLOCK_LEAF_SIZE) RWB_CLOCK_LEAF_DIAMETER=$(TOP_CLOCK_LEAF_DIAMETER) \
  RWB_CLOCK_LEAF_SPLIT=$(TOP_CLOCK_LEAF_SPLIT) RWB_CLOCK_BRANCH_SPAN=$(TOP_CLOCK_BRANCH_SPAN) \
  RWB_CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) \
  RWB_SETUP_MARGIN=$(TOP_SETUP_MARGIN) RWB_HOLD_MARGIN=$(TOP_HOLD_MARGIN) RWB_SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
  RWB_MACRO_HOLD_UNCERTAINTY=$(TOP_MACRO_HOLD_UNCERTAINTY) RWB_SRAM_HOLD_UNCERTAINTY=$(TOP_SRAM_HOLD_UNCERTAINTY) \
  RWB_LAYER_ADJUSTMENT="$(TOP_LAYER_ADJUSTMENT)" RWB_ECO_HOLD=$(TOP_ECO_HOLD) RWB_ECO_HOLD_BELOW=$(TOP_ECO_HOLD_BELOW) \
  RWB_ECO_PADDING=$(TOP_ECO_PADDING) RWB_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
TOP_VIEW_FILES = $(foreach corner,SS FF,$(TOP_SLICE_VIEWS)/rwb_slice_$(corner).lib)
TOP_TRUNK_FILES = $(TOP_VIEW_FILES) flow/scripts/top_clock_trunk.tcl flow/scripts/clock_balance.tcl flow/scripts/spef_nets.py

.PHONY: backend-slice backend-top clock-report-slice bump-sources bump-sources-check

# One back-end stage: $(1) level folder, $(2) stage, $(3) script, $(4) input, $(5) further files
# of the key, $(6) settings, $(7) threads
define backend_stage
$(1)/$(2).key: $(4) $(5) rwb-flow-force
	$$(call write_key,$(4) flow/scripts/$(3) flow/scripts/corners.tcl flow/scripts/libraries.tcl flow/scripts/layer_rc.tcl $(5),$(6))

$(1)/$(2).odb: $(1)/$(2).key
	@mkdir -p $(1)/logs
	@echo "== $(1) $(2)"
	@env $(6) RWB_IN=$(4) RWB_OUT=$$@.partial RWB_SCRIPTS=flow/scripts \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_splash -no_init -threads $(7) -exit \
	  flow/scripts/$(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(1)/logs/$(2).log; exit 1; }
	@mv -f $$@.partial $$@
	@grep -E '^(after|before|global route|legal|routed|repaired|eco|scan chains|Design area|elapsed)' $(1)/logs/$(2).log || true
endef

# Stages of a level: $(1) level folder, $(2) placed database, $(3) tree script, $(4) SDC,
# $(5) settings, $(6) threads, $(7) further files of the keys from the tree on, $(8) database
# that repair starts from, $(9) database that fill starts from
define backend_level
$(eval $(call backend_stage,$(1),4_1_scan,scan_stitch.tcl,$(2),,$(5),$(6)))
$(eval $(call backend_stage,$(1),4_2_cts,$(3),$(1)/4_1_scan.odb,$(4) $(7),$(5),$(6)))
$(eval $(call backend_stage,$(1),4_3_repair,repair.tcl,$(8),$(4) $(7),$(5),$(6)))
$(eval $(call backend_stage,$(1),5_1_global_route,route_global.tcl,$(1)/4_3_repair.odb,$(4) $(7),$(5),$(6)))
$(eval $(call backend_stage,$(1),5_2_detail_route,route_detail.tcl,$(1)/5_1_global_route.odb,,$(5),$(6)))
$(eval $(call backend_stage,$(1),5_3_eco,eco.tcl,$(1)/5_2_detail_route.odb,flow/scripts/extract.tcl flow/scripts/route_violations.tcl $(4) $(7),$(5),$(6)))
$(eval $(call backend_stage,$(1),5_4_fill,fill.tcl,$(9),,$(5),$(6)))
$(eval $(call backend_stage,$(1),final,final.tcl,$(1)/5_4_fill.odb,$(4) $(7),$(5),$(6)))

# The chains are traced again on the stitched database before the tree is built on it.
$(1)/4_2_cts.key: $(1)/4_1_scan.ok

$(1)/4_1_scan.ok: $(1)/4_1_scan.odb flow/scripts/scan_report.tcl
	@rm -f $$@
	@env RWB_IN=$$< openroad -no_splash -no_init -exit flow/scripts/scan_report.tcl > $(1)/logs/4_1_scan_report.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|scan chains)' $(1)/logs/4_1_scan_report.log; test $$$$status -eq 0
	@touch $$@
endef

$(eval $(call backend_level,$(BACKEND_SLICE),$(SLICE_DIR)/3_2_detail_place.odb,cts.tcl,flow/sdc/rwb_slice.sdc,$(BACKEND_ENV),$(BACKEND_THREADS),,$(BACKEND_SLICE)/4_2_tree.odb,$(BACKEND_SLICE)/5_3_eco.odb))
$(eval $(call backend_level,$(BACKEND_TOP),$(TOP_DIR)/3_2_detail_place.odb,cts.tcl,flow/sdc/rwb_top.sdc,$(TOP_BACKEND_ENV),$(TOP_BACKEND_THREADS),$(TOP_TRUNK_FILES),$(BACKEND_TOP)/4_2_trunk.odb,$(BACKEND_TOP)/5_3_spacing.odb))

# The top's signals beside the trunk's wide wires are measured against the LEF's spacing after the
# ECO, and any that come too close are routed again (wide_spacing.tcl).
$(eval $(call backend_stage,$(BACKEND_TOP),5_3_spacing,wide_spacing.tcl,$(BACKEND_TOP)/5_3_eco.odb,flow/scripts/route_violations.tcl,$(TOP_BACKEND_ENV),$(TOP_BACKEND_THREADS)))

# The slice's tree above its leaves is routed and extracted between the tree and repair, and so is
# the top's trunk.
$(eval $(call backend_stage,$(BACKEND_SLICE),4_2_tree,tree_route.tcl,$(BACKEND_SLICE)/4_2_cts.odb,flow/sdc/rwb_slice.sdc flow/scripts/route_ahead.tcl flow/scripts/extract.tcl flow/scripts/spef_nets.py,$(BACKEND_ENV),$(BACKEND_THREADS)))
$(eval $(call backend_stage,$(BACKEND_TOP),4_2_trunk,trunk_route.tcl,$(BACKEND_TOP)/4_2_cts.odb,flow/sdc/rwb_top.sdc $(TOP_TRUNK_FILES) flow/scripts/route_ahead.tcl flow/scripts/extract.tcl flow/scripts/spef_nets.py,$(TOP_BACKEND_ENV),$(TOP_BACKEND_THREADS)))

# GDS from the final DEF: $(1) level folder, $(2) level, $(3) LEFs of its macros, $(4) GDS libraries,
# $(5) Vt flavours.
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written there.
define level_gds
$(1)/final.gds: $(1)/final.odb $(filter %.gds,$(4))
	@echo "== $(1) GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(5),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	  $(3) > $(1)/logs/gds_tech.log 2>&1 || { tail -20 $(1)/logs/gds_tech.log; exit 1; }
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(2) \
	  -rd in_def=$(1)/final.def -rd in_files="$(4)" -rd seal_file="" \
	  -rd out_file=$(1)/final.partial.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; exit 1; }
	@mv -f $(1)/final.partial.gds $$@
endef

$(eval $(call level_gds,$(BACKEND_SLICE),rwb_slice,$(foreach macro,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef),$(SLICE_GDS_LIBS),$(SLICE_VT)))
$(eval $(call level_gds,$(BACKEND_TOP),rwb_top,$(foreach macro,$(TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) $(abspath $(BACKEND_SLICE)/views/rwb_slice.lef),$(TOP_GDS_LIBS),$(TOP_VT)))

# Views of the slice for the top: the abstract, and one Liberty file a corner, each in a session of its own
BACKEND_VIEWS = $(BACKEND_SLICE)/views/rwb_slice.lef $(foreach corner,SS TT FF,$(BACKEND_SLICE)/views/rwb_slice_$(corner).lib)

$(BACKEND_SLICE)/views/rwb_slice.lef: $(BACKEND_SLICE)/final.odb flow/scripts/write_abstract.tcl
	@mkdir -p $(@D)
	@env $(BACKEND_ENV) RWB_IN=$< RWB_OUT=$@ RWB_SCRIPTS=flow/scripts \
	  $(BACKEND_RUN) flow/scripts/write_abstract.tcl > $(BACKEND_SLICE)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(BACKEND_SLICE)/logs/views_lef.log; exit 1; }

$(BACKEND_SLICE)/views/rwb_slice_%.lib: $(BACKEND_SLICE)/final.odb flow/scripts/slice_views.tcl flow/sdc/rwb_slice.sdc
	@mkdir -p $(@D)
	@env $(BACKEND_ENV) RWB_IN=$< RWB_SPEF=$(BACKEND_SLICE)/final.spef RWB_OUT=$@ RWB_SCRIPTS=flow/scripts RWB_CORNER=$* \
	  $(BACKEND_RUN) flow/scripts/slice_views.tcl > $(BACKEND_SLICE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BACKEND_SLICE)/logs/views_$*.log; exit 1; }

backend-slice: $(BACKEND_SLICE)/final.gds $(BACKEND_VIEWS)

backend-top: $(BACKEND_TOP)/final.gds

# Insertion and skew at both corners, which sign-off does not hold to the slice's own limits
clock-report-slice: $(BACKEND_SLICE)/final.odb flow/scripts/clock_report.tcl
	@env $(BACKEND_ENV) RWB_IN=$< RWB_SPEF=$(BACKEND_SLICE)/final.spef RWB_SCRIPTS=flow/scripts \
	  RWB_MAX_INSERTION_PS=$(SLICE_MAX_INSERTION_PS) RWB_MAX_SKEW_PS=$(SLICE_MAX_SKEW_PS) \
	  $(BACKEND_RUN) flow/scripts/clock_report.tcl > $(BACKEND_SLICE)/logs/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  bank|[0-9]+ register)' $(BACKEND_SLICE)/logs/clock_report.log; test $$status -eq 0

# Feed points of the bump lattice for the top's IR check, from its power grid. The output is
# committed, since sign-off reads it from the configuration, and CI compares the two.
bump-sources: $(TOP_DIR)/2_4_pdn.odb flow/scripts/bump_sources.tcl
	@env RWB_IN=$< RWB_OUT=signoff/rwb_top.bumps.toml openroad -no_splash -no_init -exit flow/scripts/bump_sources.tcl

bump-sources-check: $(TOP_DIR)/2_4_pdn.odb flow/scripts/bump_sources.tcl
	@env RWB_IN=$< RWB_OUT=$(TOP_DIR)/bumps.toml openroad -no_splash -no_init -exit flow/scripts/bump_sources.tcl
	@if cmp -s $(TOP_DIR)/bumps.toml signoff/rwb_top.bumps.toml; then \
	  echo "PASS bump sources: signoff/rwb_top.bumps.toml matches the grid"; \
	else \
	  echo "FAIL bump sources: signoff/rwb_top.bumps.toml differs from the grid (make bump-sources)"; exit 1; \
	fi

# Gap between each repair stage's estimates and the routed extraction, from the tables that the
# repair, global route and ECO stages write (slacks/), for the margins above
.PHONY: margin-gap
margin-gap:
	@status=0; for level in $(BACKEND_SLICE) $(BACKEND_TOP); do \
	  for stage in repair global_route; do \
	    python3 flow/scripts/margin_gap.py $$level/slacks/$$stage $$level/slacks/routed \
	      --label "$$(basename $$level) $$stage " || status=1; \
	  done; \
	done; exit $$status
