# =====================================================================
#  config.mk          flow settings for bdm_chip, by stage
# =====================================================================

export DESIGN_NAME     = bdm_chip
export DESIGN_NICKNAME = bdm_chip
export PLATFORM        = ihp-sg13g2

BDM_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export BDM_ROOT
export BDM_FLOW  = $(BDM_ROOT)/flow/bdm_chip
SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS            = RM_IHPSG13_2P_512x32_c2_bm_bist \
                   RM_IHPSG13_1P_256x32_c2_bm_bist \
                   RM_IHPSG13_1P_256x64_c2_bm_bist \
                   RM_IHPSG13_1P_512x32_c2_bm_bist

# ---------------------------------------------------------------------
#  Sources, constraints and macros
# ---------------------------------------------------------------------

RTL_FILES       := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(BDM_ROOT)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(BDM_ROOT)/,$(RTL_FILES))
export SDC_FILE      ?= $(BDM_ROOT)/constraints/bdm_flow.sdc

# The hooks after placement read the constraints again, when SDC_FILE
# is no longer set.
export BDM_SDC_FILE   = $(SDC_FILE)

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis reads ADDITIONAL_LIBS only to black-box the macros.
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.05

# Wire parasitics correlated to sign-off's extraction (see the file)
export LAYER_PARASITICS_FILE = $(BDM_FLOW)/layer_rc.tcl

# Sign-off judges capacitance against 300 fF where the Liberty allows
# more (the flow constraints set that limit), and slew after extraction.
# Repair works to 80% of each limit from placement on, so that the
# routed database meets them before the ECO.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# ---------------------------------------------------------------------
#  Synthesis
# ---------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# The flow constraints source the functional file, where the period is.
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Input pads would otherwise serve ABC as buffers. The platform adds
# sg13g2_slgcp_1, which stops only new clock gates: the RTL's own
# instances stay.
export DONT_USE_CELLS         = sg13g2_IOPad*

# ---------------------------------------------------------------------
#  Floorplan
# ---------------------------------------------------------------------

# The outline is fixed from RTL freeze on: the square core that the
# frozen design's cells and SRAMs fill to 53% at the start, centred in
# a 2,860 um die (the locked outline goal). The floorplan hook checks
# that the die still holds the pad ring and the core.
export CORE_UTILIZATION  = 53
export BDM_CORE_WIDTH    = 1980.96
export BDM_CORE_HEIGHT   = 1980.72
export BDM_DIE_SIDE      = 2860
export CORE_ASPECT_RATIO = 1
export FOOTPRINT_TCL     = $(BDM_FLOW)/floorplan.tcl
export MAKE_TRACKS       = $(BDM_FLOW)/tracks.tcl
export FASTROUTE_TCL     = $(BDM_FLOW)/routing.tcl
export MACRO_PLACE_HALO  = 40 40
export PDN_TCL           = $(BDM_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(BDM_FLOW)/pdn_stacks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------
#  Placement
# ---------------------------------------------------------------------

# The search engine fills the lane band to about 66% in the global
# placer's count (its cells and their pins), so the target density
# stands above that.
export DONT_BUFFER_PORTS     = 1
export PLACE_DENSITY         = 0.70
export PRE_GLOBAL_PLACE_TCL  = $(BDM_FLOW)/band_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(BDM_FLOW)/place.tcl

# ---------------------------------------------------------------------
#  Clock tree, routing and finishing: their own file, so that a change
#  there reruns the flow from the clock tree only
# ---------------------------------------------------------------------

include $(BDM_FLOW)/backend.mk
