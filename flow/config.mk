export DESIGN_NAME     = rcs
export DESIGN_NICKNAME = rcs
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export RCS_FLOW_DIR = $(PROJECT_DIR)/flow

# SOURCES
# design.json is the one list of RTL files, shared with sign-off.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, \
  $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/implementation.sdc

export SYNTH_HDL_FRONTEND = slang

# MACROS
export MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
export MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram_256x128.lib \
                         $(MACRO_LIB_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# PIN ACCESS
# ICGx8DC's clock pin carries its own V1 cuts to an M2 strip, and in runs
# route-4 and route-5 the router reached it three times on an M1 stub beside
# a cut, which breaks the deck's V1 corner spacing (V1.S.2) that the router
# does not check. A run-time copy of the RVT cells' LEF, outside the
# repository, gives that pin's M1 shapes as obstructions, so the router
# reaches the pin on its M2 strip. The other flavors' LEFs are listed here,
# since the override ends the platform's own list.
RCS_LEF_DIR = $(if $(WORK_HOME),$(WORK_HOME),$(PROJECT_DIR)/build/flow)/lef
RCS_RVT_LEF = $(RCS_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
RCS_LEF_STATUS := $(shell mkdir -p $(RCS_LEF_DIR) && python3 $(RCS_FLOW_DIR)/pin_access_lef.py \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(RCS_RVT_LEF) ICGx8DC_ASAP7_75t_R CLK \
  >/dev/null && echo ok)
ifneq ($(RCS_LEF_STATUS),ok)
  $(error flow/pin_access_lef.py could not write $(RCS_RVT_LEF))
endif
override export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram_256x128.lef \
                                  $(MACRO_LEF_DIR)/fakeregfile_128x64.lef \
                                  $(RCS_RVT_LEF) \
                                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# CORNERS
# The platform maps at its fast corner unless told otherwise.
# SLVT is allowed up to a third of the cells; the first flavor named gives
# the flops and clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so override it.
# DFFHQx4 has no scan twin and the scan swap needs every flop to be a DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# SYNTHESIS
# Adders go to ABC's delay mapping rather than the stock full-adder cells.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
# 1066.7 ps less 32 ps of uncertainty and the 5% derate
export ABC_CLOCK_PERIOD_IN_PS = 983
# Modules above 3,000 gate equivalents are mapped one at a time, then
# flattened by the project's script (flow/synth.tcl).
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 3000
export SYNTH_SCRIPT            = $(RCS_FLOW_DIR)/synth.tcl

# FLOORPLAN
# The outline is the one fixed at the RTL freeze (flow/floorplan.tcl). The
# flow still wants a utilization or an area before its hook runs.
export CORE_UTILIZATION     = 54
export PRE_FLOORPLAN_TCL    = $(RCS_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(RCS_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(RCS_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(RCS_FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(RCS_FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54
export PDN_TCL              = $(RCS_FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
# Chains are stitched once global placement has placed the flops, which
# halves their wire against stitching on the rough placement of the first pass.
export POST_GLOBAL_PLACE_TCL = $(RCS_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(RCS_FLOW_DIR)/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(RCS_FLOW_DIR)/place_report.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# flow/cts.tcl builds the core_clk trunk, splits the clock gates, groups the
# free-running flops and the egress and capture columns under leaves of their
# own, and leaves the rest to the tree builder. flow/cts_post.tcl hangs the
# macros and tx_clk on the tree, reads the SDC again and repairs.
export PRE_CTS_TCL            = $(RCS_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(RCS_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Port budgets follow the tree, so repair runs in POST_CTS_TCL after the SDC
# is read again. SDC_FILE is unset in the stage's own session.
export SKIP_CTS_REPAIR_TIMING = 1
export RCS_FLOW_SDC           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15
# Detailed routing took 34 ps from the worst setup slack of global route and
# left 85 pins over the slew limit at SS in run route-2, so repair aims that
# far inside both.
export SETUP_SLACK_MARGIN     = 40
export SLEW_MARGIN            = 30

# GLOBAL ROUTE
# The main route ended without overflow in run route-1 at the layer
# adjustments of flow/grt.tcl; -allow_congestion keeps the stage going to its
# report if a later placement leaves a few gcells over.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Placement parasitics read the worst setup path 200 ps better than global
# route did in run route-1 (lane results into the commit stage, nets of 20 to
# 40 fF across the window), so the stage repairs with its own parasitics.
# flow/grt.tcl takes the egress paths out of timing for that repair and
# flow/grt_post.tcl puts them back.
export PRE_GLOBAL_ROUTE_TCL  = $(RCS_FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCS_FLOW_DIR)/grt_post.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(RCS_FLOW_DIR)/final_report.tcl
