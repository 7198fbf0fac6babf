# The tree builder bounds skew and register slew only when asked. It also copies gates in the clock
# network, the clock muxes among them, which would split each tree's root and leave the delay added at
# the lite_clk root on part of its registers, so copies are refused.
set tree_options [list -max_skew $clock_skew_limit -max_slew $clock_slew_target -no_gate_clones]
