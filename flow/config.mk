export DESIGN = lze_engine
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT = 1.6
export CORE_MARGIN = 2.16
# outline frozen at RTL freeze (52% of the frozen RTL's synthesized area, 1.6:1)
export CORE_ROWS = 525
export CORE_SITES = 4191
export PLACE_SITE = asap7sc7p5t
export ROW_HEIGHT = 0.27
export SITE_WIDTH = 0.054

# macros
export MACRO_HALO = 1.08
export MACRO_PIN_CHANNEL = 6.48
export MACRO_GAP = 2.16
export MACRO_PIN_TRACK_OFFSET = 0.018
# rows of 0.27 um and M4 tracks of 0.048 um meet every 2.16 um, and place_macro puts the pins on M4 tracks
export MACRO_Y_GRID = 2.16
export PT_STRIP = 16.2

# pass-through stages
export PT_WEST_CELLS = u_pt_pipe.u_west.
export PT_EAST_CELLS = u_pt_pipe.u_east.
export PT_REGION_WIDTH = 10.8
export PT_REGION_MARGIN = 5.4
export PT_REGION_TYPE = INCLUSIVE

# pins
export PIN_LAYER_HOR = M4
export PIN_LAYER_VER = M5
export PT_PIN_PITCH = 0.144
export EDGE_PIN_PITCH = 0.192

# power
export PDN_PIN_LAYER = M9
export TAP_DISTANCE = 25

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_MAX_CHAIN = 1000
# chains by clock, as constraints/func.sdc times their ports
export SCAN_CHAIN_CLOCKS = clk:0-20 pt_clk:21-22 reg_clk:23

# placement
export PLACE_DENSITY = 0.62
export MAX_FANOUT = 24
export PLACE_SEED = 1

# clock tree
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUF = BUFx12f_ASAP7_75t_L
# the tree is built to 25 ps so that the routed tree stays within the 30 ps of the plan:
# with 30 here, routing took the skew of clk at SS from 31.8 ps on the placed estimate to 34.8 ps (run r29)
export CTS_MAX_SKEW = 25
# the late kit's wire capacitance costs up to 36 ps at an endpoint
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing adjustments by layer
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.2 M5 0.25 M6 0.1 M7 0.25

# fill
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# checks
export UTIL_TOLERANCE = 0.5
export UTIL_PLACED_MAX = 66
