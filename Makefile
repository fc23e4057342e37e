# Jacksmelt-CHN

.DEFAULT_GOAL := all

SIGNOFF ?= signoff
CORES ?= 8
FLOW_CORES ?= $(CORES)
FLOW_BUILD ?= $(CURDIR)/build/flow
CHECKS ?= build/signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
# RECORD=--record renews runs/signoff.csv from the whole sign-off runs
RECORD ?=
LEVELS = channelizer jacksmelt

include flow/flow.mk
include flow/views.mk

.PHONY: all ci bench early signoff floorplan-check

all: signoff

# Static drop of each grid after placement
# The flow's own analysis, with each level's cells carrying the power that its last
# sign-off measured (signoff-chan-3: 75.1 mW in the partition; signoff-top-5: 78.2 mW
# in the top's own cells, 6.6 mW in each partition under the shift load of
# channelizer-shift), judged against each level's share of the drop.
GRID_DROP = build/scripts/grid_drop
.PHONY: grid-drop grid-drop-channelizer grid-drop-jacksmelt grid-drop-jacksmelt-shift
grid-drop: grid-drop-channelizer grid-drop-jacksmelt grid-drop-jacksmelt-shift

grid-drop-channelizer: flow-channelizer-detail
	GRID_LEVEL=channelizer GRID_DB=$(FLOW_BUILD)/channelizer/results/3_place.odb \
	  GRID_OUT=$(GRID_DROP)/channelizer GRID_OWN_MW=75.1 GRID_LIMIT_PCT=0.3 \
	  openroad -no_init -no_splash -threads $(CORES) -exit scripts/grid_drop.tcl

# The top is placed on the partition's views after its ECO, as for its sign-off:
# $(1) output folder, $(2) own power, $(3) power of each partition
define grid_drop_top
	$(MAKE) --no-print-directory FLOW_PARTITION_VIEW=eco flow-jacksmelt-detail
	GRID_LEVEL=jacksmelt GRID_DB=$(FLOW_BUILD)/jacksmelt/results/3_place.odb \
	  GRID_PARTITION_LIB=$(FLOW_BUILD)/channelizer/abstract_eco/channelizer_typ.lib \
	  GRID_OUT=$(GRID_DROP)/$(1) GRID_OWN_MW=$(2) GRID_PARTITION_MW=$(3) GRID_LIMIT_PCT=1.3 \
	  openroad -no_init -no_splash -threads $(CORES) -exit scripts/grid_drop.tcl
endef

grid-drop-jacksmelt:
	$(call grid_drop_top,jacksmelt,78.2,75.1)

grid-drop-jacksmelt-shift:
	$(call grid_drop_top,jacksmelt-shift,13.6,6.6)

# Bench and structure of the sources
.PHONY: $(LEVELS:%=bench-%)
bench: $(LEVELS:%=bench-%)

$(LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CORES) --only $(BENCH_CHECKS) --out $(CHECKS)/$*-bench

# Constraints before routing
.PHONY: early-channelizer early-jacksmelt
early: early-channelizer early-jacksmelt

early-channelizer: flow-channelizer-place
	$(SIGNOFF) run signoff/channelizer.toml -j $(CORES) --early $(FLOW_BUILD)/channelizer/placed.odb \
	  --out $(CHECKS)/channelizer-early

early-jacksmelt: flow-jacksmelt-place
	$(SIGNOFF) run signoff/jacksmelt.toml -j $(CORES) -D block=$(FLOW_BUILD)/channelizer \
	  -D block_view=$(FLOW_PARTITION_VIEW) --early $(FLOW_BUILD)/jacksmelt/placed.odb \
	  --out $(CHECKS)/jacksmelt-early

# Floorplan against the plan
.PHONY: floorplan-check-channelizer floorplan-check-jacksmelt
floorplan-check: floorplan-check-channelizer floorplan-check-jacksmelt

floorplan-check-channelizer: flow-channelizer-place
	openroad -python -exit scripts/check_floorplan.py channelizer \
	  $(FLOW_BUILD)/channelizer/placed.odb flow/channelizer/config.mk

floorplan-check-jacksmelt: flow-jacksmelt-place
	openroad -python -exit scripts/check_floorplan.py jacksmelt \
	  $(FLOW_BUILD)/jacksmelt/placed.odb flow/jacksmelt/config.mk

# Sign-off of every level, both workloads
# Each level runs all of its checks, and fails at the end if any of them failed.
# The partition's sign-off runs beside the top's layout, which needs only the
# partition's views; the top's sign-off reads the partition's reports.
.PHONY: $(LEVELS:%=signoff-%) layout-jacksmelt release
signoff:
	@status=0; \
	$(MAKE) --no-print-directory flow-channelizer-eco flow-channelizer-abstract flow-channelizer-abstract-eco && \
	$(MAKE) --no-print-directory -j 2 signoff-channelizer layout-jacksmelt || status=1; \
	$(MAKE) --no-print-directory signoff-jacksmelt || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

layout-jacksmelt: flow-channelizer-eco flow-channelizer-abstract-eco
	$(MAKE) --no-print-directory FLOW_PARTITION_VIEW=eco flow-jacksmelt-eco

# Release bars at each level on the layouts of record, beside the hand-off views
.PHONY: $(LEVELS:%=release-%)
release:
	$(MAKE) --no-print-directory -j 3 $(LEVELS:%=release-%) views picture

# Pictures of the top's layout of record
.PHONY: picture
picture: layout-jacksmelt
	$(MAKE) --no-print-directory FLOW_PARTITION_VIEW=eco flow-jacksmelt-picture-eco flow-jacksmelt-picture-plan

$(LEVELS:%=release-%): release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CORES) --release --out $(CHECKS)/$*-release

signoff-channelizer: flow-channelizer-eco flow-channelizer-abstract flow-channelizer-abstract-eco
	status=0; \
	$(SIGNOFF) run signoff/channelizer.toml -j $(CORES) $(RECORD) || status=1; \
	$(SIGNOFF) run signoff/channelizer.toml -j $(CORES) -D load=shift -D workload=shift \
	  --only power,ir --out $(CHECKS)/channelizer-shift || status=1; \
	openroad -python -exit scripts/check_floorplan.py channelizer \
	  $(FLOW_BUILD)/channelizer/placed.odb flow/channelizer/config.mk || status=1; \
	exit $$status

# The top is laid out again on the partition's views after its ECO
signoff-jacksmelt: layout-jacksmelt
	status=0; \
	$(SIGNOFF) run signoff/jacksmelt.toml -j $(CORES) $(RECORD) || status=1; \
	python3 scripts/shift_load_config.py --report $(CHECKS)/channelizer-shift/report.json \
	  --out $(CHECKS)/jacksmelt_shift.toml && \
	$(SIGNOFF) run $(CHECKS)/jacksmelt_shift.toml -j $(CORES) -D load=shift -D workload=shift \
	  --only power,ir --out $(CHECKS)/jacksmelt-shift || status=1; \
	openroad -python -exit scripts/check_floorplan.py jacksmelt \
	  $(FLOW_BUILD)/jacksmelt/placed.odb flow/jacksmelt/config.mk || status=1; \
	exit $$status

# Own checks: what sign-off does not measure
# Each needs the levels' sign-off runs (netlists, parasitics, IR figures) and fails on a missing input.
.PHONY: own-checks reset-x ring-resets scan-shift-channelizer scan-shift-jacksmelt scan-inputs chains flat-timing shift-phases ir-sum
.PHONY: antenna-strict antenna-cases
own-checks:
	@status=0; \
	for check in reset-x ring-resets scan-shift-channelizer scan-shift-jacksmelt scan-inputs chains flat-timing shift-phases ir-sum antenna-strict; do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "own-checks: $$check FAILED"; }; \
	done; \
	exit $$status

reset-x:
	python3 scripts/reset_x.py

# Ring handshake under a reset of either domain alone, on the RTL
ring-resets:
	python3 scripts/ring_resets.py

scan-shift-channelizer:
	python3 scripts/scan_shift.py channelizer

scan-shift-jacksmelt:
	python3 scripts/scan_shift.py jacksmelt

scan-inputs:
	python3 scripts/scan_inputs.py

chains:
	python3 scripts/chains.py

flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

shift-phases:
	sta -no_init -no_splash -exit scripts/shift_phases.tcl

ir-sum:
	python3 scripts/ir_sum.py

# Antenna ratios of each level's layout with drivers counted only where they join
.PHONY: $(LEVELS:%=antenna-strict-%)
antenna-strict: $(LEVELS:%=antenna-strict-%)

$(LEVELS:%=antenna-strict-%): antenna-strict-%:
	python3 scripts/antenna_strict.py --gds build/flow/$*/eco/results/6_final.gds --top $* \
	  --out build/scripts/antenna_strict_$*

# The strict antenna check on three one-gate layouts, two of which must fail
PYTHON_EXE ?= python3
antenna-cases:
	$(PYTHON_EXE) scripts/antenna_cases.py

# Clock arrivals at every register, flat, func and capture at both corners (a figure, not a check)
.PHONY: clock-arrivals
clock-arrivals:
	sta -no_init -no_splash -exit scripts/clock_arrivals.tcl

# Results document from the runs named in runs/record.toml
.PHONY: results
results:
	python3 scripts/results.py

# The other legal channel count
# The bench and a partition synthesis run on a copy of the RTL whose package sets CHANNELS_OTHER.
CHANNELS_OTHER = 64
OTHER_DIR = build/channels$(CHANNELS_OTHER)
.PHONY: channels-other
channels-other:
	rm -rf $(OTHER_DIR)
	mkdir -p $(OTHER_DIR)
	cp -r rtl $(OTHER_DIR)/rtl
	sed -i 's/localparam int CHANNELS = [0-9]*;/localparam int CHANNELS = $(CHANNELS_OTHER);/' $(OTHER_DIR)/rtl/jacksmelt_pkg.sv
	grep -q 'localparam int CHANNELS = $(CHANNELS_OTHER);' $(OTHER_DIR)/rtl/jacksmelt_pkg.sv
	sed 's#"rtl/#"$(OTHER_DIR)/rtl/#' designs/jacksmelt.json > $(OTHER_DIR)/jacksmelt.json
	sed 's#^design = .*#design = "$(OTHER_DIR)/jacksmelt.json"#' signoff/jacksmelt.toml > $(OTHER_DIR)/jacksmelt.toml
	$(SIGNOFF) run $(OTHER_DIR)/jacksmelt.toml -j $(CORES) --only bench --out $(OTHER_DIR)/bench
	cd $(OTHER_DIR) && yosys -q -l synth.log -p "read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang --top channelizer -y rtl --libext .sv rtl/jacksmelt_pkg.sv rtl/channelizer.sv; \
	  chformal -remove; synth -top channelizer; stat"
	grep -m1 -E '^ +[0-9]+ cells$$' $(OTHER_DIR)/synth.log | sed 's/^ */channels-other: partition at $(CHANNELS_OTHER) channels, /'

# Continuous integration
# Every step runs even after a failure, and the count goes to $(CHECKS)/ci.result.
CI_STEPS = bench-channelizer bench-jacksmelt channels-other reset-x ring-resets flow-channelizer-place early-channelizer \
  floorplan-check-channelizer flow-jacksmelt-place early-jacksmelt floorplan-check-jacksmelt

ci:
	@mkdir -p $(CHECKS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CHECKS)/ci.result; \
	test $$failed -eq 0
