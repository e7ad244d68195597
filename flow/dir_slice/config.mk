export DESIGN_NAME = dir_slice
export DESIGN_NICKNAME = dir_slice
export PLATFORM = asap7

export VERILOG_FILES = $(SYNTH_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/dir_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis
export ASAP7_USE_VT = $(FLOW_VT)
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
