# Top synthesis

export DESIGN_NAME = wce_top
export DESIGN_NICKNAME = wce_top
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Slow corner, low Vt first
export CORNER = WC
export ASAP7_USE_VT = $(TOP_VT)

# Fast arithmetic
# The stock adder map gives ripple chains that miss the clock at the slow corner, so map adders through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Register copies
export SYNTH_CANONICALIZE_TCL = $(TOP_KEEP_TCL)

# Hardened tile and SRAMs
# The tile enters through its abstract alone. Read as RTL and black-boxed, it would keep its
# local parameters on every instance, which the netlist reader of OpenROAD refuses.
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
                         $(TILE_ABSTRACT_LEF)
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
                         $(TILE_ABSTRACT_LIB)

export SKIP_REPORT_METRICS = 1
