export RAKE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = rake_top
export PLATFORM = sky130hd

# SOURCES
# rake_part is hardened as on IHP, so slang reads its units and leaves it empty.
DESIGN_JSON = $(RAKE_ROOT)/designs/rake_top.json
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(RAKE_ROOT)/,$(subst rtl/ihp/,rtl/sky130/,$(DESIGN_FILES)))
export SDC_FILE = $(RAKE_ROOT)/flow/sky130/clocks.sdc
export SYNTH_BLACKBOXES = rake_part
export SYNTH_CANONICALIZE_TCL = $(RAKE_ROOT)/flow/rake_top/canonicalize.tcl

# MACROS
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# CORNER
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export NUM_CORES = 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10016
export SKIP_REPORT_METRICS = 1
