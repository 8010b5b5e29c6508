export DESIGN_NAME = porpoise_fec
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/porpoise_fec.sdc
# the RTL's default unless given on the command line
ifdef MATCH_UNITS
export VERILOG_TOP_PARAMS = MATCH_UNITS $(MATCH_UNITS)
endif

# row buffer macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the first threshold voltage gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# corners; the row buffer has a typical view only, which serves both and is derated in the constraints
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(dir $(DESIGN_CONFIG))synth.mk
include $(dir $(DESIGN_CONFIG))floorplan.mk
include $(dir $(DESIGN_CONFIG))place.mk
include $(dir $(DESIGN_CONFIG))cts.mk
