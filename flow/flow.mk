# Onida-RWB physical flow: ORFS synthesis, then our own OpenROAD stages through placement

# Folder of the runs, with one folder a level. Every stage writes its database there.
FLOW_BUILD ?= build/flow
SLICE_DIR ?= $(FLOW_BUILD)/rwb_slice
TOP_DIR ?= $(FLOW_BUILD)/rwb_top

# Threads for ABC and OpenROAD. A run repeats exactly at a fixed count.
FLOW_THREADS ?= 8

# RTL of each level. The top reads the slice's RTL only for its ports.
RWB_SLICE_RTL ?= rtl/rwb_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
RWB_TOP_RTL ?= rtl/rwb_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Slice utilization at placement (cells, taps and macros over the core), which sets its outline.
SLICE_UTILIZATION ?= 0.54

# Highest signal routing layer of each level.
SLICE_MAX_LAYER ?= M6
TOP_MAX_LAYER ?= M7

# Target density of global placement in the free area of each level.
SLICE_PLACE_DENSITY ?= 0.60
TOP_PLACE_DENSITY ?= 0.60
# Buffer between each of the top's ports and its logic
TOP_PORT_BUFFER ?= BUFx4_ASAP7_75t_L

# Setup repair after placement. The slice meets timing without it.
SLICE_REPAIR_SETUP ?= 0
TOP_REPAIR_SETUP ?= 1

# Spare cells for metal-only fixes, placed after global placement (spare_cells.tcl; specification,
# Spare cells and the metal revision). The pitch is the detour that a fix can afford: a spare
# reached over d um and driving d um back adds two legs of wire at 0.174 fF/um and 0.031 kohm/um
# (M3, layer_rc.tcl) behind an x1 drive of 5.1 ps/fF (NAND2x1 rising at SS, Liberty), about
# 1.78 d + 0.0054 d^2 ps, which stays within 50 ps, a twentieth of the cycle, up to d = 26 um.
# The margin covers a cluster's half width (1.6 um) and legalisation.
SPARE_PITCH ?= 25
SPARE_MARGIN ?= 2
# One cluster: two-input gates and inverters for control terms, AOI and OAI cells, an AO22 as the
# mux (the kit has none; the cluster's inverter gives the complement of the select), a buffer and
# the kit's largest delay cell for a rerouted net's timing, and a core-clock flop for a state bit.
SPARE_CLUSTER ?= NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L HB4xp67_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
# Kept from macros beyond their 2 um row cut, from channels (gaps between macros up to the
# specification's 10 um) and from the clock's entry, in um
SPARE_KEEPOUT ?= 1
SPARE_CHANNEL_MAX ?= 10
SPARE_ENV = RWB_SPARE_PITCH=$(SPARE_PITCH) RWB_SPARE_MARGIN=$(SPARE_MARGIN) RWB_SPARE_CLUSTER="$(SPARE_CLUSTER)" \
  RWB_SPARE_KEEPOUT=$(SPARE_KEEPOUT) RWB_SPARE_CHANNEL_MAX=$(SPARE_CHANNEL_MAX)
# The top: clusters at half spacing beside the register bank, the scoreboard and the packer's
# control (its registers other than the FIFOs, the beat and the header's store), APB-clock flops
# with reset beside the register bank, and the revision's tie cells there (rwb_revision.sv).
TOP_SPARE_DENSE ?= u_ctrl.u_regs.* u_scoreboard.* u_packer.*
TOP_SPARE_DENSE_EXCLUDE ?= u_packer.g_fifo* u_packer.beat_data* u_packer.low_q* u_packer.u_header.*
TOP_SPARE_DENSE_MIN ?= 8
TOP_SPARE_APB ?= apb_pclk DFFASRHQNx1_ASAP7_75t_L 4
TOP_REVISION ?= u_ctrl.u_regs.u_revision.*
# With TOP_SPARE_NEAR_CELLS = 1 the top leaves out lattice points with no function cell within
# half a spacing. That was meant for a lone corner flop's clock slew (158 ps at TT on the first
# build), which the clock tree stage now cures at its cause (a register on a branch net gets a leaf
# of its own). Left out, those points let the spine's trunk and tap buffers, hold cells at the west
# pins and repair buffers, all placed after the spare stage, land up to 31.2 um from a spare on the
# second build (limit 25). Every lattice point is kept, at both levels.
TOP_SPARE_NEAR_CELLS ?= 0
TOP_SPARE_ENV = RWB_SPARE_DENSE="$(TOP_SPARE_DENSE)" RWB_SPARE_DENSE_EXCLUDE="$(TOP_SPARE_DENSE_EXCLUDE)" \
  RWB_SPARE_DENSE_MIN=$(TOP_SPARE_DENSE_MIN) RWB_SPARE_APB="$(TOP_SPARE_APB)" RWB_SPARE_BANK="u_ctrl.u_regs.*" \
  RWB_REVISION="$(TOP_REVISION)" RWB_TRUNK_MASTERS=rwb_slice RWB_SPARE_NEAR_CELLS=$(TOP_SPARE_NEAR_CELLS)

# Levels that check-floorplan holds to their targets.
FLOORPLAN_LEVELS ?= rwb_slice rwb_top

# Cells that synthesis and every repair leave alone, class by class. The list is set on the
# command line, or the platform would overwrite it.
# - Fractional drives (xp25 to xp75, as NAND2xp33 or AOI21xp5) and the 1.5 drives of NAND2 and
#   NOR2 (x1p5): the platform keeps them out to ease congestion, and at a third to two thirds of
#   a unit drive they are the weakest cells of the kit, which a 1 GHz level does not need. The
#   pattern also takes the kit's delay cells HB1xp67 to HB4xp67: see FLOW_HOLD_CELLS.
# - SDF* and ICG*: scan flops come in by the flow's own swap (scan_swap.tcl), and clock gates
#   from the RTL's own gate cells; synthesis and repair must not add either.
# - DFFHQx4 and DFFLQx4 have no scan twin, so synthesis maps every flop to DFFHQN, which swaps
#   to SDFH.
FLOW_DONT_USE_WEAK = *x1p*_ASAP7* *xp*_ASAP7*
FLOW_DONT_USE_TEST = SDF* ICG*
FLOW_DONT_USE_NO_SCAN = DFFHQx4* DFFLQx4*
FLOW_DONT_USE = $(FLOW_DONT_USE_WEAK) $(FLOW_DONT_USE_TEST) $(FLOW_DONT_USE_NO_SCAN)
# The kit's delay cells. Hold repair alone may use them, in LVT (the slower flavour in use). At
# FF into 1 fF an HB4xp67 gives 35.5 ps for 0.102 um2 and a BUFx2 13.3 ps for 0.073 um2, so a
# path short by 40 ps takes one cell where it took three. Into 10 fF at SS an HB4xp67 slews at
# 183 ps against 62 ps for a BUFx2 (Liberty tables, 20 ps input), too weak to drive a net, so
# setup repair and resizing never pick them: they stay in FLOW_DONT_USE, and the back end frees
# them around its hold repairs only (repair_hold in corners.tcl).
FLOW_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

SLICE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/rwb_slice/config.mk)
TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/rwb_top/config.mk)
SLICE_MACROS = fakeram_256x128
TOP_MACROS = fakeram7_64x256 fakeram7_256x32

OPENROAD_RUN = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit
SIGNOFF_RUN = signoff run -j $(FLOW_THREADS)

.PHONY: synth-slice place-slice slice-views synth-top place-top early early-slice early-top check-floorplan flow-clean rwb-flow-force
rwb-flow-force:

# A stage's key holds the hashes of its inputs and the settings that it reads. The key is
# rewritten only when that content changes, so a stage is redone on new content, not on a date.
# A missing input fails the key, and every file of a stage's key is also its prerequisite, so
# that make builds it first (a clean checkout has none of the slice's views).
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; echo "FAIL key $@: an input named above is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# One OpenROAD stage: $(1) level folder, $(2) stage, $(3) script, $(4) input,
# $(5) further files of the key, $(6) settings as NAME=VALUE words.
define openroad_stage
$(1)/$(2).key: $(4) $(5) rwb-flow-force
	$$(call write_key,$(4) flow/scripts/$(3) flow/scripts/libraries.tcl flow/scripts/layer_rc.tcl $(5),$(6))

$(1)/$(2).odb: $(1)/$(2).key
	@mkdir -p $(1)/logs
	@echo "== $(1) $(2)"
	@env $(6) RWB_IN=$(4) RWB_OUT=$$@.partial RWB_SCRIPTS=flow/scripts \
	  $(OPENROAD_RUN) flow/scripts/$(3) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(1)/logs/$(2).log; exit 1; }
	@mv -f $$@.partial $$@
endef

# Checks and timing of a placed level: $(1) level folder, $(2) level, $(3) settings.
# The checks stop the flow on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
define placement_reports
$(1)/3_3_checks.key: $(1)/3_2_detail_place.odb rwb-flow-force
	$$(call write_key,$(1)/3_2_detail_place.odb flow/scripts/place_checks.tcl flow/scripts/sdc_checks.tcl \
	  flow/scripts/libraries.tcl flow/scripts/layer_rc.tcl flow/sdc/$(2).sdc,)

$(1)/3_3_checks.ok: $(1)/3_3_checks.key
	@rm -f $$@
	@echo "== $(1) placement checks"
	@env $(3) RWB_IN=$(1)/3_2_detail_place.odb RWB_SCRIPTS=flow/scripts \
	  $(OPENROAD_RUN) flow/scripts/place_checks.tcl > $(1)/logs/3_3_place_checks.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|  )' $(1)/logs/3_3_place_checks.log; test $$$$status -eq 0
	@for mode in func bist shift capture; do \
	  env $(3) RWB_IN=$(1)/3_2_detail_place.odb RWB_SCRIPTS=flow/scripts RWB_MODE=$$$$mode \
	    $(OPENROAD_RUN) flow/scripts/sdc_checks.tcl > $(1)/logs/3_3_sdc_checks_$$$$mode.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|  )' $(1)/logs/3_3_sdc_checks_$$$$mode.log; test $$$$status -eq 0 || exit 1; \
	done
	@touch $$@

$(foreach mode,func capture,$(call timing_report,$(1),$(2),$(3),$(mode)))
endef

define timing_report
$(1)/reports/timing_$(4).key: $(1)/3_2_detail_place.odb rwb-flow-force
	$$(call write_key,$(1)/3_2_detail_place.odb flow/scripts/report_timing.tcl flow/scripts/libraries.tcl flow/scripts/layer_rc.tcl flow/sdc/$(2).sdc,)

$(1)/reports/timing_$(4).rpt: $(1)/reports/timing_$(4).key
	@echo "== $(1) timing $(4)"
	@env $(3) RWB_IN=$(1)/3_2_detail_place.odb RWB_SCRIPTS=flow/scripts RWB_MODE=$(4) RWB_REPORT=$$@ \
	  $(OPENROAD_RUN) flow/scripts/report_timing.tcl > $(1)/logs/timing_$(4).log 2>&1 \
	  || { tail -20 $(1)/logs/timing_$(4).log; exit 1; }
	@grep -E '^(timing|worst|tns)' $(1)/logs/timing_$(4).log

endef

# ----------------------------------------------------------------------------
# rwb_slice

SLICE_ORFS = $(SLICE_DIR)/orfs
SLICE_ENV = RWB_VT="$(SLICE_VT)" RWB_MACROS="$(SLICE_MACROS)" RWB_SDC=flow/sdc/rwb_slice.sdc RWB_DONT_USE="$(FLOW_DONT_USE)" \
  RWB_MAX_LAYER=$(SLICE_MAX_LAYER)

synth-slice: $(SLICE_DIR)/1_synth.v

$(SLICE_DIR)/synth.key: rwb-flow-force
	$(call write_key,$(RWB_SLICE_RTL) flow/rwb_slice/config.mk,DONT_USE=$(FLOW_DONT_USE))

# ORFS decides on dates, so its work folder starts empty whenever the key changes.
$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.key
	@echo "== $(SLICE_DIR) synthesis"
	@rm -rf $(SLICE_ORFS)
	@mkdir -p $(SLICE_ORFS) $(SLICE_DIR)/logs
	@MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rwb_slice/config.mk) \
	  WORK_HOME=$(abspath $(SLICE_ORFS)) RWB_ROOT=$(abspath .) NUM_CORES=$(FLOW_THREADS) \
	  RWB_SLICE_RTL="$(abspath $(RWB_SLICE_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  $(abspath $(SLICE_ORFS))/results/asap7/rwb_slice/base/1_2_yosys.v > $(SLICE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/1_synth.log; exit 1; }
	@cp $(SLICE_ORFS)/reports/asap7/rwb_slice/base/synth_stat.txt $(SLICE_DIR)/1_synth_stat.txt
	@cp $(SLICE_ORFS)/results/asap7/rwb_slice/base/1_2_yosys.v $@

$(eval $(call openroad_stage,$(SLICE_DIR),2_1_floorplan,floorplan_slice.tcl,$(SLICE_DIR)/1_synth.v,,\
  $(SLICE_ENV) RWB_NETLIST=$(SLICE_DIR)/1_synth.v RWB_UTILIZATION=$(SLICE_UTILIZATION)))
$(eval $(call openroad_stage,$(SLICE_DIR),2_2_scan,scan_swap.tcl,$(SLICE_DIR)/2_1_floorplan.odb,,$(SLICE_ENV)))
$(eval $(call openroad_stage,$(SLICE_DIR),2_3_tapcell,tapcell.tcl,$(SLICE_DIR)/2_2_scan.odb,,$(SLICE_ENV)))
$(eval $(call openroad_stage,$(SLICE_DIR),2_4_pdn,pdn_slice.tcl,$(SLICE_DIR)/2_3_tapcell.odb,,$(SLICE_ENV)))
$(eval $(call openroad_stage,$(SLICE_DIR),3_1_global_place,global_place.tcl,$(SLICE_DIR)/2_4_pdn.odb,flow/sdc/rwb_slice.sdc,\
  $(SLICE_ENV) RWB_PLACE_DENSITY=$(SLICE_PLACE_DENSITY) RWB_REPAIR_SETUP=$(SLICE_REPAIR_SETUP)))
$(eval $(call openroad_stage,$(SLICE_DIR),3_1_spares,spare_cells.tcl,$(SLICE_DIR)/3_1_global_place.odb,,$(SLICE_ENV) $(SPARE_ENV)))
$(eval $(call openroad_stage,$(SLICE_DIR),3_2_detail_place,detail_place.tcl,$(SLICE_DIR)/3_1_spares.odb,,$(SLICE_ENV)))

$(eval $(call placement_reports,$(SLICE_DIR),rwb_slice,$(SLICE_ENV)))

place-slice: $(SLICE_DIR)/3_3_checks.ok $(SLICE_DIR)/reports/timing_func.rpt $(SLICE_DIR)/reports/timing_capture.rpt

# Views of the placed slice for the top: its abstract, and one Liberty file a corner,
# each written in a session of its own.
SLICE_VIEWS = $(SLICE_DIR)/views/rwb_slice.lef $(foreach corner,SS TT FF,$(SLICE_DIR)/views/rwb_slice_$(corner).lib)

slice-views: $(SLICE_VIEWS)

$(SLICE_DIR)/views/views.key: $(SLICE_DIR)/3_2_detail_place.odb rwb-flow-force
	$(call write_key,$(SLICE_DIR)/3_2_detail_place.odb flow/scripts/write_views.tcl flow/scripts/write_abstract.tcl \
	  flow/scripts/libraries.tcl flow/scripts/layer_rc.tcl flow/sdc/rwb_slice.sdc,)

$(SLICE_DIR)/views/rwb_slice.lef: $(SLICE_DIR)/views/views.key
	@echo "== $(SLICE_DIR) abstract"
	@env $(SLICE_ENV) RWB_IN=$(SLICE_DIR)/3_2_detail_place.odb RWB_OUT=$@ RWB_SCRIPTS=flow/scripts \
	  $(OPENROAD_RUN) flow/scripts/write_abstract.tcl > $(SLICE_DIR)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/views_lef.log; exit 1; }

$(SLICE_DIR)/views/rwb_slice_%.lib: $(SLICE_DIR)/views/views.key
	@echo "== $(SLICE_DIR) timing view $*"
	@env $(SLICE_ENV) RWB_IN=$(SLICE_DIR)/3_2_detail_place.odb RWB_OUT=$@ RWB_SCRIPTS=flow/scripts RWB_CORNER=$* \
	  $(OPENROAD_RUN) flow/scripts/write_views.tcl > $(SLICE_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/views_$*.log; exit 1; }


# ----------------------------------------------------------------------------
# rwb_top

TOP_ORFS = $(TOP_DIR)/orfs
TOP_ENV = RWB_VT="$(TOP_VT)" RWB_MACROS="$(TOP_MACROS)" RWB_SDC=flow/sdc/rwb_top.sdc RWB_DONT_USE="$(FLOW_DONT_USE)" \
  RWB_MAX_LAYER=$(TOP_MAX_LAYER) \
  RWB_SLICE_LEF=$(SLICE_DIR)/views/rwb_slice.lef RWB_SLICE_VIEWS=$(SLICE_DIR)/views

synth-top: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/synth.key: rwb-flow-force
	$(call write_key,$(RWB_TOP_RTL) flow/rwb_top/config.mk,DONT_USE=$(FLOW_DONT_USE))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.key
	@echo "== $(TOP_DIR) synthesis"
	@rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP_ORFS) $(TOP_DIR)/logs
	@MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/rwb_top/config.mk) \
	  WORK_HOME=$(abspath $(TOP_ORFS)) RWB_ROOT=$(abspath .) NUM_CORES=$(FLOW_THREADS) \
	  RWB_TOP_RTL="$(abspath $(RWB_TOP_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  $(abspath $(TOP_ORFS))/results/asap7/rwb_top/base/1_2_yosys.v > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	@cp $(TOP_ORFS)/reports/asap7/rwb_top/base/synth_stat.txt $(TOP_DIR)/1_synth_stat.txt
	@cp $(TOP_ORFS)/results/asap7/rwb_top/base/1_2_yosys.v $@

$(eval $(call openroad_stage,$(TOP_DIR),2_1_floorplan,floorplan_top.tcl,$(TOP_DIR)/1_synth.v,$(SLICE_DIR)/views/rwb_slice.lef,\
  $(TOP_ENV) RWB_NETLIST=$(TOP_DIR)/1_synth.v))
$(eval $(call openroad_stage,$(TOP_DIR),2_2_scan,scan_swap.tcl,$(TOP_DIR)/2_1_floorplan.odb,,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_3_tapcell,tapcell.tcl,$(TOP_DIR)/2_2_scan.odb,,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_4_pdn,pdn_top.tcl,$(TOP_DIR)/2_3_tapcell.odb,,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),3_1_global_place,global_place.tcl,$(TOP_DIR)/2_4_pdn.odb,\
  flow/sdc/rwb_top.sdc $(SLICE_DIR)/views/rwb_slice_SS.lib,$(TOP_ENV) RWB_PLACE_DENSITY=$(TOP_PLACE_DENSITY) RWB_REPAIR_SETUP=$(TOP_REPAIR_SETUP) \
  RWB_BUFFER_PORTS=1 RWB_PORT_BUFFER=$(TOP_PORT_BUFFER) RWB_REVISION="$(TOP_REVISION)"))
$(eval $(call openroad_stage,$(TOP_DIR),3_1_spares,spare_cells.tcl,$(TOP_DIR)/3_1_global_place.odb,,$(TOP_ENV) $(SPARE_ENV) $(TOP_SPARE_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),3_2_detail_place,detail_place.tcl,$(TOP_DIR)/3_1_spares.odb,,$(TOP_ENV)))

$(eval $(call placement_reports,$(TOP_DIR),rwb_top,$(TOP_ENV)))

place-top: $(TOP_DIR)/3_3_checks.ok $(TOP_DIR)/reports/timing_func.rpt $(TOP_DIR)/reports/timing_capture.rpt

# ----------------------------------------------------------------------------
# checks of both levels

# The top may be judged on its synthesized netlist where CI does not place it.
EARLY_SLICE_INPUT ?= $(SLICE_DIR)/3_2_detail_place.odb
EARLY_TOP_INPUT ?= $(TOP_DIR)/3_2_detail_place.odb

early: early-slice early-top

early-slice: $(EARLY_SLICE_INPUT)
	$(SIGNOFF_RUN) signoff/rwb_slice.toml --early $(EARLY_SLICE_INPUT) --out build/signoff/rwb_slice.early

early-top: $(EARLY_TOP_INPUT)
	$(SIGNOFF_RUN) signoff/rwb_top.toml --early $(EARLY_TOP_INPUT) --out build/signoff/rwb_top.early

# Holds each placed level to the floorplan and scan targets. It reads what the flow left and
# builds nothing, so a level that was never placed fails here.
check-floorplan:
	@status=0; \
	for level in $(FLOORPLAN_LEVELS); do \
	  case $$level in \
	    rwb_slice) dir=$(SLICE_DIR); settings='$(SLICE_ENV)';; \
	    rwb_top) dir=$(TOP_DIR); settings='$(TOP_ENV)';; \
	    *) echo "MISS input: no level $$level"; status=1; continue;; \
	  esac; \
	  mkdir -p $$dir/logs; \
	  eval env $$settings RWB_LEVEL=$$level RWB_IN=$$dir/3_2_detail_place.odb RWB_SCRIPTS=flow/scripts \
	    $(OPENROAD_RUN) flow/scripts/check_floorplan.tcl > $$dir/logs/check_floorplan.log 2>&1 || status=1; \
	  grep -E '^(OK|MISS|placed_cells|spare_cells|utilization|rwb_|Error)' $$dir/logs/check_floorplan.log || status=1; \
	done; \
	exit $$status

flow-clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)
