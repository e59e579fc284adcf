# rwb_slice synthesis in ORFS, ahead of our own physical stages

export DESIGN_NAME = rwb_slice
export DESIGN_NICKNAME = rwb_slice
export PLATFORM = asap7

export VERILOG_FILES = $(RWB_SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RWB_ROOT)/flow/sdc/rwb_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# worst corner, LVT first so flops and tie cells are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Without the stock full-adder map and the generic ABC pass, adders are mapped for speed.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
