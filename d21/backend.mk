# Layout of release 2.1 by the release's own targets, run in the copy with its
# own build folder: both levels from synthesis to GDS, the chain first and the
# top in a make call of its own, which finds the chain's routed views. Every
# stage runs on D21_THREADS.
D21_THREADS := 6
# the targets that read the copy make it first, unless make signoff has
D21_SRC_TARGET ?= d21-src
D21_MAKE = $(MAKE) -C $(D21_SRC) --no-print-directory BUILD=$(abspath $(D21_BUILD)) \
	FLOW_THREADS=$(D21_THREADS) CHAIN_BACKEND_THREADS=$(D21_THREADS) TOP_THREADS=$(D21_THREADS)

.PHONY: d21-synth d21-place d21-chain d21-top d21-layouts
d21-synth: $(D21_SRC_TARGET)
	$(D21_MAKE) synth

d21-place: $(D21_SRC_TARGET)
	$(D21_MAKE) synth place

d21-chain: $(D21_SRC_TARGET)
	$(D21_MAKE) synth-chain place-chain backend-chain

d21-top: d21-chain
	$(D21_MAKE) synth-top place-top
	$(D21_MAKE) backend-top

# both levels on a copy that d21-src has already made, which make signoff
# runs beside the other releases' layouts
d21-layouts:
	$(D21_MAKE) synth-chain place-chain backend-chain
	$(D21_MAKE) synth-top place-top
	$(D21_MAKE) backend-top
