# MLSE top layout settings

export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Speed grade
include $(PROJECT_ROOT)/flow/grade.mk

# Machine share
export NUM_CORES = 6

# Tile abstract, from the tile's build of the same grade
export TILE_VIEWS ?= $(PROJECT_ROOT)/$(GRADE_BUILD)/mlse_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/mlse_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/mlse_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/mlse_tile_fast.lib
export TILE_GDS ?= $(TILE_VIEWS)/mlse_tile.gds

# SRAMs of the kit
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
RAM_LEF = $(ASAP7_DIR)/lef/fakeram_256x128.lef
SMALL_RAM_LEF = $(ASAP7_DIR)/lef/fakeram7_128x64.lef
RAM_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(RAM_LEF) $(SMALL_RAM_LEF) $(TILE_LEF)
export ADDITIONAL_GDS = $(wildcard $(TILE_GDS))

# Sources and constraints. The tile and the SRAMs enter synthesis by their
# Liberty views only.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlse_top.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/mlse_top_shift.sdc
export SYNTH_RESETS = rst_n reg_rst_n

# Libraries. LVT comes first, so taps, ties and hold buffers are LVT. The
# top's paths are short enough to leave SLVT out.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LIBS = $(RAM_LIBS) $(TILE_LIB_SLOW)

# DFFHQx4 has no scan twin. The platform resets DONT_USE_CELLS, so the flow
# passes this list on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Timing corners, each with the macros' views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_LIB_FAST)

# Floorplan. The outline follows from the tile and SRAM sizes.
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(TILE_LEF) $(RAM_LEF) $(SMALL_RAM_LEF))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl

# Power grid, then the spare groups
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/place_spares.tcl

# Spare cells
# Groups of 11 cells and two tie cells on a 6 x 9 grid of about 40 um over
# the core. A grid point over a tile moves to the nearest row within half a
# pitch, into a channel or the spine, or is left out.
export SPARE_COLUMNS = 6
export SPARE_ROWS = 9
export SPARE_MAX_DISTANCE_UM = 40
export SPARE_CLOCK_PORT = clk

# Scan. Flops are swapped once the outline stands, and the top's own chains
# are stitched by location after the first global placement. The scan_en
# tree is built in the same hook, so that the timing-driven placement that
# follows does not buffer the net itself, and built again from the final
# places after global placement. Scan bits 0 to 15 belong to the tiles'
# chains, which the RTL wires through.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 5
export SCAN_CHAIN_INDICES = 16 17 18 19 20
export SCAN_CHAIN_CLOCKS = clk clk clk clk reg_clk
export SCAN_NOT_LAST = *sync.meta*

# End each chain on a register of the reset distribution, so that scan_out
# is known once reset has been held (a flop loaded from an SRAM or a held
# request register stays unknown until first written). A flop with a
# synchronous clear is not enough: the 1.25 GHz grade's chain 16 ended on
# u_output.tag_out[6], whose clear is not the reset, and scan_out[16] stayed
# unknown after reset.
export SCAN_LAST = u_reset.*
export SCAN_BAND_UM = 2.16
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_scan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_scan_enable.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree. The SRAMs' own clock gates are taken off before the tree is
# built and hung on the register tree after it, because the tree builder
# would put the SRAMs on one macro tree with the tiles. The tile clock pins
# stay as sinks, each reached earlier by the insertion delay that its timing
# view states.
# Leaves of BUFx4 left up to 88 ps of clock slew at the typical corner on
# the routed wires, against a limit of 60 ps, so the tree starts at BUFx8.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_setup.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -max_slew 40 -max_skew 35 -sink_clustering_size 24 \
                  -sink_clustering_max_diameter 40 -repair_clock_nets
# Each SRAM clock gate drives the 25 fF clock pin where a BUFx12 did
export SRAM_CLOCK_GATE = ICGx5_ASAP7_75t_L

# Repair after the clock tree. The stock repair of the step is skipped,
# because port delays must be read again from the built tree first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)

# Hold margin in ps before routing: the ECO's margin on the extracted wires
# below, and the 4.3 ps of hold that routing took from the estimate after
# the tree. At 20 ps the scan chains took 6,187 hold buffers where sign-off
# judged hold at 15.1 ps; at 5 ps the ECO had to add 2,230 buffers.
export HOLD_SLACK_MARGIN = 12

# Repair hold only at ends under the margin, with nothing more in hand at
# ends that meet it. With padding, the ECO's repair of 5 ends under its
# margin added 1,968 buffers.
export HOLD_REPAIR_MISSED_ONLY = 1

# Repair on the global routes in a hook of the top's own, with the step's
# stock repair skipped
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl

# Parasitics for every step, with resistance on the M8 and M9 mesh
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Bump feed points for sign-off, written by the flow's bumps target
BUMPS_SCRIPT = $(TOP_FLOW_DIR)/bumps.tcl
BUMPS_FILE = $(TOP_FLOW_DIR)/bumps.toml

# Flat timing with the tiles' routed build, four sessions at a time
FLAT_TILE = $(PROJECT_ROOT)/$(GRADE_BUILD)/mlse_tile
FLAT_JOBS = 4

# ECO
# Settings of the post-route repair, in ps where they are margins. The flow
# passes them to the ECO alone, so that a change reruns only that step. The
# constraints' own uncertainty and 5% OCV come on top of every margin.

# Sign-off judges setup at zero, and the flow's extraction reads it 6 ps low
ECO_SETUP_MARGIN = 0
# Flat timing reads the sample input's hold 7 ps below the top alone,
# because the tiles' registers move the mean clock arrival that the port
# budgets count from, and the flow's extraction reads hold 0.6 ps high
ECO_HOLD_MARGIN = 9
# Paths from the input ports get 10 ps more, because sign-off read the
# sample input's hold 4.7 ps below the flow's extraction and flat timing a
# further 9.9 ps below the top alone, where the ports' reference register
# moves with the tiles' registers
ECO_INPUT_HOLD_EXTRA = 10
# At 800 ps the ECO read every sample input end at 19 ps or more, but the
# final extraction read in_data[33] at 5.6 ps, sign-off at 2.4 ps and flat
# timing at -2.1 ps, 21 ps below the ECO against 14.6 ps in the product, so
# the grade's input ends get 20 ps more
ifeq ($(GRADE),1250)
  ECO_INPUT_HOLD_EXTRA = 20
endif
# Sign-off judges slew and load at their limits, on the same extracted wires
ECO_SLEW_MARGIN = 0
ECO_CAP_MARGIN = 0
# Slowest buffer that DONT_USE leaves, for ends that hold repair leaves failing
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Threshold recovery keeps this much setup slack at every end, in ps, and
# swaps in rounds that each want this much more on the cell's own pins
VT_RECOVER_MARGIN = 20
VT_RECOVER_GUARDS = 60 30 15
