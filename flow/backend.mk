# Onida-RWB slice back end: scan stitching, clock tree, repair, routing, fill, GDS and views

BACKEND_BUILD ?= build/backend
BACKEND_SLICE ?= $(BACKEND_BUILD)/rwb_slice

# Threads for OpenROAD. Routing repeats exactly only at a fixed count.
BACKEND_THREADS ?= 4
BACKEND_RUN = openroad -no_splash -no_init -threads $(BACKEND_THREADS) -exit

# The tree runs in SLVT BUFx12 to keep insertion inside the slice's share of the 595 ps cap.
SLICE_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_SL
SLICE_CLOCK_CLUSTER_SIZE ?= 30
SLICE_CLOCK_CLUSTER_DIAMETER ?= 60

# Margins of repair, in ps, over the SDC's uncertainty
SLICE_SETUP_MARGIN ?= 20
SLICE_HOLD_MARGIN ?= 10

# Insertion and skew limits of clock-report-slice: 595 ps less the top's 350 ps, and 80 ps
SLICE_MAX_INSERTION_PS ?= 245
SLICE_MAX_SKEW_PS ?= 80

# The kit ships no layout of the banks, so they stay black boxes in the GDS.
SLICE_GDS_ALLOW_EMPTY = fakeram.*
SLICE_GDS_LIBS = $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

BACKEND_ENV = $(SLICE_ENV) RWB_CLOCK_BUFFER=$(SLICE_CLOCK_BUFFER) \
  RWB_CLOCK_CLUSTER_SIZE=$(SLICE_CLOCK_CLUSTER_SIZE) RWB_CLOCK_CLUSTER_DIAMETER=$(SLICE_CLOCK_CLUSTER_DIAMETER) \
  RWB_SETUP_MARGIN=$(SLICE_SETUP_MARGIN) RWB_HOLD_MARGIN=$(SLICE_HOLD_MARGIN)

.PHONY: backend-slice clock-report-slice

# One back-end stage: $(1) stage, $(2) script, $(3) input, $(4) further files of the key
define backend_stage
$(BACKEND_SLICE)/$(1).key: $(3) rwb-flow-force
	$$(call write_key,$(3) flow/scripts/$(2) flow/scripts/slice_corners.tcl flow/scripts/libraries.tcl $(4),$(BACKEND_ENV))

$(BACKEND_SLICE)/$(1).odb: $(BACKEND_SLICE)/$(1).key
	@mkdir -p $(BACKEND_SLICE)/logs
	@echo "== $(BACKEND_SLICE) $(1)"
	@env $(BACKEND_ENV) RWB_IN=$(3) RWB_OUT=$$@.partial RWB_SCRIPTS=flow/scripts \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" $(BACKEND_RUN) flow/scripts/$(2) > $(BACKEND_SLICE)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BACKEND_SLICE)/logs/$(1).log; exit 1; }
	@mv -f $$@.partial $$@
	@grep -E '^(after|before|global route|legal|routed|scan chains|Design area|elapsed)' $(BACKEND_SLICE)/logs/$(1).log || true
endef

$(eval $(call backend_stage,4_1_scan,scan_stitch.tcl,$(SLICE_DIR)/3_2_detail_place.odb,))
$(eval $(call backend_stage,4_2_cts,slice_cts.tcl,$(BACKEND_SLICE)/4_1_scan.odb,flow/sdc/rwb_slice.sdc))
$(eval $(call backend_stage,4_3_repair,slice_repair.tcl,$(BACKEND_SLICE)/4_2_cts.odb,flow/sdc/rwb_slice.sdc))
$(eval $(call backend_stage,5_1_global_route,route_global.tcl,$(BACKEND_SLICE)/4_3_repair.odb,flow/sdc/rwb_slice.sdc))
$(eval $(call backend_stage,5_2_detail_route,route_detail.tcl,$(BACKEND_SLICE)/5_1_global_route.odb,))
$(eval $(call backend_stage,5_3_fill,slice_fill.tcl,$(BACKEND_SLICE)/5_2_detail_route.odb,))
$(eval $(call backend_stage,final,slice_final.tcl,$(BACKEND_SLICE)/5_3_fill.odb,flow/sdc/rwb_slice.sdc))

# The chains are traced again on the stitched database before the tree is built on it.
$(BACKEND_SLICE)/4_2_cts.key: $(BACKEND_SLICE)/4_1_scan.ok

$(BACKEND_SLICE)/4_1_scan.ok: $(BACKEND_SLICE)/4_1_scan.odb flow/scripts/scan_report.tcl
	@rm -f $@
	@env RWB_IN=$< $(BACKEND_RUN) flow/scripts/scan_report.tcl > $(BACKEND_SLICE)/logs/4_1_scan_report.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|scan chains)' $(BACKEND_SLICE)/logs/4_1_scan_report.log; test $$status -eq 0
	@touch $@

# GDS from the final DEF. KLayout finds the LEFs relative to the DEF's folder, so the
# technology file is written there.
$(BACKEND_SLICE)/final.gds: $(BACKEND_SLICE)/final.odb
	@echo "== $(BACKEND_SLICE) GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BACKEND_SLICE)/klayout.lyt --reference-dir $(BACKEND_SLICE) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,$(SLICE_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	  $(foreach macro,$(SLICE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
	@GDS_ALLOW_EMPTY='$(SLICE_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=rwb_slice \
	  -rd in_def=$(BACKEND_SLICE)/final.def -rd in_files="$(SLICE_GDS_LIBS)" -rd seal_file="" \
	  -rd out_file=$(BACKEND_SLICE)/final.partial.gds -rd tech_file=$(BACKEND_SLICE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_SLICE)/logs/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_SLICE)/logs/gds.log; exit 1; }
	@mv -f $(BACKEND_SLICE)/final.partial.gds $@

# Views for the top: the abstract, and one Liberty file a corner, each in a session of its own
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

# Insertion and skew at both corners, which sign-off does not hold to the slice's own limits
clock-report-slice: $(BACKEND_SLICE)/final.odb flow/scripts/clock_report.tcl
	@env $(BACKEND_ENV) RWB_IN=$< RWB_SPEF=$(BACKEND_SLICE)/final.spef RWB_SCRIPTS=flow/scripts \
	  RWB_MAX_INSERTION_PS=$(SLICE_MAX_INSERTION_PS) RWB_MAX_SKEW_PS=$(SLICE_MAX_SKEW_PS) \
	  $(BACKEND_RUN) flow/scripts/clock_report.tcl > $(BACKEND_SLICE)/logs/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  bank|[0-9]+ register)' $(BACKEND_SLICE)/logs/clock_report.log; test $$status -eq 0
