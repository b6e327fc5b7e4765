export RAKE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = rake_top
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(RAKE_ROOT)/build/flow/platform/ihp-sg13g2

# SOURCES
# rake_part is a hardened block. slang still needs its units to read it, and then leaves it empty.
DESIGN_JSON = $(RAKE_ROOT)/designs/rake_top.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES = $(addprefix $(RAKE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
else
  export VERILOG_FILES = $(RAKE_ROOT)/rtl/common/rake_pkg.sv \
                         $(RAKE_ROOT)/rtl/common/rake_sync.sv \
                         $(wildcard $(RAKE_ROOT)/rtl/ihp/*.sv) \
                         $(wildcard $(RAKE_ROOT)/rtl/part/*.sv) \
                         $(wildcard $(RAKE_ROOT)/rtl/top/*.sv)
endif
export SDC_FILE = $(RAKE_ROOT)/flow/sdc/rake_top.sdc
export SYNTH_BLACKBOXES = rake_part
export SYNTH_CANONICALIZE_TCL = $(RAKE_ROOT)/flow/rake_top/canonicalize.tcl

# MACROS
# The SRAMs lie inside rake_part, but slang reads their cells before it leaves the block empty.
# The partition's abstract and GDS serve the GDS merge.
export ADDITIONAL_LEFS = $(RAKE_ROOT)/build/flow/rake_part/views/rake_part.lef
export ADDITIONAL_GDS = $(RAKE_ROOT)/build/flow/rake_part/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)

# CORNERS
# ABC maps against the slow corner, where setup binds.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export NUM_CORES = 4

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10016
export SKIP_REPORT_METRICS = 1
