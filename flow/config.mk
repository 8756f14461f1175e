# DESIGN
export DESIGN_NAME = vpu
export DESIGN_NICKNAME = vpu
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# Both SRAM macros stay black boxes, timed by their typical views.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(REGFILE_LIB) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The slow corner, with LVT first so that flops and clock cells are LVT. The stock adder
# map (FAx1, HAxp5) gives slow carry chains, so adders go through the Kogge-Stone map.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 0
