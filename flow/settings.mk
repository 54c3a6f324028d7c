# Chital-MTT flow settings

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES = fakeram7_256x32 fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SITE = asap7sc7p5t
export CELL_LIB_GROUPS = AO_VT_CORNER_nldm_211120 INVBUF_VT_CORNER_nldm_220122 OA_VT_CORNER_nldm_211120 \
	SEQ_VT_CORNER_nldm_220123 SIMPLE_VT_CORNER_nldm_211120

# Synthesis
# LVT is listed first, so flops and tie cells are LVT; ABC may pick RVT or SLVT where they are faster.
export NUM_WALKS ?= 8
export SYNTH_VT = LVT RVT SLVT
# The delay target leaves about 300 ps of the 1111 ps period for flop overhead, wires and uncertainty.
export ABC_DELAY_PS = 800
export ABC_LOAD_FF = 3.9
# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1. The fractional-drive cells are barred as in the kit's own flow.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
export TIE_HI = TIEHIx1_ASAP7_75t_L H
export TIE_LO = TIELOx1_ASAP7_75t_L L

# Floorplan
# The outline is sized from the synthesis at NUM_WALKS = 8 with clock gating (run 02): 96,747 cells of
# 14,429 um2 and 19 macros of 13,309 um2 by their LEF footprint. At 52% the core needs 53,342 um2. A 2:1 die
# with a 2.16 um margin and a height on the 0.54 um grid of row pairs gives 332.64 x 166.32 um, a core of
# 328.32 x 162.00 um and 52.2%. The margin is a whole number of rows and of M4 tracks, so macros flush with
# the core keep their pins on tracks.
export CORE_UTILISATION = 52
export DIE_WIDTH = 332.64
export DIE_HEIGHT = 166.32
export CORE_MARGIN = 2.16

# Macros
export MACRO_HALO = 1.0
export MACRO_ROW_HALO_Y = 1.08
export MACRO_STACK_GAP = 0.54

# Power grid
# At an M7 pitch of 10.75 um and an M8 and M9 pitch of 21.6 um the macro row dropped 61.6 mV (run 07). The
# M6 to M8 path through the thin M7 straps was the limit, and M7 carries under 3% of the signal demand, so
# M7 straps stand three groups of four tracks apart and the top mesh twice as dense.
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 10.8
export M7_STRAP_PITCH = 0.768
export M8_STRAP_PITCH = 10.8
export M9_STRAP_PITCH = 10.8

# Placement
# Repair may size scan flops, so only the fractional-drive cells and DFFHQx4 stay barred.
export PLACE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
export PLACE_DENSITY = 0.62
export TAP_DISTANCE = 25
export SETUP_MARGIN_PS = 0

# Scan and clock gates
export GATE_AND = AND2x2_ASAP7_75t_SL

# Clock trees
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Leaf nets of 20 sinks over up to 130 um, and BUFx4 on two SRAM clock pins, broke the 60 ps clock slew
# limit at TT (run 10), hence the smaller clusters and the BUFx8 macro leaves.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 24
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_SL
# Routed leaf nets ran up to 2.5 times the placement estimate's slew, hence a limit well under 60 ps.
export CTS_LEAF_SLEW_PS = 40
export CTS_LEAF_REACH_UM = 8
export CTS_SPLIT_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_MACRO_LEAD_PS = 30
export CTS_MACRO_TOLERANCE_PS = 10
export CTS_MACRO_BRANCHES = 4
export CTS_MACRO_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
# Port registers must arrive within 55.6 ps (5% of the period) of the register mean at every corner; the tree
# holds them within 35 ps on the placement estimate.
export CTS_PORT_WINDOW_PS = 35
export CTS_PORT_DELAY_BUFFER = BUFx4_ASAP7_75t_SL

# Repair after the tree
# The SRAM inputs need about 50 ps of hold at both corners, so hold is repaired with a margin.
export HOLD_MARGIN_PS = 10
# Routed far-end slews on long nets ran up to 9% over the 0.32 ns limit after an ECO round that repaired
# them without a margin (run 13), so repair before routing aims 20% under the limit and the ECO round 10%.
export SLEW_MARGIN_PERCENT = 20
# Nets of about 100 loads routed far longer than the global-route estimate (run 14: 58 ps at one far load),
# so repair splits every signal net above this fan-out.
export MAX_FANOUT = 32

# ECO on the routed database
# Rerouted nets shift slack by a few picoseconds, so the round repairs setup and hold with a small margin.
export ECO_SETUP_MARGIN_PS = 5
export ECO_WIRE_SCALE = 1.14
export ECO_HOLD_MARGIN_PS = 5
export ECO_REPAIR = 1
export ECO_SLEW_MARGIN_PERCENT = 10
# Routed clock leaves are held under 55 ps at SS, and port registers within 50 ps of the register mean.
export ECO_CLOCK_SLEW_PS = 55
export ECO_LEAF_SPLIT_BUFFER = BUFx4_ASAP7_75t_SL
# Clock nets above the leaves are split where a sink is over the pins' 0.32 ns slew limit less the ECO's 10% margin
export ECO_TRUNK_SLEW_PS = 288
export ECO_TRUNK_SPLIT_BUFFER = BUFx12f_ASAP7_75t_SL
export ECO_PORT_WINDOW_PS = 50

# Routing
# Signals use M2 to M7; M1 carries only the cells' own shapes and pin access.
# M5 and M6 keep their whole capacity: they were 15% and 32% used in run 10, whose overflow of 383 lay
# on them, in single GCells along the macro row's upper edge.
# Global routing's GCells are 0.57 um wide, so trunk pins 2 um apart have two GCells of M5 and M6 between them.
export TRUNK_PIN_SPACING_UM = 2.0
export TRUNK_STRAP_CLEARANCE_UM = 0.3
# Clock gates step up at global route until their output slew at SS on the placement estimate is within this;
# the routed slew of ICGx1 gates was a median 1.06 times the estimate, so this keeps them under ECO_CLOCK_SLEW_PS.
export GRT_GATE_SLEW_PS = 45
export GRT_ADJUSTMENT = M2 0.3 M3 0.25 M4 0.2 M5 0.0 M6 0.0 M7 0.1
# Each round of congestion iterations took about a minute at this size. Run 10 stopped after 3 rounds
# with its overflow left to detailed routing.
export GRT_ITERATIONS = 15
export GRT_SETUP_MARGIN_PS = 20
export GRT_HOLD_MARGIN_PS = 15
# Detailed routing stops after twelve passes; what it leaves is reported and taken up by the ECO stage.
export ROUTE_END_ITERATION = 12
# Sessions of the ECO routing; the last routes every signal net again. Run 18 needed four of the earlier kind,
# so the whole route comes only after those four.
export REROUTE_ATTEMPTS = 5

# Finish
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
