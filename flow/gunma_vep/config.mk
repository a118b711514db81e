# =============================================================================
# config.mk
# ORFS settings of the cluster top by stage
# =============================================================================

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(TOP_FLOW)/../..)

include $(TOP_FLOW)/../common/asap7.mk

export DESIGN_NAME     = gunma_vep
export DESIGN_NICKNAME = gunma_vep

# =============================================================================
# Hardened tile and row-staging SRAM
# =============================================================================

# The tile's views come from its hand-off; another folder can be given on
# make's command line. A session with one corner loaded names that corner's
# tile view in TILE_VIEW_CORNER.
TILE_VIEWS       ?= $(PROJECT)/build/handoff/vep_tile
TILE_VIEW_CORNER ?= slow
SRAM_LEF    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/vep_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/vep_tile_$(TILE_VIEW_CORNER).lib
# The merge reads the tile's GDS with its via cells renamed (tile_gds.py)
export ADDITIONAL_GDS  = $(WORK_HOME)/tile_gds/vep_tile.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/vep_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/vep_tile_fast.lib

# The SRAM has no layout
export GDS_ALLOW_EMPTY = fake.*

# =============================================================================
# Synthesis
# =============================================================================

# The tile is taken from its Liberty as a black box. Its RTL stays in the
# design's file list for simulation only.
TOP_RTL ?= $(addprefix $(PROJECT)/rtl/, \
             gunma_vep.sv \
             vep_stream_in.sv \
             vep_config.sv \
             vep_sequencer.sv \
             vep_distribute.sv \
             vep_collect.sv \
             vep_stream_out.sv \
             vep_sram_128x64.sv \
             vep_clock_gate.sv)

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(PROJECT)/flow/sdc/gunma_vep_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)

# =============================================================================
# Floorplan
# =============================================================================

# The outline holds 16 tiles of 100.656 x 99.36 um in a 4 x 4 array with
# 6.912 and 6.48 um channels, a 22.464 um west band (output SRAMs and
# collection), a 45.36 um south band (input SRAMs, distribution and control),
# a 4.32 um east strip for the tie cells of the array's east edge and a
# 45.36 um north strip, which keeps the keep-out 5.36 um clear of the top tile
# row.
export DIE_AREA  = 0 0 451.008 507.6
export CORE_AREA = 0.864 1.08 450.144 506.52

export TILE_ORIGIN    = 22.464 45.36
export TILE_CHANNEL_X = 6.912
export TILE_CHANNEL_Y = 6.48
export KEEPOUT_AREA   = 411.008 467.6 451.008 507.6

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW)/io.tcl

# The stream ports reach their logic over the SRAMs of their edge, so the
# south pins are on M5 and the west pins on M6.
export IO_PLACER_V = M5
export IO_PLACER_H = M6

# =============================================================================
# Macros, taps and power grid
# =============================================================================

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TOP_INPUT_SRAMS     = *input_fifo*
export TOP_OUTPUT_SRAMS    = *output_fifo*
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL     = $(TOP_FLOW)/pdn.tcl
# Two rows of cuts in the SRAM grid's M5-to-M8 stacks: with eight, their M6
# pads closed that layer's tracks under every M8 strap over an SRAM, and the
# gcell row on the input SRAMs' top edge overflowed (runs P12, P13, P16).
export SRAM_STACK_ROWS ?= 2

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY  = 0.60

# The nets into several south-row tiles get their buffer trees before repair
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl

# Chains are stitched after the placement that ignores the ports, before
# timing-driven placement buffers the scan ports.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         =

# =============================================================================
# Clock tree and routing
# =============================================================================

# The tree builder clocks the registers, the clock gates and the SRAMs. The
# tiles get their own tree after it, which reaches their clock pins earlier
# than the top's registers by the tile's insertion delay.
export PRE_CTS_TCL  = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Crossings (row, column) of the tile tree's root and quadrant buffers
export TILE_CLOCK_ROOT      ?= 1 1
export TILE_CLOCK_QUADRANTS ?= 1 1  1 2  2 1  2 2

# The top's registers lead the tile registers by 40 ps. In run P6 the paths
# into the tiles missed setup by up to 128 ps at global route and the paths
# out of them hold by 26 ps, and the lead moves both toward zero. With the
# spread of either tree it stays inside the 100 ps of skew through the
# hierarchy.
export CLOCK_ALIGN_OFFSET = 40

# Hold is repaired to 10 ps past zero, as in the tile.
export HOLD_SLACK_MARGIN = 10

# Leaves of the register tree are delayed to within this many ps of the
# latest leaf, which keeps the port registers inside the 50 ps that sign-off
# allows around the mean. A window of 35 ps left them 54 ps from the mean on
# run P3's tree, because cells overshoot and leaves spread inside.
export REGISTER_BALANCE_WINDOW = 10

# Signals on M1 to M7; M8 and M9 carry the power mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Detailed routing stops after this many passes, whatever is left. Run P12's
# passes after the fifth took 15 to 25 minutes each over one window, where
# the stock bound of 64 would have run past a session; sign-off's drc
# reports what a bounded run leaves.
export DETAILED_ROUTE_END_ITERATION ?= 24

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl

# The kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1

# =============================================================================
# ECO
# =============================================================================

# The register tree may move up to 60 ps against the tile pins on the routed
# parasitics, which with the spread of either tree stays inside the 100 ps of
# skew through the hierarchy. The flavor swaps then use the tile's targets.
export ECO_ALIGN_LIMIT  = 60
# ECO sessions time both corners at once; their port budgets are moved to
# the reference registers that sign-off, one corner a session, uses.
export PORT_BUDGETS_TCL = $(PROJECT)/flow/common/port_budgets.tcl
export ECO_SETUP_TARGET = 10
export ECO_HOLD_FLOOR   = 15
export ECO_HOLD_TARGET  = 8
export ECO_SETUP_FLOOR  = 40

# Placed repairs on the routed top. A clock leaf is split where a sink's
# slew at SS passes 55 ps, because TT reads about the same on these
# wire-bound leaves (run P7: 97.9 ps at SS and 93.0 ps at TT) and sign-off
# allows 60 ps there.
export ECO_CLOCK_SLEW   = 55
# Clock sinks farther than this from their leaf driver, in um along the
# leaf's long side, get a copy of the driver (eco_place_route.tcl)
export ECO_CLOCK_REACH  = 20
# Clock leaves whose latest port register (ECO_TRIM_REGISTERS) lies more
# than ECO_TRIM_LATE ps after the mean arrival at SS lose a balance buffer,
# unless their earliest would then lie more than ECO_TRIM_EARLY ps before
# it (eco_place_route.tcl); sign-off holds port registers within 50 ps of
# the mean, and the leaf splits add 10 to 30 ps to a leaf
export ECO_TRIM_LATE      = 25
export ECO_TRIM_EARLY     = 40
export ECO_TRIM_REGISTERS = ^stream_(in|out)/
# A BUFx2 balance buffer that a leaf split gives more loads becomes this
export ECO_BALANCE_BUFFER = BUFx4f_ASAP7_75t_L
# repair_design in the placed ECO aims 20% under the slew limit on the nets
# it changes, which it times on placement estimates. On run P8 the routed
# configuration nets read up to twice their estimate.
export ECO_SLEW_MARGIN  = 20
# Clock leaves are cut in the first round only; the second (top.mk) sets 0.
export ECO_CLOCK_EDITS ?= 1
export ECO_TILE_BUFFER  = BUFx4f_ASAP7_75t_L
export ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# Sites kept free on each side of the ECO's new cells while they are legalized
export ECO_NEW_CELL_PADDING ?= 1
# Passes of the ECO's detailed routing. A clean ECO route ends in a few; on
# run P12 each pass after the fifth took 15 to 25 minutes over one window,
# so the bound keeps a chain inside a session, and sign-off's drc then
# reports what is left.
export ECO_ROUTE_END_ITERATION ?= 16
