# ============================================================================
# config.mk : OpenROAD-flow-scripts settings of every level
# ============================================================================
# CBS_ROOT, CBS_NETLIST and CBS_VIEWS come from flow.mk, CBS_TOP and
# CBS_LEVEL from the level setting.

export DESIGN_NAME       = $(CBS_TOP)
export DESIGN_NICKNAME   = $(CBS_LEVEL)
export PLATFORM          = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(CBS_NETLIST)
export SYNTH_NETLIST_FILES = $(CBS_NETLIST)
export SDC_FILE            = $(CBS_ROOT)/constraints/cbs_flow.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner. Synthesis maps to RVT and LVT; SLVT stays out of the layout
# until timing repair after the clock tree needs it.
export CORNER            = WC
export ASAP7_USE_VT      = RVT LVT

CBS_RAMS                 = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
CBS_RAM_LIBS             = $(foreach ram,$(CBS_RAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS   = $(foreach ram,$(CBS_RAMS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
                           $(CBS_VIEWS)/margin_monitor.lef
export ADDITIONAL_LIBS   = $(CBS_RAM_LIBS) $(CBS_VIEWS)/margin_monitor_ss.lib

# Setup at SS and hold at FF, repaired together. The fake RAMs have one
# typical view, which serves both corners under the derates of the
# constraints. SLVT is listed at both corners, and its cells join the
# layout at the clock tree (CBS_SLVT_LEF).
CBS_SLVT_SS              = $(foreach part,AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
                             OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib SIMPLE_SLVT_SS_nldm_211120.lib.gz, \
                             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part))
CBS_SLVT_FF              = $(subst _SS_,_FF_,$(CBS_SLVT_SS))
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(CBS_SLVT_SS) $(CBS_RAM_LIBS) $(CBS_VIEWS)/margin_monitor_ss.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(CBS_SLVT_FF) $(CBS_RAM_LIBS) $(CBS_VIEWS)/margin_monitor_ff.lib
export CBS_SLVT_LEF      = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# flow/floorplan.tcl sets DIE_AREA and CORE_AREA from the netlist.
export PRE_FLOORPLAN_TCL   = $(CBS_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(CBS_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(CBS_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(CBS_ROOT)/flow/macros.tcl
export PDN_TCL             = $(CBS_ROOT)/flow/pdn.tcl
export REMOVE_ABC_BUFFERS  = 1
export MACRO_PLACE_HALO    = 2 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CBS_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY       = 0.60

# Setup repair with SLVT right after detailed placement, where the level asks
# for it (CBS_PLACE_REPAIR)
ifeq ($(CBS_PLACE_REPAIR),1)
export POST_DETAIL_PLACE_TCL = $(CBS_ROOT)/flow/place_repair.tcl
endif
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Repair after the tree runs in flow/cts_after.tcl, once the RAM clocks are
# joined and the port budgets follow the tree.
export PRE_CTS_TCL            = $(CBS_ROOT)/flow/cts_before.tcl
export POST_CTS_TCL           = $(CBS_ROOT)/flow/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair keeps the logic as synthesized, so that the final netlist
# stays close to synthesis for the equivalence checks (107 s against 287 s
# with rebuilt cones), and setup still closes.
export SKIP_PIN_SWAP          = 1
export CBS_FLOW_SDC           = $(CBS_ROOT)/constraints/cbs_flow.sdc

# Hold is repaired to 10 ps of slack at FF, beyond the 8 ps uncertainty,
# because hold slack moves by some picoseconds from estimated to extracted
# wires. Signed off, the worst hold slack came out between 7 and 10 ps.
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7; M8 and M9 carry only the supply grid.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(CBS_ROOT)/flow/grt_before.tcl
export POST_GLOBAL_ROUTE_TCL  = $(CBS_ROOT)/flow/grt_after.tcl

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The fake RAMs and the monitor are black boxes in the GDS. The merge places
# each cell by its LEF, so it reads SLVT's LEF too (CBS_STREAM, set for the
# final stage alone); without it the SLVT cells were streamed unmirrored.
ifeq ($(CBS_STREAM),1)
export ADDITIONAL_LEFS       += $(CBS_SLVT_LEF)
endif
export ADDITIONAL_GDS         = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY        = fakeram.*|margin_monitor

# Rows are filled in every threshold voltage that the layout holds (the
# platform adds LVT).
export FILL_CELLS             = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export PRE_FINAL_REPORT_TCL   = $(CBS_ROOT)/flow/final_before.tcl
export POST_FINAL_REPORT_TCL  = $(CBS_ROOT)/flow/final_after.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
