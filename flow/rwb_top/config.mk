# rwb_top synthesis in ORFS, with rwb_slice left as a black box for its hardened view

export DESIGN_NAME = rwb_top
export DESIGN_NICKNAME = rwb_top
export PLATFORM = asap7

export VERILOG_FILES = $(RWB_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rwb_slice
export SDC_FILE = $(RWB_ROOT)/flow/sdc/rwb_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# worst corner, LVT first so flops and tie cells are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Without the stock full-adder map and the generic ABC pass, adders are mapped for speed.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# The slice's bank macro is listed only so that the front end can resolve the black box's body.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
