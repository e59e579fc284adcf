# Onida-RWB gate-level simulations of the final netlists: BIST, reset, scan shift and capture

GATE_BUILD ?= build/gate
GATE_TOP_NETLIST ?= build/backend/rwb_top/final.v
GATE_SLICE_NETLIST ?= build/backend/rwb_slice/final.v
GATE_TOP_CHAINS ?= $(dir $(GATE_TOP_NETLIST))scan_chains.txt
GATE_SLICE_CHAINS ?= $(dir $(GATE_SLICE_NETLIST))scan_chains.txt

# The scan shift reads its chains from the committed scan definitions, so that it fails on one
# that no longer matches the netlists (make scandef-update after a routing that moves a chain).
GATE_TOP_SCANDEF ?= $(SCANDEF_TOP)
GATE_SLICE_SCANDEF ?= $(SCANDEF_SLICE)
GATE_SHIFT_LEVEL ?= rwb_top

# Verilator's build threads, and the BIST's two simulations side by side
GATE_THREADS ?= 3

# Further options of one check, for instance GATE_RESET_ARGS=--no-reset=apb_presetn
GATE_BIST_ARGS ?=
GATE_RESET_ARGS ?=
GATE_SHIFT_ARGS ?=
GATE_CAPTURE_ARGS ?=
GATE_ATSPEED_ARGS ?=

GATE_RUN = env GATE_THREADS=$(GATE_THREADS) PYTHONDONTWRITEBYTECODE=1 python3
GATE_NETLISTS = --top $(GATE_TOP_NETLIST) --slice $(GATE_SLICE_NETLIST) \
  --top-chains $(GATE_TOP_CHAINS) --slice-chains $(GATE_SLICE_CHAINS)

.PHONY: gate-all gate-bist gate-reset gate-scan-shift gate-capture gate-atspeed gate-netlist

gate-bist:
	@$(GATE_RUN) scripts/gate/gate_bist.py $(GATE_NETLISTS) --work $(GATE_BUILD)/bist $(GATE_BIST_ARGS)

gate-reset:
	@$(GATE_RUN) scripts/gate/gate_reset.py $(GATE_NETLISTS) --work $(GATE_BUILD)/reset $(GATE_RESET_ARGS)

gate-scan-shift:
	@$(GATE_RUN) scripts/gate/scan_shift.py $(GATE_SHIFT_LEVEL) --top $(GATE_TOP_NETLIST) --slice $(GATE_SLICE_NETLIST) \
	  --top-scandef $(GATE_TOP_SCANDEF) --slice-scandef $(GATE_SLICE_SCANDEF) --work $(GATE_BUILD)/scan_shift $(GATE_SHIFT_ARGS)

gate-capture:
	@$(GATE_RUN) scripts/gate/scan_capture.py rwb_top $(GATE_NETLISTS) --work $(GATE_BUILD)/capture $(GATE_CAPTURE_ARGS)

# Launch and capture at 1 GHz, scan_en stepped at the port, for instance GATE_ATSPEED_ARGS=--latency=1
gate-atspeed:
	@$(GATE_RUN) scripts/gate/scan_atspeed.py rwb_top $(GATE_NETLISTS) --work $(GATE_BUILD)/atspeed $(GATE_ATSPEED_ARGS)

# One after another, so that a failure leaves the others running
GATE_CHECKS = gate-bist gate-reset gate-scan-shift gate-capture gate-atspeed

gate-all:
	@failed=""; \
	for check in $(GATE_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL gate-all:$$failed"; exit 1; fi; \
	echo "PASS gate-all: $(words $(GATE_CHECKS)) checks"

# Netlist and chain list of a stitched database that stands in for a final one, for example
# make gate-netlist GATE_ODB=build/scratch/stitch_top/4_1_scan.odb GATE_NETLIST=build/gate/stitch_top/rwb_top.v
gate-netlist:
	@test -n "$(GATE_ODB)" -a -n "$(GATE_NETLIST)" || { echo "gate-netlist needs GATE_ODB and GATE_NETLIST"; exit 1; }
	@mkdir -p $(dir $(GATE_NETLIST))
	env RWB_IN=$(GATE_ODB) RWB_OUT=$(GATE_NETLIST) openroad -no_splash -no_init -exit scripts/gate/write_netlist.tcl
	cp $(dir $(GATE_ODB))scan_chains.txt $(dir $(GATE_NETLIST))scan_chains.txt
