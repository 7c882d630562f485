# foe, ASAP7 with M8 and M9 removed

export FLOW_HOME ?= /opt/orfs/flow
export FOE_BUILD ?= build/foe
export FOE_TECH ?= build/tech
THREADS ?= 8
FFT_MULTS ?= 1

# RTL from design.json, without the simulation models
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(filter-out models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
else
RTL_FILES ?= $(wildcard rtl/*.v)
endif

# Cells that neither synthesis nor repair may use
# The small x1p and xp sizes follow the kit's own list, against congestion. DFFHQx4 and the
# reset, negative-edge and latch cells have no scan twin among the SDFH cells.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL*
export FOE_DONT_USE = $(DONT_USE)

.PHONY: all tech synth clean
all: synth

include flow/stage.mk
-include flow/back.mk
-include flow/route.mk
-include scripts/own.mk

# Full sign-off from a clean checkout: the flow to GDS, the signoff command and our own checks
# The scan chains are shifted in the final netlist, which clock-tree and route repairs have changed.
.PHONY: signoff
signoff: $(FOE_BUILD)/final.gds $(FOE_BUILD)/final.v signoff/power_sources.toml
	@status=0; \
	signoff run signoff/foe.toml --out build/signoff/foe || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_DB=$(FOE_BUILD)/final.v || status=1; \
	exit $$status

# Landing checks, as .ci/run calls them
.PHONY: ci
ci:
	scripts/ci.sh

# The top-level bench at FFT_MULTS, every run of design.json, in build/bench/fft<N>
.PHONY: bench
bench:
	FFT_MULTS=$(FFT_MULTS) scripts/bench.sh

tech: $(TECH_FILES)

synth: $(FOE_BUILD)/1_synth.v

clean:
	rm -rf $(FOE_BUILD) $(FOE_TECH)
