# options of the top's back end that only laypnr takes

# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# 20 ps keeps the spread of the top's registers near 35 ps after routing
export TOP_CTS_TOOL_ARGS = -max_skew 20

# On the 1.2 top the builder keeps 45 ps back for skew on purpose, which takes
# up the limit of 20 ps (CTS-0911), and the routed tree put the rate loop's
# registers 73 ps after the generator's accumulator that they feed. Its
# register tree takes the 54 ps that the message names. The tops of 2.0 and
# 2.1 keep 20 ps, since 54 raised their flat skew to 95 and 91 ps by the
# flow's estimate with no gain in setup.
export TOP12_CTS_TOOL_ARGS = -max_skew 54

# The SRAM branches of every top keep 20 ps. With 54 ps on them too, the 1.2
# top's weight SRAMs of chain 1 had their clocks 16 ps apart and led the
# chain's flops by only 34.4 ps against 40.
export TOP_SRAM_CTS_TOOL_ARGS = -max_skew 20
