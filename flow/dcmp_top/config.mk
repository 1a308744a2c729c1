# Synthesis of the top in OpenROAD-flow-scripts; the lane is a hardened block
export DESIGN_NAME = dcmp_top
export DESIGN_NICKNAME = dcmp_top
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/flow/platform/asap7

export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/dcmp_top/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# The lane is synthesized and laid out on its own, and the top reads its views.
export SYNTH_BLACKBOXES = dcmp_lane

# The bank's Liberty is named only so that the slang front end takes every Liberty cell,
# the clock gate among them, as a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# units that placement finds by module
export SYNTH_KEEP_MODULES = dcmp_dispatch dcmp_resolve dcmp_merge dcmp_ring

# synthesis for the slow corner with fast adders and all three Vt
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Registers keep the RTL's names and encodings, so that the rtl check pairs them (see
# flow/synth/synth.tcl). Synthesis then runs its own steps, without fsm and without synth's
# abc, in place of SYNTH_ARGS = -noabc.
export SYNTH_KEEP_REGISTERS = 1
# ABC_AREA = 1 selects the flow's script that maps for delay
export ABC_AREA = 1
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
