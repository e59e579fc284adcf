# Onida-RWB hand-off of both levels to the chip: GDS, LEF, Liberty, netlists, SPEF, SDC and scan definitions

HANDOFF_BUILD ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_RUN = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# Routed levels. The chain list of scan stitching stands beside each database.
HANDOFF_SLICE_DB ?= $(BACKEND_SLICE)/final.odb
HANDOFF_SLICE_GDS ?= $(BACKEND_SLICE)/final.gds
HANDOFF_SLICE_SPEF ?= $(BACKEND_SLICE)/final.spef
HANDOFF_SLICE_CHAINS ?= $(dir $(HANDOFF_SLICE_DB))scan_chains.txt
HANDOFF_TOP_DB ?= $(BACKEND_TOP)/final.odb
HANDOFF_TOP_GDS ?= $(BACKEND_TOP)/final.gds
HANDOFF_TOP_SPEF ?= $(BACKEND_TOP)/final.spef
HANDOFF_TOP_CHAINS ?= $(dir $(HANDOFF_TOP_DB))scan_chains.txt

# The slice's LEF and Liberty files are copied from the top's sign-off configuration, so that
# the chip gets exactly the views that sign-off holds to the slice's layout: LEF, then SS, TT, FF.
HANDOFF_TOP_CONFIG ?= signoff/rwb_top.toml
HANDOFF_SLICE_VIEWS := $(shell python3 -c 'import sys, tomllib; \
  macro = next(m for m in tomllib.load(open(sys.argv[1], "rb"))["macro"] if m["name"] == "rwb_slice"); \
  print(macro["lef"], *(macro["lib"][corner] for corner in ("slow", "typical", "fast")))' \
  $(HANDOFF_TOP_CONFIG) 2> /dev/null)

# Committed scan definitions, which the hand-off ships and the scan shift simulation reads. They
# are traced again after every routing (make scandef-update), and scandef-check fails while one
# differs from its routed database.
SCANDEF_SLICE ?= doc/scan/rwb_slice.scandef
SCANDEF_TOP ?= doc/scan/rwb_top.scandef
SCANDEF_BUILD ?= build/scandef
SCANDEF_SLICE_DB ?= $(HANDOFF_SLICE_DB)
SCANDEF_TOP_DB ?= $(HANDOFF_TOP_DB)

# The commit of a database is taken as the last one before the database was written. Give
# SCANDEF_SLICE_COMMIT or SCANDEF_TOP_COMMIT when it was built from another.
SCANDEF_SLICE_COMMIT ?=
SCANDEF_TOP_COMMIT ?=

HANDOFF_MODES = func bist shift capture
HANDOFF_CORNERS = SS TT FF
HANDOFF_SLICE = $(HANDOFF_BUILD)/rwb_slice
HANDOFF_TOP = $(HANDOFF_BUILD)/rwb_top

HANDOFF_SLICE_ENV = $(SLICE_ENV) RWB_SCRIPTS=flow/scripts
HANDOFF_TOP_ENV = RWB_VT="$(TOP_VT)" RWB_MACROS="$(TOP_MACROS)" RWB_SDC=flow/sdc/rwb_top.sdc \
  RWB_MAX_LAYER=$(TOP_MAX_LAYER) RWB_SLICE_VIEWS=$(HANDOFF_SLICE) RWB_SCRIPTS=flow/scripts

SCANDEF_TOP_ENV = RWB_VT="$(TOP_VT)" RWB_MACROS="$(TOP_MACROS)" RWB_SDC=flow/sdc/rwb_top.sdc \
  RWB_MAX_LAYER=$(TOP_MAX_LAYER) RWB_SLICE_VIEWS=$(BACKEND_SLICE)/views RWB_SCRIPTS=flow/scripts \
  RWB_BLOCK_SCANDEFS=$(SCANDEF_SLICE)

# Files of each level, in the order of doc/handoff.rst
HANDOFF_SLICE_FILES = $(HANDOFF_SLICE)/rwb_slice.gds $(HANDOFF_SLICE)/rwb_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/rwb_slice_$(corner).lib) \
  $(HANDOFF_SLICE)/rwb_slice.v $(HANDOFF_SLICE)/rwb_slice_power.v $(HANDOFF_SLICE)/rwb_slice.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/rwb_slice_$(mode).sdc) $(HANDOFF_SLICE)/rwb_slice.scandef
HANDOFF_TOP_FILES = $(HANDOFF_TOP)/rwb_top.gds $(HANDOFF_TOP)/rwb_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/rwb_top_$(corner).lib) \
  $(HANDOFF_TOP)/rwb_top.v $(HANDOFF_TOP)/rwb_top_power.v $(HANDOFF_TOP)/rwb_top.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/rwb_top_$(mode).sdc) $(HANDOFF_TOP)/rwb_top.scandef

.PHONY: handoff handoff-slice handoff-top

# The hand-off builds nothing of the back end, so that it never hands over a layout other than
# the one that was routed and signed off. Its inputs are no prerequisites: a key of their content
# stands in for them, and a missing input fails here. $(1) level, $(2) inputs
define handoff_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "FAIL handoff $(1): no $$file, which the back end writes"; exit 1; }; \
	done
	$(call write_key,$(2),)
endef

# One OpenROAD session: $(1) log name, $(2) script, $(3) settings
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_BUILD)/logs
	@echo "== handoff $(1)"
	@env $(3) $(HANDOFF_RUN) flow/scripts/$(2) > $(HANDOFF_BUILD)/logs/$(1).log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_BUILD)/logs/$(1).log; exit 1; }
endef

# Netlists and constraints of one level: $(1) level, $(2) folder, $(3) database, $(4) SPEF,
# $(5) settings, $(6) further inputs of the constraints
define handoff_level
$(2)/$(1).v $(2)/$(1)_power.v &: $(2)/inputs.key flow/scripts/write_netlists.tcl
	$$(call handoff_session,$(1)_netlists,write_netlists.tcl,RWB_IN=$(3) RWB_NETLIST=$(2)/$(1).v RWB_POWER_NETLIST=$(2)/$(1)_power.v)

$(2)/$(1)_%.sdc: $(2)/inputs.key flow/sdc/$(1).sdc flow/scripts/mode_sdc.tcl flow/scripts/libraries.tcl $(6)
	$$(call handoff_session,$(1)_$$*_sdc,mode_sdc.tcl,$(5) RWB_IN=$(3) RWB_SPEF=$(4) RWB_MODE=$$* RWB_OUT=$$@)
endef

# Scan definition traced in a database: $(1) level, $(2) database, $(3) settings, $(4) commit or
# empty, $(5) output
define scandef_trace
	@test -s $(2) || { echo "FAIL scan definition $(1): no $(2), which the back end writes"; exit 1; }
	@mkdir -p $(SCANDEF_BUILD) $(dir $(5))
	@commit=$(or $(4),$$(git log -1 --format=%h --before=@$$(stat -c %Y $(2)))); \
	test -n "$$commit" || { echo "FAIL scan definition $(1): no commit found for $(2)"; exit 1; }; \
	echo "== scan definition $(1) from $(2), commit $$commit"; \
	env $(3) RWB_IN=$(2) RWB_COMMIT=$$commit RWB_OUT=$(5) $(HANDOFF_RUN) flow/scripts/write_scandef.tcl \
	  > $(SCANDEF_BUILD)/$(1).log 2>&1 || { tail -20 $(SCANDEF_BUILD)/$(1).log; exit 1; }
	@tail -1 $(SCANDEF_BUILD)/$(1).log
endef

# A committed definition must hold the same records as one traced now, and its first line must
# name the same database. $(1) level, $(2) committed, $(3) traced, $(4) database, $(5) target that
# writes it again
define scandef_compare
	@test -s $(2) -a -s $(3) || { echo "FAIL scan definition $(1): $(2) or $(3) is missing"; exit 1; }
	@records=$$(diff <(grep -v '^#' $(2)) <(grep -v '^#' $(3)) | grep '^[<>]'); \
	chains() { awk '$$1 == "chain" {printf "%s%s", (n++ ? "/" : ""), $$5} END {if (!n) printf "none"}' $$1; }; \
	source=$$(sed -n '1s/^# .* from \([^ ,]*\).*/\1/p' $(2)); \
	if [ -n "$$records" ]; then \
	  echo "FAIL scan definition $(1): $(2) differs from $(4) in $$(grep -c . <<< "$$records") records," \
	    "chains $$(chains $(2)) against $$(chains $(3)), first '$$(head -1 <<< "$$records")' (make $(5))"; exit 1; \
	elif [ "$$source" != "$(4)" ]; then \
	  echo "FAIL scan definition $(1): $(2) was written from $${source:-no named database}, not from $(4) (make $(5))"; exit 1; \
	fi; \
	echo "PASS scan definition $(1): $(2) as traced in $(4), chains $$(chains $(2)), $$(grep -c '^lockup ' $(2)) lockup latches"
endef

.PHONY: scandef-update scandef-update-slice scandef-update-top scandef-check scandef-check-slice scandef-check-top

scandef-update-slice:
	$(call scandef_trace,rwb_slice,$(SCANDEF_SLICE_DB),$(HANDOFF_SLICE_ENV),$(SCANDEF_SLICE_COMMIT),$(SCANDEF_SLICE))

scandef-update-top:
	$(call scandef_trace,rwb_top,$(SCANDEF_TOP_DB),$(SCANDEF_TOP_ENV),$(SCANDEF_TOP_COMMIT),$(SCANDEF_TOP))

# The top's block records take the slice's chains from the slice's committed definition.
scandef-update: scandef-update-slice
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scandef-update-top

scandef-check-slice:
	$(call scandef_trace,rwb_slice,$(SCANDEF_SLICE_DB),$(HANDOFF_SLICE_ENV),$(SCANDEF_SLICE_COMMIT),$(SCANDEF_BUILD)/rwb_slice.scandef)
	$(call scandef_compare,rwb_slice,$(SCANDEF_SLICE),$(SCANDEF_BUILD)/rwb_slice.scandef,$(SCANDEF_SLICE_DB),scandef-update-slice)

scandef-check-top:
	$(call scandef_trace,rwb_top,$(SCANDEF_TOP_DB),$(SCANDEF_TOP_ENV),$(SCANDEF_TOP_COMMIT),$(SCANDEF_BUILD)/rwb_top.scandef)
	$(call scandef_compare,rwb_top,$(SCANDEF_TOP),$(SCANDEF_BUILD)/rwb_top.scandef,$(SCANDEF_TOP_DB),scandef-update-top)

scandef-check:
	@status=0; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scandef-check-$$level || status=1; \
	done; \
	exit $$status

# slice
$(HANDOFF_SLICE)/inputs.key: rwb-flow-force
	$(call handoff_inputs,rwb_slice,$(HANDOFF_SLICE_DB) $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_SPEF))

$(HANDOFF_SLICE)/views.key: rwb-flow-force
	@test $(words $(HANDOFF_SLICE_VIEWS)) -eq 4 \
	  || { echo "FAIL handoff rwb_slice: no LEF and three Liberty files of rwb_slice in $(HANDOFF_TOP_CONFIG)"; exit 1; }
	$(call handoff_inputs,rwb_slice,$(HANDOFF_SLICE_VIEWS))

$(HANDOFF_SLICE)/rwb_slice.gds: $(HANDOFF_SLICE)/inputs.key
	cp $(HANDOFF_SLICE_GDS) $@

$(HANDOFF_SLICE)/rwb_slice.spef: $(HANDOFF_SLICE)/inputs.key
	cp $(HANDOFF_SLICE_SPEF) $@

$(HANDOFF_SLICE)/rwb_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/rwb_slice_$(corner).lib) &: $(HANDOFF_SLICE)/views.key
	cp $(word 1,$(HANDOFF_SLICE_VIEWS)) $(HANDOFF_SLICE)/rwb_slice.lef
	cp $(word 2,$(HANDOFF_SLICE_VIEWS)) $(HANDOFF_SLICE)/rwb_slice_SS.lib
	cp $(word 3,$(HANDOFF_SLICE_VIEWS)) $(HANDOFF_SLICE)/rwb_slice_TT.lib
	cp $(word 4,$(HANDOFF_SLICE_VIEWS)) $(HANDOFF_SLICE)/rwb_slice_FF.lib

$(eval $(call handoff_level,rwb_slice,$(HANDOFF_SLICE),$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_SPEF),$(HANDOFF_SLICE_ENV),))

# The committed scan definition is handed over once it equals the one traced in the database.
$(HANDOFF_SLICE)/rwb_slice.scandef: $(HANDOFF_SLICE)/inputs.key $(SCANDEF_SLICE) flow/scripts/write_scandef.tcl flow/scripts/libraries.tcl
	$(call handoff_session,rwb_slice_scandef,write_scandef.tcl,$(HANDOFF_SLICE_ENV) RWB_IN=$(HANDOFF_SLICE_DB) \
	  RWB_OUT=$(HANDOFF_SLICE)/traced.scandef)
	$(call scandef_compare,rwb_slice,$(SCANDEF_SLICE),$(HANDOFF_SLICE)/traced.scandef,$(HANDOFF_SLICE_DB),scandef-update-slice)
	cp $(SCANDEF_SLICE) $@

# top
$(HANDOFF_TOP)/inputs.key: rwb-flow-force
	$(call handoff_inputs,rwb_top,$(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SPEF))

$(HANDOFF_TOP)/rwb_top.gds: $(HANDOFF_TOP)/inputs.key
	cp $(HANDOFF_TOP_GDS) $@

$(HANDOFF_TOP)/rwb_top.spef: $(HANDOFF_TOP)/inputs.key
	cp $(HANDOFF_TOP_SPEF) $@

$(HANDOFF_TOP)/rwb_top.lef: $(HANDOFF_TOP)/inputs.key flow/scripts/top_abstract.tcl
	$(call handoff_session,rwb_top_lef,top_abstract.tcl,RWB_IN=$(HANDOFF_TOP_DB) RWB_OUT=$@)

# The top is timed through the slices' handed-over views, and its scan definition takes the
# slice's chains from the slice's own.
$(HANDOFF_TOP)/rwb_top_%.lib: $(HANDOFF_TOP)/inputs.key $(HANDOFF_SLICE)/rwb_slice_%.lib \
  flow/sdc/rwb_top.sdc flow/scripts/mode_views.tcl flow/scripts/libraries.tcl
	$(call handoff_session,rwb_top_$*_lib,mode_views.tcl,$(HANDOFF_TOP_ENV) RWB_IN=$(HANDOFF_TOP_DB) \
	  RWB_SPEF=$(HANDOFF_TOP_SPEF) RWB_CORNER=$* RWB_OUT=$@)

$(eval $(call handoff_level,rwb_top,$(HANDOFF_TOP),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SPEF),$(HANDOFF_TOP_ENV),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/rwb_slice_$(corner).lib)))

$(HANDOFF_TOP)/rwb_top.scandef: $(HANDOFF_TOP)/inputs.key $(HANDOFF_SLICE)/rwb_slice.scandef $(HANDOFF_SLICE)/rwb_slice_TT.lib \
  $(SCANDEF_TOP) flow/scripts/write_scandef.tcl flow/scripts/libraries.tcl
	$(call handoff_session,rwb_top_scandef,write_scandef.tcl,$(HANDOFF_TOP_ENV) RWB_IN=$(HANDOFF_TOP_DB) \
	  RWB_BLOCK_SCANDEFS=$(HANDOFF_SLICE)/rwb_slice.scandef RWB_OUT=$(HANDOFF_TOP)/traced.scandef)
	$(call scandef_compare,rwb_top,$(SCANDEF_TOP),$(HANDOFF_TOP)/traced.scandef,$(HANDOFF_TOP_DB),scandef-update-top)
	cp $(SCANDEF_TOP) $@

# Checks of a level: every file there and not empty, each copy equal to its source, and the scan
# definition held to the chain list of scan stitching. The same cells must stand in the same order
# on the same branches, with a lockup latch at every change of branch and no other, and each
# chain's length must count its cells. $(1) level, $(2) scan definition, $(3) chain list, $(4) copies
# as SOURCE:COPY
define handoff_checks
	@status=0; \
	for file in $^; do \
	  test -s $$file || { echo "FAIL handoff $(1): $$file is missing or empty"; status=1; }; \
	done; \
	for pair in $(4); do \
	  cmp -s $${pair%%:*} $${pair#*:} || { echo "FAIL handoff $(1): $${pair#*:} is not a copy of $${pair%%:*}"; status=1; }; \
	done; \
	cells=$$(diff <(sed -n 's/\\//g; /^[0-9]/p' $(3)) <(awk '$$1 == "cell" {print $$2, $$3, $$4, $$5}' $(2)) | grep '^[<>]'); \
	test -s $(3) -a -z "$$cells" || { echo "FAIL scan definition $(1): $$(grep -c . <<< "$$cells") cell lines differ from $(3), first '$$(head -1 <<< "$$cells")'"; status=1; }; \
	lockups=$$(diff <(sed 's/\\//g' $(3) | awk '/^[0-9]/ {if (seen && $$1 == chain && $$4 != branch) print $$1, $$2, branch, $$4; seen = 1; chain = $$1; branch = $$4}') \
	  <(awk '$$1 == "lockup" {print $$2, $$3, $$5, $$6}' $(2)) | grep '^[<>]'); \
	test -z "$$lockups" || { echo "FAIL scan definition $(1): $$(grep -c . <<< "$$lockups") lockup latches differ from the branch changes of $(3), first '$$(head -1 <<< "$$lockups")'"; status=1; }; \
	lengths=$$(awk '$$1 == "chain" {expected[$$2] = $$5; order[++chains] = $$2} \
	  $$1 == "cell" {count[$$2]++} $$1 == "block" {count[$$2] += $$7} \
	  END {for (i = 1; i <= chains; i++) {chain = order[i]; if (count[chain] != expected[chain] || expected[chain] == 0) bad = 1; \
	  printf "%s%d of %d", (i > 1 ? ", " : ""), count[chain], expected[chain]}; exit bad + (chains == 0)}' $(2)) \
	  || { echo "FAIL scan definition $(1): cells counted against each chain's length: $$lengths"; status=1; }; \
	test $$status -ne 0 || echo "PASS handoff $(1): $(words $^) files; scan definition as in $(3), chains of" \
	  "$$(awk '$$1 == "chain" {printf "%s%s", (n++ ? "/" : ""), $$5}' $(2)), $$(grep -c '^lockup ' $(2)) lockup latches"; \
	exit $$status
endef

HANDOFF_SLICE_COPIES = $(HANDOFF_SLICE_GDS):$(HANDOFF_SLICE)/rwb_slice.gds $(HANDOFF_SLICE_SPEF):$(HANDOFF_SLICE)/rwb_slice.spef \
  $(join $(addsuffix :,$(HANDOFF_SLICE_VIEWS)),$(addprefix $(HANDOFF_SLICE)/,rwb_slice.lef rwb_slice_SS.lib rwb_slice_TT.lib rwb_slice_FF.lib)) \
  $(SCANDEF_SLICE):$(HANDOFF_SLICE)/rwb_slice.scandef
HANDOFF_TOP_COPIES = $(HANDOFF_TOP_GDS):$(HANDOFF_TOP)/rwb_top.gds $(HANDOFF_TOP_SPEF):$(HANDOFF_TOP)/rwb_top.spef \
  $(SCANDEF_TOP):$(HANDOFF_TOP)/rwb_top.scandef

handoff-slice: $(HANDOFF_SLICE_FILES)
	$(call handoff_checks,rwb_slice,$(HANDOFF_SLICE)/rwb_slice.scandef,$(HANDOFF_SLICE_CHAINS),$(HANDOFF_SLICE_COPIES))

handoff-top: $(HANDOFF_TOP_FILES)
	$(call handoff_checks,rwb_top,$(HANDOFF_TOP)/rwb_top.scandef,$(HANDOFF_TOP_CHAINS),$(HANDOFF_TOP_COPIES))

# The manifest records the commit and a hash of every file.
handoff: handoff-slice handoff-top
	@{ echo "# commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain -- flow signoff rtl)" || echo ', with changes to flow, signoff or rtl')"; \
	  cd $(HANDOFF_BUILD) && sha256sum $(patsubst $(HANDOFF_BUILD)/%,%,$(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)); } > $(HANDOFF_BUILD)/MANIFEST
	@echo "hand-off in $(HANDOFF_BUILD), listed in $(HANDOFF_BUILD)/MANIFEST"
