# Synthesis of the lane partition in OpenROAD-flow-scripts
export DESIGN_NAME = dcmp_lane
export DESIGN_NICKNAME = dcmp_lane
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/flow/platform/asap7

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/dcmp_lane/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis for the slow corner with fast adders and all three Vt
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
