# Layout of the 16-tap derivative by the release's own targets, run in the
# copy with its own build folder: both levels from synthesis to GDS, the
# chain first and the top in a make call of its own, which finds the chain's
# routed views. Every stage runs on D16_THREADS.
D16_THREADS := 6
# the targets that read the copy make it first, unless make signoff has
D16_SRC_TARGET ?= d16-src
D16_MAKE = $(MAKE) -C $(D16_SRC) --no-print-directory BUILD=$(abspath $(D16_BUILD)) \
	FLOW_THREADS=$(D16_THREADS) CHAIN_BACKEND_THREADS=$(D16_THREADS) TOP_THREADS=$(D16_THREADS)

.PHONY: d16-synth d16-place d16-chain d16-top d16-backend d16-layouts
d16-synth: d16-src
	$(D16_MAKE) synth

d16-place: d16-src
	$(D16_MAKE) synth place

d16-chain: d16-src
	$(D16_MAKE) synth-chain place-chain backend-chain

d16-top: d16-chain
	$(D16_MAKE) synth-top place-top
	$(D16_MAKE) backend-top

d16-backend: d16-top

# both levels on a copy that d16-src has already made, which make signoff
# runs beside the other releases' layouts
d16-layouts:
	$(D16_MAKE) synth-chain place-chain backend-chain
	$(D16_MAKE) synth-top place-top
	$(D16_MAKE) backend-top
