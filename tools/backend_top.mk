# options of the top's back end that only laypnr takes

# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# 20 ps keeps the spread of the top's registers near 35 ps after routing
export TOP_CTS_TOOL_ARGS = -max_skew 20

# On the 1.2 top the builder keeps 45 ps back for skew on purpose, which takes
# up the limit of 20 ps (CTS-0911), and the routed tree put the rate loop's
# registers 73 ps after the generator's accumulator that they feed. With the
# 54 ps that the message names, its tree left setup +16.0 ps and hold
# +10.4 ps at sign-off on the placement of run r32. The tops of 2.0 and 2.1
# keep 20 ps, since 54 raised their flat skew to 95 and 91 ps by the flow's
# estimate with no gain in setup.
export TOP12_CTS_TOOL_ARGS = -max_skew 54
