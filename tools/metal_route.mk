# ============================================================================
# metal_route.mk : metal-only routing of the changed nets
# ============================================================================
# Included after tools/tools.mk. The patch step sets CBS_METAL_PATCHED (its
# DEF: same cells and places, new pins), CBS_METAL_NETS (the nets to route)
# and CBS_METAL_CHANGED (every net whose wiring may change); CBS_METAL_BASE
# is the base level's final DEF.

CBS_METAL_WORK   := $(CBS_BUILD)/metal_route
CBS_METAL_ROUTED := $(CBS_METAL_WORK)/routed.def
CBS_METAL_DEF    := $(CBS_METAL_WORK)/$(CBS_TOP).def
CBS_METAL_TECH   := $(firstword $(CBS_LEFS))
CBS_METAL_CHANGED ?= $(CBS_METAL_NETS)

# ----------------------------------------------------------------------------
# Scratch session from the patched DEF
# ----------------------------------------------------------------------------
# The router reads the DEF, as every later step and the sign-off do.
# CBS_METAL_HAZARD=report lets nets with old wiring on held layers through,
# and the held-layer check then lists their lost shapes.
$(CBS_METAL_ROUTED): $(CBS_METAL_PATCHED) $(CBS_METAL_NETS) flow/metal_route.tcl tools/metal_route_hook.tcl
	@mkdir -p $(CBS_METAL_WORK)
	@echo "metal route: $(CBS_METAL_WORK)/route.log"
	@CBS_METAL_LEFS='$(CBS_LEFS)' CBS_THREADS=$(CBS_THREADS) CBS_METAL_HOOK=tools/metal_route_hook.tcl CBS_METAL_INPUT=$(CBS_METAL_PATCHED) \
	  CBS_METAL_NETS=$(CBS_METAL_NETS) CBS_METAL_OUTPUT=$@ CBS_METAL_REPORTS=$(CBS_METAL_WORK)/reports \
	  $(PNR) -exit flow/metal_route.tcl > $(CBS_METAL_WORK)/route.log 2>&1 \
	  || { tail -20 $(CBS_METAL_WORK)/route.log; exit 1; }
	@grep -h '^Metal route' $(CBS_METAL_WORK)/route.log

# ----------------------------------------------------------------------------
# Changed nets' wiring joined to the patched DEF
# ----------------------------------------------------------------------------
$(CBS_METAL_DEF): $(CBS_METAL_ROUTED) scripts/def_splice.py scripts/held_layers.py
	@python3 scripts/def_splice.py $(CBS_METAL_PATCHED) $(CBS_METAL_ROUTED) $(CBS_METAL_NETS) \
	  --lef $(CBS_METAL_TECH) -o $@ > $(CBS_METAL_WORK)/splice.log || { rm -f $@; exit 1; }
	@tail -1 $(CBS_METAL_WORK)/splice.log
	@python3 scripts/held_layers.py $(CBS_METAL_BASE) $@ $(addprefix --lef ,$(CBS_LEFS)) \
	  --changed $(CBS_METAL_CHANGED) > $(CBS_METAL_WORK)/held_layers.log || { cat $(CBS_METAL_WORK)/held_layers.log; rm -f $@; exit 1; }
	@tail -1 $(CBS_METAL_WORK)/held_layers.log

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
# The GDS is streamed by the final stage's merge from the spliced DEF. The
# merge finds its LEF files relative to the results folder, so the DEF is
# copied there first: streamed from elsewhere, the signal vias are lost
# with warnings only.
.PHONY: metal-final
metal-final: $(CBS_METAL_DEF)
	@mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS) $(CBS_FINAL)
	@cp $(CBS_METAL_DEF) $(ORFS_RESULTS)/6_final.def
	@$(ORFS) CBS_STREAM=1 do-gds > $(CBS_METAL_WORK)/gds.log 2>&1 || { tail -30 $(CBS_METAL_WORK)/gds.log; exit 1; }
	@! grep -h '^\[ERROR' $(ORFS_LOGS)/6_1_merge.log
	@cp $(CBS_METAL_DEF) $(CBS_FINAL)/$(CBS_TOP).def
	@cp $(ORFS_RESULTS)/6_final.gds $(CBS_FINAL)/$(CBS_TOP).gds
