export DESIGN_NAME = pse
export DESIGN_NICKNAME = pse
export PLATFORM = asap7

PSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PSE_FLOW = $(PSE_ROOT)/flow/scripts

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PSE_ROOT)/rtl/*.sv))
export SDC_FILE = $(PSE_ROOT)/constraints/pse_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# the stock full-adder map and the pre-mapping ABC pass give slow carry chains at this clock
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export PSE_MACROS = fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PSE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PSE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# the fakeregfile has no layout, which stops the GDS merge otherwise
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner is for the hand-off views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# outline from the scan-inserted netlist (make outline): 13,369 um2 of cells and 24,202 um2 of
# macros over 0.46 give a core of 81,675 um2, in a die 1.3 times as tall as wide with a 1.08 um
# ring around the core
export PSE_DIE_WIDTH = 252.56
export PSE_DIE_HEIGHT = 328.32
export PSE_CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(PSE_DIE_WIDTH) $(PSE_DIE_HEIGHT)
export CORE_AREA = $(PSE_CORE_MARGIN) $(PSE_CORE_MARGIN) \
  $(shell echo "$(PSE_DIE_WIDTH) - $(PSE_CORE_MARGIN)" | bc) \
  $(shell echo "$(PSE_DIE_HEIGHT) - $(PSE_CORE_MARGIN)" | bc)

export POST_FLOORPLAN_TCL = $(PSE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PSE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(PSE_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PSE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PSE_FLOW)/reserve_m7.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PSE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PSE_FLOW)/place_report.tcl

# clock tree
# Port budgets count from the built tree, so repair waits for POST_CTS_TCL, which reads the
# constraints again (PSE_SDC, since SDC_FILE is gone by then).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PSE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(PSE_FLOW)/cts_post.tcl
export PSE_SDC = $(SDC_FILE)
# cfg_clk's register mean against core_clk's on placement estimates, per corner, in ps
export PSE_CFG_CHAIN_TARGET = slow -43 fast -27
export HOLD_SLACK_MARGIN = 10
# Repair keeps slews 20% under the library limit: run 7's extracted slew on one long scan link
# was 10% over the limit that the estimate had met.
export SLEW_MARGIN = 20
# Clock gates are cloned ahead of the tree and sit on its macro branch, one per group of about
# twenty registers, so that branch clusters them as closely as the register branch clusters flops.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# routing
export PRE_DETAIL_ROUTE_TCL = $(PSE_FLOW)/route_pre.tcl
export PSE_ROUTE_THREADS = 12
# the cfg_clk chain is trimmed on extracted parasitics once routed, and nets whose extracted
# slew comes within 10% of the library's 320 ps are split (a buffer takes the far half where the
# driver is a register or macro)
export POST_DETAIL_ROUTE_TCL = $(PSE_FLOW)/route_post.tcl
export PSE_SLEW_SPLIT_PS = 288
export PSE_SLEW_BUFFER = BUFx6f_ASAP7_75t_L

# final report
export PRE_FINAL_REPORT_TCL = $(PSE_FLOW)/final_report_pre.tcl

# reports
export SKIP_REPORT_METRICS = 1
