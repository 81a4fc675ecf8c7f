# Settings of the top, read when DESIGN_NAME is spc_top. Every stage script
# takes them from the environment.
ifeq ($(DESIGN_NAME),spc_top)

export PLATFORM     = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export TAPS        ?= 16

# inputs
# the chains are macros from the placed chain's abstract and timing view
export SYNTH_NETLIST = $(BUILD)/spc_top/synth/synth.v
export SDC_FILE     ?= flow/constraints/spc_top.sdc
export EXTRA_LEFS    = $(BUILD)/spc_chain/place/spc_chain.lef
export EXTRA_LIBS    = $(BUILD)/spc_chain/place/spc_chain.lib

# floorplan
#
# The outline is fixed at the sizes that the specification derives (Sizes and
# margins), and the floorplan stage fails if the chain's view or the stack
# below no longer fits it. Across, from west to east:
#
#   margin 1.296 + 4 chains of 90.72 + 3 channels of 8.208 + margin 1.296
#
# which puts the chains at a pitch of 98.928 um, a multiple of 0.432 um, so
# that every chain sits on the row sites and the M5 tracks. Up, from south to
# north, each step rounded up to the 0.27 um rows:
#
#   margin 1.08
#   band of 4 rows (1.08) for the 36 receive port buffers, and one cut row
#   chain 54.0
#   gap of 16 rows (4.32) for the buffers on the SRAM wires
#   weight SRAMs, 28
#   gap 4.32
#   delay-line SRAM in the west, 42, with ref_gen, reg_port and the output
#   stages beside it
#   margin 2.16 + 1.08
export CHAIN_WIDTH     = 90.72
export CHAIN_HEIGHT    = 54.0
export DIE_WIDTH       = 390.096
export DIE_HEIGHT      = 138.51
export DIE_AREA_MAX    = 54050
export CORE_MARGIN_X   = 1.296
export CORE_MARGIN_Y   = 1.08
export CHAIN_CHANNEL   = 8.0
export CHAIN_CHANNEL_MAX = 10.0
export BAND_ROWS       = 4
export SRAM_GAP        = 4.32
export NORTH_MARGIN    = 2.16
export SRAM_CHANNEL    = 10.0
export SRAM_PIN_MARGIN = 2.0

# pins
# the scan ports of each chain on the south edge, west of its receive ports
export SCAN_PIN_GAP    = 3.84
export SCAN_PIN_PITCH  = 0.96

export PLACE_SITE       = asap7sc7p5t
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export MACRO_HALO       = 2.0
export WEST_MODULES     = u_ref_gen u_reg_port u_delay_line u_rate_loop
# each chain's staging in its column, in a strip of this cell utilization
export STAGE_UTILIZATION = 0.25

# power grid
# M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply stripes,
# M6 and M7 straps over everything; the chains join at their M5 straps
export PDN_TCL = flow/scripts/pdn_top.tcl
# rows beside the SRAMs shorter than this get M5 straps of their own (um)
export SHORT_ROW = 20.0

# scan
# the top's own chains are ports [27:24]; the chains' ports pass through
export SCAN_CHAINS     = clk_core:24,25,26 cfg_clk:27
export SCAN_BLOCKS     = u_chain0:0 u_chain1:6 u_chain2:12 u_chain3:18
export SCAN_MAX_LENGTH = 600
export SCAN_SYNC_FIRST = (^|[./])stage\\?\[0\\?\]

# placement
export PLACE_DENSITY     = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
#
# The trunk runs from the root at the pin to a centre node in the gap above
# the chains, then to one node a pair of chains and one driver a chain pin.
# The top's registers hang from the root and each SRAM group from its pair
# node, and each branch is padded until it meets its target at the slow
# corner:
#
#   top registers     mean of the chain pins + chain insertion
#   chain c's SRAMs   chain c's pin + chain insertion - SRAM_CLOCK_LEAD
#   delay-line SRAM   as the top registers, less SRAM_CLOCK_LEAD
#
# The chain insertion is the mean of the chain view's least and greatest
# clock tree path, plus CHAIN_INSERTION_ADJUST: flat timing of the routed
# levels puts the chain's flops about 20 ps later than the view's table at
# its lowest slew. A placed chain's view has ideal clocks, so the estimate
# below stands in until the routed views exist. It comes from a trial tree
# on the placed chain (186 to 238 ps).
#
# A pad adds 20 to 34 ps at the slow corner, by its cell. Each branch takes
# the slowest pads while it is more than a pad short of its target, and the
# last two pads get the cells that come nearest. The placement's estimate runs
# 25 to 35 ps over the routed arrivals, not evenly, so the route stage sizes
# the pads again on the global routes.
export CHAIN_CLOCK_INSERTION = 215
export CHAIN_INSERTION_ADJUST = 20
export SRAM_CLOCK_LEAD       = 60
export CLOCK_WIRE_LAYER      = M5
export CLOCK_ROOT_CELL       = BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_CELL      = BUFx12f_ASAP7_75t_R
export CLOCK_TREE_CELLS      = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_PAD_CELLS       = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
                               BUFx12f_ASAP7_75t_R
export CLOCK_PAD_LATE        = 40
export CLOCK_PAD_MAX         = 24
export CLOCK_FLAT_INSERTION  = 595
export CLOCK_FLAT_SKEW       = 100

# timing repair after the tree, at the slow and the fast corner
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10
export PORT_BUFFER_CELL  = BUFx4_ASAP7_75t_R

# routing
# clock nets from M4 up, so that the trunk keeps off the crowded lower layers
export MIN_CLOCK_LAYER    = M4
export ROUTING_ADJUSTMENT = 0.25
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

endif
