# ============================================================================
# config.mk : ORFS synthesis settings of the saponite top
# ============================================================================

# mk/top.mk passes SAPONITE_VERILOG, SAPONITE_SDC, SAPONITE_SRAM_LEFS and
# SAPONITE_SRAM_LIBS on the command line.

export DESIGN_NAME           = saponite
export DESIGN_NICKNAME       = saponite

include $(dir $(DESIGN_CONFIG))../common/orfs.mk

export VERILOG_FILES         = $(SAPONITE_VERILOG)
export SDC_FILE              = $(SAPONITE_SDC)

# The partitions are black boxes from their RTL port lists, so synthesis
# waits for no port layout. The SRAMs enter as Liberty cells.
export SYNTH_BLACKBOXES      = port_west port_south
export ADDITIONAL_LEFS       = $(SAPONITE_SRAM_LEFS)
export ADDITIONAL_LIBS       = $(SAPONITE_SRAM_LIBS)

export ABC_CLOCK_PERIOD_IN_PS = 889
