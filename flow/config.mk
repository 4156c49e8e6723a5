# ORFS settings for synthesis of alassio_smi (later stages run flow/*.tcl)

export DESIGN_NAME     = alassio_smi
export DESIGN_NICKNAME = alassio_smi
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE      ?= constraints/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Timing is set by the slow corner. LVT gives flops and clock buffers,
# SLVT is there for the critical paths.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock full-adder map gives rippling adders, so it is left out. The
# stock ABC scripts met timing with 1.7 times the cells of ABC's default
# script (332,144 against 200,094, runs/synth_first.rst), so our own
# synthesis script maps with the default one, Booth multipliers and
# Kogge-Stone carry trees.
export ADDER_MAP_FILE =
export SYNTH_ARGS     =
export SYNTH_SCRIPT   = $(abspath flow/synth.tcl)

# Keep every module so that flops keep their RTL path and the cell count
# can be read by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The scalar table (128 x 36) is built from flops by design, and the root
# seed table is a ROM, so both are above the stock memory limit.
export SYNTH_MEMORY_MAX_BITS = 16384
