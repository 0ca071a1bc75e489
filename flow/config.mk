# ORFS configuration for synthesis of timewarp. flow/flow.mk passes
# PLATFORM_DIR (the tightened platform copy), VERILOG_FILES, SDC_FILE and
# DONT_USE_CELLS on the command line.

export DESIGN_NAME = timewarp
export DESIGN_NICKNAME = timewarp
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Timing at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map adders and multipliers for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT SLVT

# Bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
