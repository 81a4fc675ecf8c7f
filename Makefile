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
include $(wildcard d16/*.mk)
include $(wildcard d21/*.mk)

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci.sh

# Every delivered release from the synthesized netlists to GDS, then its
# sign-off and the project's own checks: release 1.2, whose top is laid out
# anew in its copy around the main build's chain (eco12/*.mk), release 2.0
# (d16/*.mk) and its power recovery, release 2.1 (d21/*.mk), each from its own
# copy and build folder. The main build takes both levels through placement
# and the chain to its routed views and sign-off. A lock lets one sign-off
# run at a time. Every check runs, and the target fails at the end if any
# failed. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOCK = flock $(abspath $(BUILD))/signoff.lock $(SIGNOFF)

.PHONY: signoff signoff-releases signoff-derivative signoff-recovery
signoff:
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory d16-src d21-src
	$(MAKE) -j3 --no-print-directory signoff-releases signoff-derivative signoff-recovery

signoff-releases:
	$(MAKE) -j1 --no-print-directory synth place backend-chain
	$(MAKE) -j1 --no-print-directory eco12-layouts ECO12_SRC_TARGET=
	@status=0; \
	$(SIGNOFF_LOCK) run signoff/spc_chain.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/spc_chain || status=1; \
	$(MAKE) -j1 --no-print-directory eco12-checks SIGNOFF="$(SIGNOFF_LOCK)" ECO12_SRC_TARGET= || status=1; \
	$(MAKE) -j1 --no-print-directory eco12-bench-taps ECO12_SRC_TARGET= || status=1; \
	exit $$status

signoff-derivative:
	$(MAKE) -j1 --no-print-directory d16-layouts
	$(MAKE) -j1 --no-print-directory d16-checks SIGNOFF="$(SIGNOFF_LOCK)" D16_SRC_TARGET=

signoff-recovery:
	$(MAKE) -j1 --no-print-directory d21-layouts
	$(MAKE) -j1 --no-print-directory d21-checks SIGNOFF="$(SIGNOFF_LOCK)" D21_SRC_TARGET=
