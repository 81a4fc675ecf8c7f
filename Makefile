# build/ may be a link to a cache folder; every target writes below it
BUILD ?= build
# taps per chain, as the RTL package sets them
TAPS := $(shell sed -n 's/.*parameter int TAPS = \([0-9]*\).*/\1/p' rtl/spc_pkg.sv)

.PHONY: all
all: help

.PHONY: help
help:
	@echo "make ci           what every landing runs (scripts/ci.sh)"
	@echo "make bench        RTL testbench runs"
	@echo "make synth        synthesis of both levels"
	@echo "make place        chain and top through global placement"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff      views of both levels for chip integration, after make signoff"

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard scripts/*.mk)
include $(wildcard eco/*.mk)
include $(wildcard eco12/*.mk)

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# every level from the synthesized netlists to GDS, ECOs included, the
# release 1.1 ECO on the routed top and the release 1.2 metal-only ECO on
# that, then the whole sign-off of the chain, the top and both ECO'd tops, and
# the project's own checks of every top.
# The top's back end runs in a make call of its own, which finds the chain's
# routed views that the first one wrote. Every check runs, and the target
# fails at the end if any failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth place backend-chain
	$(MAKE) --no-print-directory backend-top
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco12-synth eco12-top
	@status=0; \
	$(SIGNOFF) run signoff/spc_chain.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_chain || status=1; \
	$(SIGNOFF) run signoff/spc_top.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_top || status=1; \
	$(MAKE) -k --no-print-directory measure scan-shift four-state bench-taps || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco12-checks || status=1; \
	exit $$status
