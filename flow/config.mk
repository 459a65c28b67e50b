# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
export BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
export SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_IO_LIB = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export SLOW_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export FAST_IO_LIB = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export FAST_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export THREADS ?= 4

# SYNTHESIS
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
	sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*
export LATCH_MAP = $(PLATFORM_DIR)/cells_latch.v
export ABC_SCRIPT = flow/abc.script
export ABC_PERIOD_PS = 8695
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_FF = 6

# FLOORPLAN
# The core is sized so that cells and macros fill 53% of the core rectangle less the notch. The netlist grows by
# scan flops, repair buffers, the clock trees and hold cells, which CELL_GROWTH allows for. Routing adds about 4.8%
# to the utilization after placement (r15), so the core is sized for about 51.5% placed and 54% routed.
export CORE_UTILIZATION = 53
export CELL_GROWTH = 1.30
export NOTCH_WIDTH = 0.57                 # of the core side, on the south edge
export NOTCH_HEIGHT = 0.351               # of the core side, on the east edge
export CORE_MARGIN = 60                   # pad row to core, holds the core ring
export IO_OFFSET = 140                    # seal ring and bond pads outside the pad row
export IO_FILLERS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
	sg13g2_Filler400 sg13g2_Filler200
export SUPPLY_PAD_GAP = 1                 # filler beside every supply pad
export MACRO_HALO = 15
export EDGE_CHANNEL = 40                  # rows between macros and the core edge
export BANK_COLUMN_GAP = 200              # between the two line-buffer columns, the array's only upright routes
export BANK_CHANNEL = 100                 # between the facing banks of a pair
export BANK_BACK_GAP = 20                 # between the backs of two pairs
export RAM_CHANNEL = 80                   # above each south-west RAM row
export RAM_GAP = 30                       # two halos, so no rows between the compositor RAMs

# Pads are listed from west to east on the north and south edges, and from south to north on the east and west
# edges.
export PADS_WEST = $(addprefix li_data_,0 1 2 3 4 5 6 7) li_clk li_ready li_valid \
	$(addprefix li_data_,8 9 10 11 12 13 14 15) rst_n clk_core \
	vss_west0 vdd_west0 iovss_west0 iovdd_west0
export PADS_NORTH = vdd_north0 vss_north0 iovdd_north0 iovss_north0 \
	$(addprefix apb_paddr_,7 6 5 4 3 2 1 0) $(addprefix apb_pwdata_,7 6 5 4 3 2 1 0) \
	apb_pwrite apb_penable apb_psel apb_presetn apb_pclk apb_pready apb_pslverr
export PADS_SOUTH_CORE = jtag_trst_n jtag_tck jtag_tms jtag_tdi jtag_tdo vdd_south0 vss_south0 \
	test_clk test_mode test_se
export PADS_SOUTH_NOTCH = iovdd_south0 iovss_south0 $(addprefix apb_prdata_,7 6 5 4 3 2 1 0) irq \
	vss_south1 vdd_south1
export PADS_EAST_NOTCH = iovss_east0 iovdd_east0 vss_east0 vdd_east0
export PADS_EAST_CORE = $(addprefix lo_data_,0 1 2 3 4 5 6 7) lo_clk lo_valid \
	$(addprefix lo_data_,8 9 10 11 12 13 14 15) lo_ready

# POWER GRID
export RING_WIDTH = 20
export RING_SPACING = 5
export RING_OFFSET = 5
export RAIL_WIDTH = 0.44
export TOP1_STRAP_WIDTH = 14
export TOP1_STRAP_PITCH = 150
export TOP2_STRAP_WIDTH = 14
export TOP2_STRAP_PITCH = 150
export MACRO_STRAP_WIDTH = 5
export MACRO_STRAP_PITCH = 40
export NOTCH_ROUTE_MARGIN = 2              # signal blockage inside the notch's inner edges
export PAD_BAR_WIDTH = 25                # under the kit's 30 um slit width, two bars across a pad
export PAD_BAR_MIN_WIDTH = 10
export PAD_BAR_INSET = 10                 # r13's bar places; at 5, r16 had five TM2.b markers at bar ends
export PAD_BAR_GAP = 10
export PAD_BAR_CLEARANCE = 3           # from shapes of the other supply net, over the top metals' 1.64 um spacing

# SCAN
export SCAN_FLOP = sg13g2_sdfrbpq_1
# Repair may size a scan flop up once the chains are stitched. The loop registers drive every bank's address pins,
# about 300 fF after extraction (r16), which the single-drive flop cannot.
export REPAIR_SCAN_FLOPS = sg13g2_sdfrbpq_2
export SCAN_EXCLUDE = u_core.u_tap.* u_core.u_tap_reset_sync.* u_core.g_status* u_core.u_dft.phase* \
	u_core.u_dft.shift_enable* *first_stage_reg
export SCAN_ENABLE_PIN = u_core.u_dft.u_scan_enable_and0/X

# PLACEMENT
export PLACE_DENSITY = 0.62
export SIGNAL_LAYERS = Metal2-Metal5
export TOP_SIGNAL_LAYER = Metal5
export TOP_SUPPLY_LAYER = TopMetal2
export TIMING_DERATE = 0.05
export TIMING_CLASSES = loop:*u_colshear.port_?_* loop:*u_colshear.credits* loop:*u_colshear.queue* \
	loop:*u_colshear.store_* loop:*u_colshear.read_pair* interpolator:*u_rs1.* interpolator:*u_rs2.* \
	interpolator:*u_colshear.tap_* interpolator:*u_colshear.product_* interpolator:*u_colshear.interpolate* \
	link:*u_link_* link:li_clk link:lo_clk apb:*u_regs.* apb:apb_pclk
export UTILIZATION_TOLERANCE = 2          # points either side of CORE_UTILIZATION

# CLOCK TREES
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8                # the kit's fanout limit
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUFFER_DISTANCE = 100
export CLOCK_LEAF_SLEW = 0.16             # slow corner, placement estimate; the limit is 150 ps at typical, about 0.7 of the
                                          # slow slew, and routing added up to a fifth (r18b)
export CLOCK_LEAF_PASSES = 6
export SRAM_CLOCK_LEAD = 0.90             # the RAMs' slow-corner hold is 0.85 to 0.98 ns
export SRAM_LEAD_CELL = sg13g2_dlygate4sd1_1
export SRAM_LEAD_STEP = 0.15              # half the delay cell's step at the slow corner
export SRAM_LEAD_TRIM_CELL = sg13g2_buf_2
export OUTPUT_CLOCK_MUX = sg13g2_mux2_2
export EAST_TRUNK_BUFFER = sg13g2_buf_16
export TDO_CLOCK_INVERTER = sg13g2_inv_4
export EAST_TRUNK_STEP = 400             # um between the east tree's trunk buffers
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.10                 # the interpolator's product to result paths lost 0.15 ns to extraction (r16)
# Sign-off's extraction loads nets more than the global routes do, so repair on them aims under the limits. r16
# left 74 pins over their capacitance limit and RAM data pins over their slew limit at every corner.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ROUTE_SETUP_MARGIN = 0.25
export HOLD_BUFFER_PERCENT = 10
export SHIFT_HOLD_MARGIN_SLOW = 0.3       # routing took up to 0.68 ns of shift hold at the slow corner (r13)
export SHIFT_HOLD_MARGIN_FAST = 0.15

# OUTPUT LINK
export OUTPUT_HOLD_MARGIN = 0.3           # at the slow corner; typical read 0.05 ns worse in the first routed run
export OUTPUT_HOLD_CELL = sg13g2_dlygate4sd1_1

# TEST CLOCKS
export TEST_CLOCK_BUFFER = sg13g2_buf_8
export TEST_CLOCK_WIRE = 400              # um between repeaters from the test_clk pad
export TEST_DELAY_CELL = sg13g2_dlygate4sd3_1

# ROUTING
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_ITERATIONS = 64
export ANTENNA_ROUNDS = 3

# ECO
# Repair rounds on the routed database, each timed on its own extraction. The kit's rules give nominal RC, and
# the cut resistances and each corner's capacitance scale are sign-off's.
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export RCX_CUT_OHMS = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export RCX_C_SLOW = 1.12
export RCX_C_FAST = 0.88
export ECO_ESTIMATE_C = 1.15
export ECO_ROUND_COUNT = 3
export ECO_SETUP_MARGIN = 0.15
export ECO_FIX_SETUP_MARGIN = 0.30
export ECO_FIX_SLEW = 0.70
export ECO_FIX_BUFFER = sg13g2_buf_8
export ECO_HOLD_MARGIN = 0.05
export ECO_SHIFT_HOLD_MARGIN = 0.10
export LINK_READY_SPLIT_BUFFER = sg13g2_buf_8
export ECO_SLEW_MARGIN = 40
export ECO_CAP_MARGIN = 40
export RAM_PIN_SLEW = 0.45               # slow corner, against the RAMs' 0.595 ns
export RAM_PIN_BUFFER = sg13g2_buf_4
export ECO_GROUP_SKEW = 0.08              # core group means on the extraction, about half a small buffer

# GDS
export SRAM_GDS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
	$(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_GDS)
export KLAYOUT_TECH_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# TYPICAL CORNER
# Read only by the hand-off views, one corner a session.
export TYP_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export TYP_IO_LIB = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export TYP_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# MIRROR ECO
# Revision B's registers are A's and these six flops. The issue descriptor is read from the queue without a
# register, so there is no issue flop.
export MIRROR_NEW_FLOPS = u_core.u_seq.mirror_reg u_core.u_seq.tile[46]_reg \
	$(foreach entry,0 1 2 3,u_core.u_xpose.queue_tile[$(entry)][46]_reg)
# Pairs of registers with one value each (row shear 2's two copies of a tap pixel, and two BIST checkers'
# expected-access flags) that synthesis merges, keeping the first name in A's run and the second in B's.
export MIRROR_MERGED = u_core.u_rotate.u_rs2.tap_b0[*]_reg u_core.u_rotate.u_rs2.tap_a1[*]_reg \
	u_core.u_mbist.g_bank[6].u_check.expect_access_reg u_core.u_mbist.g_bank[7].u_check.expect_access_reg

# SPARE ISLANDS
# Revision C's islands, on a grid of SPARE_PITCH over the standard-cell rows. From the core's lower left corner,
# offsets of 120 to 168 um in x and 132 to 144 in y all put 48 points on rows clear of the macros' halos, and 132 in
# both leaves the fewest islands without room for their flops within SPARE_RADIUS (three, all in the dense rows
# between the line buffer and the swath RAMs). The recipe gives kind, cell and count, 21 cells and 316 um2 an
# island, so that a metal-only ECO finds gates, flops, buffers, delays and diodes near any point.
export SPARE_PITCH = 240
export SPARE_OFFSET = 132 132
export SPARE_RADIUS = 20                 # cells within this of the grid point, in x and in y, where room allows
export SPARE_REACH = 50                  # and never beyond this
export SPARE_TIE_LOADS = 8               # the kit's fanout limit
export SPARE_UTILIZATION_LIMIT = 55      # the floorplan's
export SPARE_RECIPE = flop sg13g2_sdfrbpq_1 2 nand sg13g2_nand2_1 2 nor sg13g2_nor2_1 2 inv sg13g2_inv_2 1 \
	aoi sg13g2_a22oi_1 1 mux sg13g2_mux2_1 1 xor sg13g2_xor2_1 1 buf sg13g2_buf_4 2 delay sg13g2_dlygate4sd3_1 2 \
	diode sg13g2_antennanp 2 tielo sg13g2_tielo 4 tiehi sg13g2_tiehi 1

# METAL ECO
# Revision C1's registers are B's and these three flops, each a spare of revision C.
export METAL_NEW_FLOPS = u_core.u_regs.bist_seen_previous_reg u_core.u_regs.irq_status[2]_reg u_core.u_regs.irq_enable[2]_reg
# Two BIST checkers' expected-access flags have one value, and synthesis keeps the first name in B's run and the
# second in C1's.
export METAL_MERGED = u_core.u_mbist.g_bank[7].u_check.expect_access_reg u_core.u_mbist.g_bank[6].u_check.expect_access_reg
