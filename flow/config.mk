# ORFS synthesis settings
export DESIGN_NAME = smu_top
export DESIGN_NICKNAME = smu
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis at the slow corner, LVT for flops and the tree, SLVT where logic needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock adder map and ABC pass are slow at 909 ps; the area script maps for delay.
export ADDER_MAP_FILE =
export ABC_AREA = 1

# FSM recoding renames state registers, and the crossing constraints and scan
# stitching find u_config registers by name, so state machines are kept as written.
export SYNTH_ARGS = -noabc -nofsm

# The flip-flops keep their RTL names through a hook at the read step
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_names.tcl

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The round constants are a 512-entry ROM, which maps to logic.
export SYNTH_MEMORY_MAX_BITS = 16384
