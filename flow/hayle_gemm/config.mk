# ============================================================================
# config.mk
# Synthesis settings of the engine top level
# ============================================================================
export PLATFORM                = asap7
export DESIGN_NAME             = hayle_gemm
export DESIGN_NICKNAME         = hayle_gemm

export VERILOG_FILES           = $(HAYLE_RTL)
export SDC_FILE                = $(HAYLE_ROOT)/constraints/hayle_gemm.sdc
export SYNTH_HDL_FRONTEND      = slang

# Synthesis at the slow corner, mapped for delay
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 937.5
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc

# SRAMs are macros, and the hardened tile a black box
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SYNTH_BLACKBOXES        = hayle_tile

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Routing, for the later stages and the floorplan check
export MAX_ROUTING_LAYER       = M7
