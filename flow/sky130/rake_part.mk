export RAKE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = rake_part
export PLATFORM = sky130hd

# SOURCES
# The IHP wrappers give way to the sky130 ones, everything else is the RTL of the IHP build.
DESIGN_JSON = $(RAKE_ROOT)/designs/rake_part.json
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(RAKE_ROOT)/,$(subst rtl/ihp/,rtl/sky130/,$(DESIGN_FILES)))
export SDC_FILE = $(RAKE_ROOT)/flow/sky130/clocks.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# CORNER
# ABC maps against the slow corner, as on IHP. The platform names the typical one, so the
# setting must override it. The macro has a typical view only.
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export NUM_CORES = 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10016
export SKIP_REPORT_METRICS = 1
