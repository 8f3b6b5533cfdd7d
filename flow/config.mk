# Flow settings for serifos_saic

DESIGN := serifos_saic
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Kit views
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_TYP_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Threads, fixed so that runs repeat exactly
THREADS := 8

# Synthesis
SYNTH_UNITS := saic_ring saic_intake saic_sched saic_corr saic_solver saic_whiten \
  saic_trellis saic_llr_out
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_IN_FF := 6.0
ABC_CLOCK_PERIOD_PS := 8547
# Modules mapped on their own for delay, at this target, ahead of the rest
SYNTH_DELAY_MODULES := saic_solver_adder
ABC_DELAY_MODULE_PS := 2500
TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS := sg13g2_buf_1 A X

# Floorplan: die and core in um, macro keep-out, and the cell area and utilization the outline holds
# The outline is that of release 2.0, which the RTL of 2.2 (775,612 um2 synthesized) fills to 53.5%.
DIE_AREA := 0 0 2148.00 1073.52
CORE_AREA := 10.08 11.34 2137.92 1062.18
MACRO_HALO := 30
SIZED_CELL_AREA := 775700
TARGET_UTILIZATION := 53
EAST_REGION_X := 1023
REGION_UTILIZATION_LIMIT := 65
TIE_SEPARATION := 5

# Pins: horizontal and vertical layers
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal2

# Placement
PLACE_DENSITY := 0.62
SIGNAL_LAYERS := Metal2-Metal5

# Spare islands: the reach in um that placement aims at (150 um is the target, legalization moves cells a few um),
# the largest pitch of the island rows and grid, the island count that the power budget allows, and tie fanout
SPARE_REACH := 145
SPARE_PITCH := 200
SPARE_ISLAND_LIMIT := 49
SPARE_TIE_FANOUT := 8

# Clock tree: leaves of 8 at most for the kit's fanout limit, SRAMs ahead of the registers in ns
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUFFER_DISTANCE := 400
# Buffers that the tree builder may use, at its root and at its leaves; then every clock buffer is sized
# to the smallest of CTS_SIZES whose drive (its size number) times CTS_LOAD_PER_DRIVE in fF covers its load
CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER := sg13g2_buf_8
CTS_LEAF_BUFFER := sg13g2_buf_2
CTS_SIZES := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_LOAD_PER_DRIVE := 23.4
CTS_TRUNK_LOAD_PER_DRIVE := 10
# Cell of the chains that balance the gated subtrees, and the delay in ns that each adds at the slow corner
CTS_DELAY_BUFFER := sg13g2_buf_2
CTS_DELAY_STEP := 0.105
# Ungated registers of clk_eq in each group behind a buffer of its own, the buffer at each clock pin,
# and the mean register arrival in ns at the slow corner that the balance aims at
CTS_UNGATED_GROUP := 256
CTS_ENTRY_BUFFER := sg13g2_buf_8
CTS_INSERTION_GOAL := 2.05
# Largest difference in ns between a leaf's mean register arrival and the clock's mean, on global routes
CTS_LEAF_WINDOW := 0.25
# Largest distance in um from an island's spare flops to a tree leaf that takes them, beyond which they get a leaf of their own
CTS_SPARE_LEAF_REACH := 60
CTS_MACRO_LEAD := 0.8
CTS_MACRO_BUFFER := sg13g2_buf_8
CTS_GATE_BUFFER := sg13g2_buf_16
CTS_SINK_BUFFER := sg13g2_buf_8

# Repair after the tree: share of failing endpoints, passes, and hold margin in ns
CTS_REPAIR_TNS := 20
CTS_REPAIR_PASSES := 10
HOLD_MARGIN := 0.05

# Routing: tracks on the cells' grid in um, and capacity taken off each layer in global routing
TRACK_PITCHES := 0.48 0.42
CLOCK_LAYERS := Metal4-Metal5
ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Repair every violating endpoint on the global routes, since the trellis's metric paths were left at 20%
ROUTE_REPAIR_TNS := 100
ROUTE_REPAIR_PASSES := 10
ROUTE_HOLD_MARGIN := 0.1
ROUTE_SLEW_MARGIN := 20
ROUTE_CAP_MARGIN := 20
ANTENNA_CELL := sg13g2_antennanp
# Largest distance in um from a diode or tie cell to the point that it protects: for an SRAM input, the point beside
# the pin just outside the halo, for a gate that an SRAM drives, the gate's pin. In run d17's routing stage the 2,114
# such pins took 859 diodes (the tie cells stand for the rest), and the farthest came 49.2 um from its point, below
# the middle of the matrix memory, whose rows are full there.
PIN_DIODE_REACH := 50
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO on the routed database: sign-off's parasitics, repair margins in percent and ns, threads
ECO_SPEF_DIR := build/signoff/pre_eco/parasitics
ECO_SLOW_SPEF := $(ECO_SPEF_DIR)/slow_1p08V_125C.spef
ECO_FAST_SPEF := $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
ECO_SLEW_MARGIN := 10
ECO_CAP_MARGIN := 10
ECO_SETUP_MARGIN := 0.02
ECO_HOLD_MARGIN := 0.05
ECO_REPAIR_TNS := 100
ECO_REPAIR_PASSES := 10
ECO_ANTENNA_ROUNDS := 2
ECO_THREADS := 8
# Cells that the ECO may not add or size to, the margin within which round 1 upsizes a driver ahead of the reroute,
# and the rounds that resize on the routed result, with their margin
# The rounds on the routed result extract it and resize any driver that the reroute brought within their margin, so
# round 1 needs only the margin that covers the reroute's change. Each cell that it changes routes its own nets and
# its moved neighbours' nets again, about six a cell, and the balance stage and the ECO may route 400 nets together.
ECO_DONT_USE := sg13g2_buf_1
# Buffer put beside an SRAM input whose driver is already at its largest size
ECO_PIN_BUFFER := sg13g2_buf_8
ECO_RESIZE_MARGIN := 10
ECO_ROUTED_ROUNDS := 3
ECO_ROUTED_MARGIN := 5
# Clock balance stage: registers of clk_eq more than this before the latest one (ns, slow corner, sign-off's parasitics) are delayed
ECO_CLOCK_WINDOW := 0.44

# Hand-off views: sign-off's capacitance scale at the slow and fast corners, and threads
VIEW_SLOW_CAP_SCALE := 1.12
VIEW_FAST_CAP_SCALE := 0.88
VIEW_THREADS := 2
