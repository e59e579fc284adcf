# Onida-RWB: simulation, flow and sign-off entry points
SHELL := bash
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF := signoff run -j $(THREADS)

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/gate.mk
include flow/handoff.mk

.PHONY: help ci signoff test-models test-flow-checks bench bench-slice mutants mutants-slice bench-p2 picture clock-picture

help:
	@echo "make ci            landing checks (the test command of the README)"
	@echo "make test-models   directed test of the SRAM simulation models"
	@echo "make test-flow-checks  the flow's own checks on small good and bad inputs"
	@echo "make bench         sign-off's design and bench checks of rwb_top"
	@echo "make bench-p2      the bench with the compressor at 2 pixels a cycle"
	@echo "make place-slice   slice through detailed placement; place-top for the top"
	@echo "make early         sign-off's early checks on each placed level"
	@echo "make signoff       both levels to GDS, sign-off of each and the own checks (hours)"

ci:
	scripts/run_checks.sh

signoff:
	scripts/run_signoff.sh

# routed levels, spare cells in red; the top with the slice drawn as a hardened block
picture:
	$(PYTHON_EXE) scripts/layout_png.py build/backend/rwb_slice/final.def runs/rwb_slice_routed.png 800
	$(PYTHON_EXE) scripts/layout_png.py build/backend/rwb_top/final.def runs/rwb_top_routed.png 1200 \
	  build/backend/rwb_slice/views/rwb_slice.lef

# clock nets of the routed top, with the slice drawn as a hardened block
clock-picture:
	$(PYTHON_EXE) scripts/clock_png.py build/backend/rwb_top/final.def runs/rwb_top_clock.png 1200 \
	  build/backend/rwb_slice/views/rwb_slice.lef

# SRAM models, in Icarus with four-state values
MODEL_TB_FILES := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv \
  rtl/common/rwb_sram_64x256.sv rtl/common/rwb_bist_march.sv tb/rwb_sram_model_tb.sv

test-models:
	@mkdir -p build/models
	iverilog -g2012 -o build/models/tb.vvp $(MODEL_TB_FILES)
	vvp -n build/models/tb.vvp +ram_stuck=rwb_sram_model_tb.u_faulty.u_macro > build/models/run.log 2>&1 || true
	@grep -E "^BENCH (PASS|FAIL)" build/models/run.log
	@test "$$(grep -E '^BENCH (PASS|FAIL)' build/models/run.log)" = "BENCH PASS"

# The flow's own checks (router markers, estimate against routes) on small good and bad inputs
test-flow-checks:
	tests/flow/run.sh

bench:
	$(SIGNOFF) signoff/rwb_top.toml --only lock,design,bench --out build/signoff/rwb_top.bench

bench-slice:
	$(SIGNOFF) signoff/rwb_slice.toml --only lock,design,bench --out build/signoff/rwb_slice.bench

mutants:
	$(SIGNOFF) signoff/rwb_top.toml --only mutants --out build/signoff/rwb_top.mutants

mutants-slice:
	$(SIGNOFF) signoff/rwb_slice.toml --only mutants --out build/signoff/rwb_slice.mutants

# The bench with the compressor at P = 2, the low end of the sizing range. This
# configuration is not signed off, so it runs outside sign-off on a copy of the
# package.
P2_DIR := build/bench-p2
P2_RUNS := workload w1080 w720 rotations

bench-p2:
	@mkdir -p $(P2_DIR)
	sed 's/PIXELS_PER_CYCLE = [0-9]*;/PIXELS_PER_CYCLE = 2;/' rtl/rwb_pkg.sv > $(P2_DIR)/rwb_pkg.sv
	grep -q "PIXELS_PER_CYCLE = 2;" $(P2_DIR)/rwb_pkg.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O1 --top-module rwb_tb -j $(THREADS) \
	  --Mdir $(P2_DIR)/obj -o rwb_tb $(P2_DIR)/rwb_pkg.sv \
	  $$(jq -r '.files[]' design.json | grep -v rwb_pkg.sv) $$(jq -r '.bench.files[]' design.json) \
	  tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv \
	  tests/scan/kit_cells.v > $(P2_DIR)/build.log 2>&1 || { tail -20 $(P2_DIR)/build.log; exit 1; }
	@failed=0; for run in $(P2_RUNS); do \
	  $(P2_DIR)/obj/rwb_tb +test=$$run +period_ns=1 > $(P2_DIR)/$$run.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $(P2_DIR)/$$run.log | tail -1); \
	  echo "$$run: $${result:-no verdict} $$(grep -h "^FIGURE pixels_per_kcycle" $(P2_DIR)/$$run.log)"; \
	  test "$$result" = "BENCH PASS" || failed=1; \
	done; test $$failed -eq 0
