# Kept register copies

# Split every register marked (* keep *) into single-bit flops that keep the mark. Merged, the
# per-row copies of the stall, the tile reset and other spine registers would become one flop
# that drives the whole array.
yosys proc
yosys simplemap {t:$*ff* a:keep %i}
yosys select -count {t:$_*FF*_ a:keep %i}
