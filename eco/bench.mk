# benches of the patched copy, built and run in a folder of their own
ECO_BENCH_BUILD = $(abspath $(ECO_BUILD))

.PHONY: eco-bench eco-bench-steer eco-bench-model
eco-bench: eco-src
	$(MAKE) -C $(ECO_SRC) bench BUILD=$(ECO_BENCH_BUILD)

eco-bench-steer: eco-src
	$(MAKE) -C $(ECO_SRC) bench-steer BUILD=$(ECO_BENCH_BUILD)

eco-bench-model: eco-src
	$(MAKE) -C $(ECO_SRC) bench-model BUILD=$(ECO_BENCH_BUILD)
