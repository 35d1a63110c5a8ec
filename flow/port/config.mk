# ============================================================================
# config.mk : ORFS synthesis settings of the port partitions
# ============================================================================

# mk/port.mk passes PORT_DESIGN (port_west or port_south), PORT_VERILOG and
# PORT_SDC on the command line.

export DESIGN_NAME           = $(PORT_DESIGN)
export DESIGN_NICKNAME       = $(PORT_DESIGN)

include $(dir $(DESIGN_CONFIG))../common/orfs.mk

export VERILOG_FILES         = $(PORT_VERILOG)
export SDC_FILE              = $(PORT_SDC)

# Targets the core clock, the fastest of the four
export ABC_CLOCK_PERIOD_IN_PS = 889
