export DESIGN_NAME = sifaka_dir
export DESIGN_NICKNAME = sifaka_dir
export PLATFORM = asap7

export VERILOG_FILES = $(SYNTH_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/sifaka_dir.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis, with the hardened slice left as a black box
export ASAP7_USE_VT = $(FLOW_VT)
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_BLACKBOXES = dir_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
