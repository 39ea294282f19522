# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for cbs_top
# ============================================================================
# CBS_ROOT, CBS_NETLIST and CBS_VIEWS come from flow.mk.

export DESIGN_NAME       = cbs_top
export DESIGN_NICKNAME   = cbs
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
# until timing repair needs it.
export CORNER            = WC
export ASAP7_USE_VT      = RVT LVT

CBS_RAMS                 = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS   = $(foreach ram,$(CBS_RAMS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef) \
                           $(CBS_VIEWS)/margin_monitor.lef
export ADDITIONAL_LIBS   = $(foreach ram,$(CBS_RAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib) \
                           $(CBS_VIEWS)/margin_monitor_ss.lib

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
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Repair after the tree runs in flow/cts_after.tcl, once the RAM clocks are
# joined and the port budgets follow the tree.
export PRE_CTS_TCL            = $(CBS_ROOT)/flow/cts_before.tcl
export POST_CTS_TCL           = $(CBS_ROOT)/flow/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CBS_FLOW_SDC           = $(CBS_ROOT)/constraints/cbs_flow.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals on M2 to M7; M8 and M9 carry only the supply grid.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
