# Top level (rxb_top) layout settings

# Platform and views
# The standard cells are the flavours that synthesis maps to, at the slow corner. The SRAM has
# a typical view only, which its derate in the constraints allows for.
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_TECH_LEF := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_SC_LEFS := $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
# The routed ECO adds the SLVT cells' abstracts to the database, so that it can swap late cells
# to SLVT; every reader of the routed top (merge, picture, views) takes them too.
TOP_SLVT_LEF := $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_ROUTED_SC_LEFS := $(TOP_SC_LEFS) $(TOP_SLVT_LEF)
TOP_SRAM_LEF := $(TOP_PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_SRAM_LIB := $(TOP_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_SITE := asap7sc7p5t
TOP_TAP_CELL := TAPCELL_ASAP7_75t_R
TOP_MAKE_TRACKS := $(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Floorplan
TOP_CORE_UTILIZATION := 0.52

# The routed top's own cells took 14,224 um2 against 7,568 um2 from synthesis (top route 1), so
# the outline is sized for 1.9 times the synthesized area. Sized from synthesis alone, the routed
# top stood at 55.8%.
TOP_CELL_GROWTH := 1.9
TOP_MIN_ROUTING_LAYER := M2
TOP_MIN_CLK_ROUTING_LAYER := M4
TOP_MAX_ROUTING_LAYER := M7

# Global placement
# The top's own cells fill under a tenth of the free area, so the density only bounds how
# tightly they gather where their nets pull them. At 0.60 the crossbar and the queues' read
# side gathered at the centre of the SRAM band, and global route overflowed there on 3,538
# gcell edges, mostly on M6 (the only free horizontal layer over the SRAMs) and M4.
TOP_PLACE_DENSITY := 0.40
TOP_CELL_PAD_GLOBAL := 1

# Read registers beside their SRAM pins (read_registers.tcl), for the SRAM slices listed. Slice 0
# feeds the header fields into the one-cycle scheduler loop, and with its registers there too the
# loop from the queues to the centre went from -38 to -262 ps at placement (route 12's floorplan).
# Slices 1 to 3 carry data alone: left to the placer, host 0's slice 3 registers sat 380 um from
# their SRAM and 120 um from the streams, and missed setup by 15.6 ps with 333 ps left after them.
TOP_READ_REGISTERS ?= 1 2 3
TOP_READ_REGISTER_FRACTION ?= 0.5

# Port buffers, repair and detailed placement
TOP_PORT_BUFFER := BUFx3_ASAP7_75t_R
TOP_CELL_PAD_DETAIL := 0

# Fill cells and cell layouts for the GDS merge in every flavour that the routed top holds: the
# filler placement fills beside each flavour's cells with that flavour's fillers (DPL-0050 without)
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
TOP_SC_GDS := $(foreach vt,R L SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Routed ECO
# Rounds of the routed repair. On top route 26 the third of three still took setup from -16.2 to
# -11.9 ps and the total from -3.8 to -0.75 ns, and the repair ended with all its rounds made.
TOP_ECO_ROUNDS ?= 6

# Threshold swaps after fill, INSTANCE:MASTER. Route 33 left one end in flat timing: mem3_ready
# to the enable of stream 3's head clock gate, -8.4 ps at SS, since that gate's clock comes
# 183 ps ahead of the mean insertion that the input budget counts from. The LVT gate's enable
# setup is 16 ps shorter than the RVT one's.
TOP_SWAPS ?= g_stream[3].u_stream.u_head_gate.u_icg:ICGx1_ASAP7_75t_L
