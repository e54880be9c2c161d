# ============================================================================
# config.mk
# Synthesis settings of the hardened tile
# ============================================================================
export PLATFORM                = asap7
export DESIGN_NAME             = hayle_tile
export DESIGN_NICKNAME         = hayle_tile

export VERILOG_FILES           = $(HAYLE_RTL)
export SDC_FILE                = $(HAYLE_ROOT)/constraints/hayle_tile.sdc
export SYNTH_HDL_FRONTEND      = slang

# Synthesis at the slow corner, mapped for delay
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 937.5
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc

# Lanes keep their names, so that the floorplan can band them
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Routing, for the later stages and the floorplan check
export MAX_ROUTING_LAYER       = M6
