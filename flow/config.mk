export DESIGN_NAME = trk
export DESIGN_NICKNAME = trk
export PLATFORM = ihp-sg13g2

TRK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TRK_ROOT

# SOURCES
TRK_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TRK_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(TRK_ROOT)/,$(TRK_FILES))
export SDC_FILE = $(TRK_ROOT)/constraints/trk_func.sdc
export TRK_SDC = $(SDC_FILE)
LANES ?= 2
export VERILOG_TOP_PARAMS = LANES $(LANES)

# MACROS
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SRAM_2P).lef $(SRAM_HOME)/lef/$(SRAM_1P).lef
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(SRAM_2P).gds $(SRAM_HOME)/gds/$(SRAM_1P).gds
export ADDITIONAL_LIBS = $(SRAM_HOME)/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(SRAM_HOME)/lib/$(SRAM_1P)_slow_1p08V_125C.lib

# CORNERS
# Synthesis maps against the slow corner, where the 6.982 ns period has to close.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_HOME)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                        $(SRAM_HOME)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# REPORTS
# The stock metrics take minutes a stage at this size. timing.tcl reports
# what the placed block is judged by.
export SKIP_REPORT_METRICS ?= 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
# abc -fast inside Yosys's own synth script stalls on the Kogge-Stone adders
# of the platform's extra map, so only the final ABC mapping runs.
# -nofsm keeps every state register as written: Yosys's recoding of 32 state
# machines left the sign-off rtl check 1,180 registers it could not pair
# with the RTL (run 011's netlist); with -nofsm 141 remained, all behind the
# registers listed under [[retimed]] in signoff/trk.toml.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6982
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Die 1.5:1 with the long side west. The core is inset by 42 sites and 5 rows,
# so that rows start on the die's row grid and tracks fall on cell pins.
# Its area is sized from run 006 (two lanes): 0.884 mm2 of placed cells and
# 0.575 mm2 of macros fill 47% of it, which leaves 15% for the tree, hold
# buffers and repair to reach 54% on the routed block.
export DIE_AREA = 0 0 1471.68 2207.52
export CORE_AREA = 20.16 18.90 1451.52 2188.62
export MAKE_TRACKS = $(TRK_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(TRK_ROOT)/flow/fastroute.tcl
# Wire parasitics for placement and global-route estimates, refitted to the
# extraction of run 013 (see the file).
export LAYER_PARASITICS_FILE = $(TRK_ROOT)/flow/rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export IO_CONSTRAINTS = $(TRK_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(TRK_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TRK_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(TRK_ROOT)/flow/rows.tcl
export PDN_TCL = $(TRK_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.65
# Timing-driven placement begins by removing every buffer, the scan chains'
# port buffers among them, so it stays off.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement spreads the cells where the global router
# would detour. Without it, run 033's placement routed globally with 839
# nets over 300 um longer than their pin box (a 688 um net over 5.4 mm),
# and repair at global route stopped at -2.7 ns.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TRK_ROOT)/flow/ties.tcl
export PRE_RESIZE_TCL = $(TRK_ROOT)/flow/pre_resize.tcl
export POST_RESIZE_TCL = $(TRK_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TRK_ROOT)/flow/placed.tcl

# REPAIR
# Run 013's sign-off missed hold by up to 0.123 ns at the fast corner on the
# dump RAMs' write data, which the flow had repaired to +0.03 ns; the
# margin is raised, and the routed ECO repairs on extracted parasitics.
export HOLD_SLACK_MARGIN = 0.08
# Slew and capacitance are repaired with 20% in hand: with the refitted
# per-layer values applied to run 013's routed lengths, nets over 50 fF
# extract at 1.05 times the fit at the median and 1.22 times at the 90th
# percentile (scripts/rc_fit).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# SCAN
# Flops become scan flops after the floorplan, before the grid exists. The
# chains are stitched by location once the cells have a first placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRK_ROOT)/flow/scan_stitch.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 applies to clock nets too, at the leaves and
# in the gates' tree. CTS_ARGS replaces the stock flags, so the settings
# above it are repeated there. Buffers every 300 um, leaf clusters of 100 um
# and clusters of 8 clock gates gave 2.52 ns of slow-corner insertion delay
# after placement, where 100 um, 50 um and the default gate clusters gave
# 3.47 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -macro_clustering_size 8
export PRE_CTS_TCL = $(TRK_ROOT)/flow/pre_cts.tcl
# Port delays count from the tree's mean arrival, so timing is repaired in
# the hook once the SDC has been read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRK_ROOT)/flow/tree_repair.tcl

# GLOBAL ROUTE
# Layer adjustments for routing only. Placement keeps the floorplan's 0.3.
export PRE_GLOBAL_ROUTE_TCL = $(TRK_ROOT)/flow/global_route.tcl
# Design and timing repair run again on global-route parasitics. Placement
# estimates take a net's Steiner length, but a net between two capture bands
# of the macro column detours around the macros: on run 011's routed block a
# 374 um net carried 0.177 pF, and extracted setup missed by 2.77 ns with
# slews up to 5.2 ns, where the placed estimate missed by 0.24 ns.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(TRK_ROOT)/flow/post_global_route.tcl

# DETAILED ROUTE AND FILL
# Decap cells break M1.b in the kit's deck, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
