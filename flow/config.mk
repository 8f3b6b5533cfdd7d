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

# Threads, fixed so that runs repeat exactly
THREADS := 8

# Synthesis
SYNTH_UNITS := saic_ring saic_intake saic_sched saic_corr saic_solver saic_whiten \
  saic_trellis saic_llr_out
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
ABC_DRIVER_CELL := sg13g2_buf_4
ABC_LOAD_IN_FF := 6.0
ABC_CLOCK_PERIOD_PS := 8547
TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
MIN_BUF_CELL_AND_PORTS := sg13g2_buf_1 A X

# Floorplan: die and core in um, macro keep-out, and the cell area the outline is sized on
DIE_AREA := 0 0 2122.56 1073.52
CORE_AREA := 10.08 11.34 2112.48 1062.18
MACRO_HALO := 30
SIZED_CELL_AREA := 737100
TARGET_UTILIZATION := 52
EAST_REGION_X := 998
REGION_UTILIZATION_LIMIT := 65
TIE_SEPARATION := 5

# Pins: horizontal and vertical layers
PIN_LAYER_HORIZONTAL := Metal3
PIN_LAYER_VERTICAL := Metal2

# Placement
PLACE_DENSITY := 0.62
SIGNAL_LAYERS := Metal2-Metal5
