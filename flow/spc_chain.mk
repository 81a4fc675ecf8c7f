# Settings of the chain partition, read when DESIGN_NAME is spc_chain. Every
# stage script takes them from the environment.
ifeq ($(DESIGN_NAME),spc_chain)

export PLATFORM     = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export TAPS        ?= 16

# inputs
export SYNTH_NETLIST = $(BUILD)/spc_chain/synth/synth.v
export SDC_FILE      = flow/constraints/spc_chain.sdc

# floorplan
#
# The outline is fixed, so that a change of the RTL can't move the chain under
# the top's SRAMs and receive ports. It was sized from the synthesized netlist
# at TAPS = 20 (15,510 cells, 2,927 flops, 2,237.7 um2):
#
#   core area = (A_synth + A_scan + A_tap + A_repair) / 0.58
#             = (2,237.7 + 213.4 + 21.1 + 179.0) / 0.58 = 4,571 um2
#
#   A_synth   cell area of synth.v
#   A_scan    0.0729 um2 for each flop (SDFHx1 0.3645 against DFFHQNx1 0.2916)
#   A_tap     a TAPCELL (0.029 um2) at each row end, and one every 50 um of
#             row (the taps stand 25 um apart, alternating between rows)
#   A_repair  8% of A_synth for placement repair, the scan_en tree and hold
#             buffers at the SRAM ports
#
# At an aspect of 0.583 that gave a core of 88.56 x 51.84 um: the width a
# whole number of 0.432 um (sites and M5 tracks), the height 192 rows. With
# the margin of 1.08 um the die is 90.72 x 54.0 um, 4,898.9 um2 against the
# limit of 4,900 um2. The floorplan stage fails when the netlist needs more
# core than this by the same sum.
export CORE_WIDTH        = 88.56
export CORE_HEIGHT       = 51.84
export CORE_MARGIN       = 1.08
export DIE_AREA_MAX      = 4900
export CORE_UTILIZATION  = 58
export SCAN_AREA_PER_FLOP = 0.0729
export REPAIR_ALLOWANCE  = 0.08

export PLACE_SITE        = asap7sc7p5t
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE  = 25

# pins
# wt_* on the north edge in one group a weight SRAM, under the channel that the
# SRAM's pin edge faces at the top; the other core pins on the north edge
# between the groups; receive lanes on the south edge at an equal pitch, with
# rx_fclk in the middle
export IO_PLACER_V      = M5 M3
export SRAM_CHANNEL     = 10.0
export SRAM_PIN_MARGIN  = 2.0
export RX_PIN_PITCH     = 1.92

# power grid
# followpins on M1 and M2 as the platform does, then M4 and M5 straps; the M5
# straps are the block's supply pins, which the top's M6 straps land on
export PDN_TCL = flow/scripts/pdn_chain.tcl

# scan
# ports [5:1] carry the clk_core chains and [0] the rx_fclk chain
export SCAN_CHAINS        = clk_core:1,2,3,4,5 rx_fclk:0
export SCAN_MAX_LENGTH    = 600
export SCAN_SYNC_FIRST    = (^|[./])stage\\?\[0\\?\]

# placement
export PLACE_DENSITY      = 0.65
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5

# clock trees
# clk_core is built from large buffers with its wires priced on M5, for an
# insertion of about 250 ps inside the chain (the top's trunk has the rest of
# the 595 ps) and a skew under 40 ps.
export CORNERS          ?= slow fast
export CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_R
export CTS_BUFFERS      = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R

# receive lanes
# Each lane gets a skew gate, whose output rises about 8 ps later than it
# falls at SS, and then buffers until its later data transition reaches the
# capture flops LANE_AIM ps ahead of rx_fclk at SS. One buffer is about
# 28 ps there, and the placement estimate puts the data about 13 ps further
# ahead than the routed layout does.
#
# The aim lies between the chain alone and the chain in the top. The top's
# lane path, a port buffer and a BUFx2 from its hold repair, delays data 16
# to 34 ps more than rx_fclk at SS and 10 to 13 ps more at FF. The chain
# alone then reads -49 to -38 ps at SS and the flat design -28 to -9 ps.
# Without that BUFx2 the two agree within 9 ps, and the aim can come down.
export LANE_SKEW_CELL   = AND3x1_ASAP7_75t_L
export LANE_TIE_CELL    = TIEHIx1_ASAP7_75t_R
export LANE_BUFFER      = BUFx2_ASAP7_75t_R
export LANE_AIM         = 58
export LANE_STEP        = 28
export LANE_MAX_BUFFERS = 8

# repair
# Hold is repaired 12 ps clear of 0. Flat timing reads a block's hold 4 to 6
# ps worse than the block alone, and sign-off read the fast corner 5 ps below
# the flow's own extraction (r10).
export HOLD_MARGIN      = 12

# routing
export MIN_CLOCK_LAYER    = M4
export ROUTING_ADJUSTMENT = 0.25
# fillers of every threshold voltage, and no decaps, which can break spacing
# to the routed wires
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO, with sign-off's parasitics where a run has left them (ECO_SPEF_DIR)
export ECO_SPEF_SLOW = SS.spef
export ECO_SPEF_FAST = FF.spef
export ECO_SPEF_DIR  ?=

endif
