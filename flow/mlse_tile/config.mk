# MLSE tile layout settings

export DESIGN_NAME     = mlse_tile
export DESIGN_NICKNAME = mlse_tile
export PLATFORM        = asap7

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(TILE_DIR)/../..)
export FLOW_COMMON = $(PROJECT)/flow/common

# Speed grade
include $(PROJECT)/flow/grade.mk

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/tile/*.sv))
export SDC_FILE      = $(PROJECT)/constraints/mlse_tile.sdc
export SYNTH_RESETS  = rst_n

# Machine share
export NUM_CORES = 8

# Libraries
# LVT is named first, so flops, taps and clock buffers are LVT. The SLVT
# share is counted after placement against its limit of 25%.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin, so it is barred in synthesis and layout. The
# platform overwrites DONT_USE_CELLS, so the flow passes this list on the
# command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Floorplan
export CORE_UTILIZATION      = 54

# Both grades share one outline, so that the top's outline, which follows
# from the tile's, is the same in both. The die is 78.62 um square: the
# 1.25 GHz grade's netlist is about 1.5% larger than the product's, and at
# the product's own die for 54% (78.11 um, spares counted) the grade filled
# 55.4%. At 78.62 um the product fills about 53.9% and the grade 54.7%.
export TILE_DIE_UM = 78.62
export CORE_ASPECT_RATIO     = 1
export CORE_MARGIN           = 1.08
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
export PRE_FLOORPLAN_TCL     = $(TILE_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL    = $(TILE_DIR)/floorplan_scan.tcl
export IO_CONSTRAINTS        = $(TILE_DIR)/pins.tcl

# Power grid, then the spare groups
export PDN_TCL      = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_DIR)/pdn_check.tcl

# Spare cells
# Sixteen groups of 11 cells and two tie cells on a 4 x 4 grid, about 1% of the
# placed cells. At a pitch of 19 um no row point lies more than 14 um from
# a group.
export SPARE_COLUMNS         = 4
export SPARE_ROWS            = 4
export SPARE_MAX_DISTANCE_UM = 20
export SPARE_CLOCK_PORT      = clk

# Scan
# Chains are ordered over bands of eight rows (2.16 um), and each scan
# enable buffer drives at most 24 pins.
export SCAN_ENABLE_PORT   = scan_en
export SCAN_IN_PORT       = scan_in
export SCAN_OUT_PORT      = scan_out
export SCAN_CLOCK_PORT    = clk
export SCAN_CHAINS        = 2
export SCAN_BAND_UM       = 2.16
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# End each chain on a register of the reset distribution, so that scan_out
# is known once reset has been held. Left to the stitch's order, the
# 1.25 GHz grade's chain 0 ended on a flop that reset does not clear, and
# scan_out[0] stayed unknown after reset in the four-state run of its routed
# tile. A flop with a synchronous clear is not enough, because the clear
# need not be the reset.
export SCAN_LAST = u_reset.*

# Pins
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/place_stitch.tcl
export SKIP_REPORT_METRICS    = 1

# Clock tree
# The tree is built from LVT buffers of x4 to x12. Its leaves aim at a slew
# of 45 ps at SS, under the constraints' 60 ps clock-path limit at every
# corner, and skew is bounded so that the tree does not trade it for setup.
export PRE_CTS_TCL      = $(FLOW_COMMON)/cts_setup.tcl
export CLOCK_WIRE_LAYER = M5
export CTS_ARGS         = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                          -max_slew 45 -max_skew 35 -sink_clustering_size 24 \
                          -sink_clustering_max_diameter 40

# The 1.25 GHz grade's tree starts at a BUFx16f, aims its leaves at 40 ps
# and puts a buffer every 20 um on long tree wires. With the product's
# settings its root BUFx12 left 62 to 63 ps of slew at SS on the first-level
# buffers' inputs, and with the BUFx16f alone one leaf buffer's input had
# 60.1 ps, against the constraints' 60 ps. With the spare flops on the tree,
# the root drove nine first-level buffers over 55 um of wire and the far ones
# saw 68 to 70 ps. The grade's netlist is about 1.5% larger and fills the
# same die more densely.
ifeq ($(GRADE),1250)
  CTS_ARGS := $(subst -max_slew 45,-max_slew 40,$(CTS_ARGS)) -root_buf BUFx16f_ASAP7_75t_L \
              -distance_between_buffers 20
endif

# Repair after the clock tree
# The stock repair of the CTS step is skipped, because port delays must be
# read again from the built tree first. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl
export FLOW_SDC     = $(SDC_FILE)

# Hold margin in ps, for the gap between the flow's estimate and sign-off's
# extracted hold at FF
export HOLD_SLACK_MARGIN = 20

# ECO
# Settings of the post-route repair, in ps where they are margins. The flow
# passes them to the ECO alone, so that a change reruns only that step. The
# constraints' own uncertainty and 5% OCV come on top of every margin.

# Sign-off judges setup at zero, and the flow's extraction reads it 7 ps low
ECO_SETUP_MARGIN = 0
# Flat timing reads hold inside the tile 4 to 6 ps worse than the tile alone
ECO_HOLD_MARGIN = 6
# Sign-off judges slew and load at their limits, on the same extracted wires
ECO_SLEW_MARGIN = 0
ECO_CAP_MARGIN = 0
# Slowest buffer that DONT_USE leaves, for ends that hold repair leaves failing
ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Threshold recovery keeps this much setup slack at every end, in ps, and
# swaps in rounds that each want this much more on the cell's own pins.
# The SLVT and LVT gates that hold most of the leakage stand on the longest
# paths: at 28 ps, 617 gates went to RVT for 8.5% of the leakage at SS and
# 4.4 ps of setup, and at 24 ps only five more.
VT_RECOVER_MARGIN = 28
VT_RECOVER_GUARDS = 60 30 15
