# Tile synthesis

export DESIGN_NAME = wce_tile
export DESIGN_NICKNAME = wce_tile
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(TILE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Slow corner, low Vt first
export CORNER = WC
export ASAP7_USE_VT = $(TILE_VT)

# Fast arithmetic
# The stock adder map (FAx1, HAxp5) gives ripple chains that miss the clock at the slow corner, so map adders through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the datapath units apart, so that paths name their unit and the multipliers keep their own structure.
export SYNTH_HIERARCHICAL = 1

export SKIP_REPORT_METRICS = 1
