# SETUP
DESIGN          := crsic
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
# The detailed route depends on the thread count, and the released figures come from 12 threads.
NUM_CORES       ?= 12
STREAMS         ?= 4

# The first threshold voltage gives the flops, clock buffers, taps and ties.
VT_ORDER        ?= LVT RVT SLVT

# SYNTHESIS
SYNTH_CORNER    ?= WC
DONT_USE_CELLS  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# ABC's own script with a delay target well under the period gave 119,000 cells and -398 ps before
# repair where the flow's speed script, which takes no target, gave 134,000 cells and -664 ps.
ABC_SCRIPT      ?=
ABC_PERIOD_PS   ?= 550
CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN  ?= 4

# FLOORPLAN
UTILIZATION     ?= 0.56
DIE_ASPECT      ?= 1.25
CORE_MARGIN     ?= 2.16
PLACE_SITE      ?= asap7sc7p5t
TAP_DISTANCE    ?= 25
MACRO_HALO      ?= 2.0

# PLACEMENT
PLACE_DENSITY   ?= 0.58
PLACE_OPTIONS   ?=
ROUTING_LAYERS  ?= M2-M7
CLOCK_LAYERS    ?= M4-M7

# CLOCK TREE
# Hold margins (ps) over the constraints' 8 ps. Against the final block of run 12 at FF, the tree stage's
# estimate was optimistic by more than 3.5 ps at 5% of its repaired endpoints and by more than 3.9 ps at 1%
# in shift mode. Global route times every endpoint again with margins of its own.
HOLD_MARGIN     ?= 4
# With scan_en free every scan link is timed in shift mode too, and a 30 ps margin there put 20,710 buffers
# on links that the functional repair had closed (run 9).
SHIFT_HOLD_MARGIN ?= 4
# Clock buffers and gates take the fastest threshold voltage.
CLOCK_VT               ?= SLVT
# Gates are split so that each copy drives at most this many sinks within this span (um), as a leaf does.
CLOCK_GATE_SINKS       ?= 20
CLOCK_GATE_SPAN        ?= 30
CLOCK_GATE_SIZE        ?= ICGx4
# Lane and ring trees
CLOCK_CLUSTER_SIZE     ?= 30
CLOCK_CLUSTER_DIAMETER ?= 40
# Core tree: leaves, then branch levels as sinks, span (um) and cell
CLOCK_LEAF_SINKS       ?= 20
CLOCK_LEAF_SPAN        ?= 30
CLOCK_BRANCH_LEVELS    ?= 12 60 BUFx12 8 150 BUFx16f 6 400 BUFx16f
CLOCK_REPEATER_DISTANCE ?= 100
CLOCK_DELAY_CELL       ?= BUFx4
CLOCK_DELAY_STEP       ?= 25
CLOCK_BALANCE_QUANTILE ?= 0.99

# SCAN
CLOCK_PORTS     ?= core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk
TEST_CLOCK      ?= core_clk
SCAN_CHAINS     ?= 8
LOCKUP_CELL     ?= DLLx1_ASAP7_75t_L

# ROUTING
ROUTE_ADJUST_M2    ?= 0.4
ROUTE_ADJUST_M3    ?= 0.3
ROUTE_ADJUST_UPPER ?= 0.2
ROUTE_ITERATIONS   ?= 64
# Longest signal wire without a repeater after global route (um)
MAX_WIRE_LENGTH    ?= 100
# Slew limit of the electrical repair at global route (ps), 80% of the library's
GRT_MAX_TRANSITION ?= 256
# Setup slack (ps) that a placement repair buffer's paths keep when it steps down a size at global route.
# The global-route estimate read the worst path 31.7 ps below sign-off in run 12 (-25.6 against +6.07).
GIVE_BACK_MARGIN   ?= 25
# Hold margin of the repair at global route (ps). Its estimate was optimistic against run 12's final block
# at FF by more than 8.5 ps at 5% of the endpoints it repaired, and by more than 14.6 ps at 1%. The ECO
# repairs the rest on the extracted block.
GRT_HOLD_MARGIN    ?= 10
# Registers fed by scan links longer than this span (um, half perimeter) take this hold uncertainty (ps),
# in place of the constraints' 8, for the repair at global route. The estimate's 1% error on them was 16.1 ps
# in run 12, so the uncertainty and the margin together cover 8 ps and that error.
SCAN_LINK_SPAN        ?= 20
SCAN_LINK_UNCERTAINTY ?= 16
# Each threshold voltage has its own implant, so the gaps beside its cells take fillers of the same one.
FILL_CELLS         ?= $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ECO
# Margins over the extracted routed block, for the small differences from sign-off's own extraction (ps)
ECO_HOLD_MARGIN    ?= 5
ECO_SLEW_MARGIN    ?= 10
# A leaf made later for a setup miss keeps this much setup slack on the paths its registers launch, and
# its worst miss is mended to this slack where the room allows (ps).
ECO_SKEW_MARGIN    ?= 5
# The specification's limit on insertion delay at SS (ps), which the ECO keeps the latest sinks under
CLOCK_INSERTION_LIMIT ?= 350
# A setup miss whose last net is longer than this span (um) gets a repeater of this cell half way
ECO_REPEATER_SPAN  ?= 60
# A cell on a hold path takes a slower flavor only with this much setup slack at its output (ps)
ECO_HOLD_SETUP_ROOM ?= 25
# Repairs that add cells and route them again (0: flavor swaps only). Sign-off's hold and slew misses of run 10
# need cells.
ECO_NEW_CELLS      ?= 1
ECO_REPEATER_CELL  ?= BUFx12f_ASAP7_75t_SL
# Shift-mode hold at FF: the cell that the shift session puts ahead of each endpoint short of ECO_HOLD_MARGIN,
# and the most rounds it takes (one buffer an endpoint a round). The buffer that repair_timing chose for the
# lane inputs in run 11 (about 11 ps at FF).
ECO_SHIFT_HOLD_CELL  ?= BUFx2_ASAP7_75t_R
ECO_SHIFT_HOLD_LIMIT ?= 3
# A listed pin takes its shift-mode hold buffer only with this much functional setup slack (ps): the buffer's
# delay at SS (about 20 ps with its wire), the skew margin and 10 ps of the new wire's estimate.
ECO_SHIFT_SETUP_ROOM ?= 40
# Setup after the new cells (flow/eco_setup.tcl): paths below this slack on the ECO's own extraction, which
# read the two misses of run 13 within 0.1 ps of sign-off (ps), the slowest cells of each path that take SLVT,
# and the hold slack that every path through such a cell keeps (ps): a swap from RVT takes up to about a third
# of a cell's delay, under 10 ps at FF, on top of the ECO's hold margin.
ECO_SETUP_MARGIN    ?= 5
ECO_SETUP_CELLS     ?= 2
ECO_SETUP_HOLD_ROOM ?= 20
