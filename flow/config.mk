project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = svc
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(project_root)/build/svc/orfs

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(project_root)/,$(shell jq -r '.files[]' $(project_root)/design.json))
export SDC_FILE = $(project_root)/build/svc/constraints/svc_flow.sdc
# the period of the configuration that the flow closes (FLOW_GRADE in the Makefile)
export ABC_CLOCK_PERIOD_IN_PS = $(if $(filter svc_165,$(FLOW_GRADE)),6060,6734)

# sram macro
sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(sram_views)/lef/$(sram).lef
export ADDITIONAL_LIBS = $(sram_views)/lib/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(sram_views)/gds/$(sram).gds

# corners
# synthesis maps against the slow corner, which decides setup
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(sram_views)/lib/$(sram)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# delay cells are left to hold repair, so abc must not take them for buffers
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
