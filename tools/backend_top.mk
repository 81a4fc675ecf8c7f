# options of the top's back end that only laypnr takes

# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# 20 ps keeps the spread of the top's registers near 35 ps after routing
export TOP_CTS_TOOL_ARGS = -max_skew 20

# The 1.2 top keeps a bound of its own. With the top synthesized at medium
# effort its rate loop's registers came 73 ps after the generator's
# accumulator that they feed, and 54 ps, which CTS-0911 named, mended that.
# At high effort 20 ps meets setup (+29 ps in the flow), and 54 ps spread the
# top's own registers over 102.7 ps of flat skew against the limit of 100.
export TOP12_CTS_TOOL_ARGS = -max_skew 20

# The SRAM branches of every top keep 20 ps. With 54 ps on them too, the 1.2
# top's weight SRAMs of chain 1 had their clocks 16 ps apart and led the
# chain's flops by only 34.4 ps against 40.
export TOP_SRAM_CTS_TOOL_ARGS = -max_skew 20
