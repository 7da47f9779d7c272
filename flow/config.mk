# KIT VIEWS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The SRAM views come from the kit. The platform's copy of the single-port Liberty gives
# its read data a maximum capacitance of 6.4e-14 pF, which stops the resizer.
SURVIVOR_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
INPUT_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS := $(SURVIVOR_SRAM) $(INPUT_SRAM)
export SURVIVOR_SRAM INPUT_SRAM
export MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export MACRO_TYP_LIBS := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# SIMULATION MODELS
# The SRAM models need FUNCTIONAL. Verilator needs -Wno-fatal with these files, because the
# two-port core model raises WIDTHTRUNC and the cell models raise SPECIFYIGN.
KIT_SIM_DEFINES := -DFUNCTIONAL
KIT_SIM_MODELS := \
  $(SRAM_DIR)/verilog/$(SURVIVOR_SRAM).v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/$(INPUT_SRAM).v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# SYNTHESIS
export SYNTH_CLOCK_PS := 7518
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dly*
export SYNTH_DRIVER := sg13g2_buf_4
export SYNTH_LOAD_FF := 6
SYNTH_SETTINGS := SYNTH_CLOCK_PS SYNTH_DONT_USE SYNTH_DRIVER SYNTH_LOAD_FF

# FLOORPLAN
# The outline is frozen at RTL freeze (doc/plan.rst, Floorplan).
export DIE_WIDTH := 2364.00
export DIE_HEIGHT := 1818.18
export CORE_MARGIN := 10.08
export KEEPOUT_FRACTION := 0.06
export KEEPOUT_CENTER_X := 0.40
export KEEPOUT_CENTER_Y := 0.50
export KEEPOUT_LAYERS := Metal1 Metal2 Metal3 Metal4
export KEEPOUT_HALO := 20
export MACRO_HALO := 20
export ROW_GAP := 20
export EAST_GAP := 200
export MIDDLE_GAP := 20
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN KEEPOUT_FRACTION KEEPOUT_CENTER_X \
  KEEPOUT_CENTER_Y KEEPOUT_LAYERS KEEPOUT_HALO MACRO_HALO ROW_GAP EAST_GAP MIDDLE_GAP SCAN_TWINS

# SCAN
export SCAN_TWINS := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
  sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_SETTINGS := SCAN_TWINS

# POWER GRID
export RAIL_WIDTH := 0.44
export STRAP_TM1_WIDTH := 4.0
export STRAP_TM1_PITCH := 75.6
export STRAP_M5_WIDTH := 2.4
export STRAP_M5_PITCH := 20.0
export STRAP_M5_OFFSET := 5.0
GRID_SETTINGS := RAIL_WIDTH STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M5_OFFSET

# PLACEMENT
export PLACE_DENSITY := 0.56
export PLACE_LAYER_ADJUSTMENT := 0.3
export BAND_DENSITY_LIMIT := 0.55
export ROOM_REGISTERS := ^u_lvu[0-9]+\.u_traceback\.accept_q
export ROOM_BANK_GATE := u_regs.u_bank_gate.u_cell
export ROOM_PADDING := 4
export ROOM_CLOCK_BUFFER := sg13g2_buf_4
export ROOM_CLEARANCE := 14
# Half the 20 um density window around the late change's registers is kept free of other
# cells after global placement, since later stages add up to about 10 points there (run 13).
export ROOM_MARGIN := 10
PLACE_SETTINGS := PLACE_DENSITY PLACE_LAYER_ADJUSTMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  ROOM_REGISTERS ROOM_BANK_GATE ROOM_MARGIN

# REPAIR TARGETS
# Slack kept in hand by stage, from the drift of runs 06 to 08 (doc/plan.rst, Timing budget).
# Data nets are held to 1.0 ns of slew in the flow against Liberty's 2.5 ns.
export REPAIR_MAX_SLEW := 1.0
export PLACE_SETUP_MARGIN := 0.4

# PORT BUFFERS
# A delay cell follows the rst_n port buffer, for the reset's removal from the pin in shift.
export PORT_BUFFER := sg13g2_buf_4
export DELAYED_RESETS := rst_n
export RESET_DELAY_CELL := sg13g2_dlygate4sd3_1
DETAIL_PLACE_SETTINGS := $(PLACE_SETTINGS) ROOM_PADDING PORT_BUFFER DELAYED_RESETS RESET_DELAY_CELL REPAIR_MAX_SLEW PLACE_SETUP_MARGIN

# SCAN CHAINS
export SCAN_CORE_CHAINS := 8
export SCAN_STRIP := 30
export SCAN_OUT_BUFFER := sg13g2_buf_2
export SCAN_SPAN := 20
export WORD_REGISTERS := ^u_lvu[0-9]+\.u_acs\.word\\?\[[0-9]+\\?\]$$
SCAN_CHAIN_SETTINGS := SCAN_CORE_CHAINS SCAN_STRIP SCAN_OUT_BUFFER SCAN_SPAN WORD_REGISTERS PORT_BUFFER

# CLOCK TREE
export CTS_ROOT_BUFFER := sg13g2_buf_16
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 50
# A buf_16 stage costs about 0.11 ns at the slow corner whatever wire it drives up to a few
# hundred um. With a buffer every 100 um the register tree was 15 to 16 buffers deep, and at
# 200 um it is 10 to 11, which took the mean register latency on run 08's placement from 3.94
# to 3.40 ns. At 250 and 300 um the builder drove 16 leaf buffers from the root of a gated
# tree, over the kit's fanout limit of 8.
export CTS_BUFFER_DISTANCE := 200
export SRAM_CLOCK_BUFFER := sg13g2_buf_4
# The SRAMs' write and memory enables have no setup slack at equal latency, so their clock
# cannot run ahead of the registers. The data inputs' late hold window is met by running the
# survivor word registers late instead (one delay cell is about 0.7 ns slow, 0.3 ns fast).
# In shift every register lies on a port path and must stay within 1.2 ns of the mean
# latency, so a group gets one delay cell at most, and hold buffers cover the rest.
export SRAM_CLOCK_ADVANCE := 0.0
export WORD_CLOCK_DELAY := sg13g2_dlygate4sd3_1
export WORD_CLOCK_BUFFER := sg13g2_buf_4
export WORD_CLOCK_STEP := 0.3
export WORD_CLOCK_STAGES := 1
export SETUP_MARGIN := 0.3
export HOLD_MARGIN := 0.05
export REPAIR_TNS_PERCENT := 10
CLOCK_TREE_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE ROOM_REGISTERS ROOM_BANK_GATE ROOM_PADDING ROOM_CLOCK_BUFFER ROOM_CLEARANCE \
  SRAM_CLOCK_BUFFER SRAM_CLOCK_ADVANCE WORD_REGISTERS WORD_CLOCK_DELAY WORD_CLOCK_BUFFER WORD_CLOCK_STEP WORD_CLOCK_STAGES \
  SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT REPAIR_MAX_SLEW

# ROUTING
# The add-compare-select array is wire-bound: with 0.65 kept back on Metal2 and 0.5 on
# Metal3 the router cleared overflow by sending its shuffle nets ten times their length
# round the array, so every layer keeps back the placer's 0.3.
export ROUTE_LAYER_ADJUSTMENTS := Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3
export ANTENNA_DIODE := sg13g2_antennanp
export ANTENNA_MARGIN := 10
# A diode for an SRAM pin stands in the rows past the 20 um halo, among the write registers
# and hold buffers that crowd the pin edge, so one within 50 um of its pin counts as beside it.
export ANTENNA_REACH := 50
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENTS SETUP_MARGIN HOLD_MARGIN REPAIR_TNS_PERCENT REPAIR_MAX_SLEW \
  ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_REACH FILL_CELLS

# EXTRACTION AND ROUTE REPAIR
# The corners take the platform's OpenRCX rules 11% up and down, as sign-off does. The
# repair on routed wires keeps 15% of slew and capacitance and 50 ps of setup in hand,
# because the nets that it changes are routed again afterwards.
export RC_SLOW_FACTOR := 1.11
export RC_FAST_FACTOR := 0.89
export ROUTE_REPAIR_SLEW_MARGIN := 15
export ROUTE_REPAIR_SETUP_MARGIN := 0.05
# Hold at the fast corner fell by 0.061 ns from the route repair's own view to the final
# extraction in run 09 (+0.051 to -0.010 ns on the SRAM data inputs), and the sign-off read
# another 9 ps less, so the repair on routed wires keeps 0.12 ns of hold in hand.
export ROUTE_REPAIR_HOLD_MARGIN := 0.12
# Sign-off allows 150 ps at clock pins at the typical corner, which was about 1.3 times
# faster than the slow corner on the worst tree net of run 07 (179 against 233 ps).
export CLOCK_SLEW_LIMIT := 0.17
export CLOCK_REPEATER := sg13g2_buf_16
export CLOCK_REACH := 200
ROUTE_REPAIR_SETTINGS := $(ROUTE_SETTINGS) RC_SLOW_FACTOR RC_FAST_FACTOR ROUTE_REPAIR_SLEW_MARGIN \
  ROUTE_REPAIR_SETUP_MARGIN ROUTE_REPAIR_HOLD_MARGIN CLOCK_SLEW_LIMIT CLOCK_REPEATER CLOCK_REACH

# TIMING ECO
# The last misses are mended on a fresh extraction of the routed database, one cell at each
# failing pin. The flow's extraction read hold 9 ps better than sign-off in run 09, so the
# stage keeps 50 ps. A delay cell costs up to 0.7 ns at the slow corner, so an endpoint
# needs 1 ns of setup slack to take one, and the short delay cell, up to 0.4 ns, needs
# 0.5 ns. The SRAMs' input slew limit is 0.595 ns at the slow corner, and their outputs'
# capacitance limit is 64 fF. The stage keeps the route repair's 15% below both.
export TIMING_ECO_THREADS := 6
# The route repair left one endpoint 2 ps short of setup and the router shortened one SRAM
# data net enough to lose 0.086 ns of hold behind this stage in run 15. The stage therefore
# mends setup below 0.03 ns (the sign-off read setup 13 ps below the flow in run 14) and
# runs twice, each round on a fresh extraction of the route that the round before left.
export TIMING_ECO_ROUNDS := 2
export TIMING_ECO_SETUP_MARGIN := 0.03
export TIMING_ECO_HOLD_MARGIN := 0.05
export TIMING_ECO_SETUP_ROOM := 1.0
export TIMING_ECO_MACRO_SLEW := 0.50
export TIMING_ECO_MACRO_LOAD := 54
export TIMING_ECO_HOLD_CELL := sg13g2_dlygate4sd3_1
export TIMING_ECO_SHORT_ROOM := 0.5
export TIMING_ECO_SHORT_CELL := sg13g2_dlygate4sd1_1
export TIMING_ECO_BUFFER := sg13g2_buf_4
export TIMING_ECO_MAX_CELLS := 200
TIMING_ECO_SETTINGS := ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RC_SLOW_FACTOR RC_FAST_FACTOR \
  ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_REACH FILL_CELLS TIMING_ECO_THREADS TIMING_ECO_ROUNDS TIMING_ECO_SETUP_MARGIN TIMING_ECO_HOLD_MARGIN TIMING_ECO_SETUP_ROOM \
  TIMING_ECO_MACRO_SLEW TIMING_ECO_MACRO_LOAD TIMING_ECO_HOLD_CELL TIMING_ECO_SHORT_ROOM TIMING_ECO_SHORT_CELL TIMING_ECO_BUFFER \
  TIMING_ECO_MAX_CELLS

# HAND-OFF VIEWS
# The abstract's obstructions count as wide metal, for which the kit's spacing tables ask
# 0.60 um on Metal1 to Metal5, so each pin keeps that much open round it.
export ABSTRACT_PIN_CLEARANCE := 0.60
# How far a port's slack from the chip-level netlist may lie from its flat timing (doc/plan.rst,
# Hand-off views).
export HANDOFF_TOLERANCE := 0.01

# LAYOUT STREAM
export CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
