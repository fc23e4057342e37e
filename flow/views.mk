# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORES ?= 4
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

# Sign-off runs that give the netlists and parasitics, one folder per level.
# Left empty, the views run sign-off's extraction on the layouts of record
# themselves. VIEWS_SIGNOFF=build/signoff takes the last whole sign-off runs,
# which must have read the same layouts.
VIEWS_SIGNOFF ?=

# Run named in the headers of the constraints
VIEWS_RUN ?= make views at commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),$(views_space)with local changes) on $(shell date -u '+%Y-%m-%d %H:%M UTC')
views_space := $(subst ,, )

views_corners = slow typ fast
views_modes = func shift capture
views_spef_slow = slow_1p08V_125C
views_spef_typ = typ_1p20V_25C
views_spef_fast = fast_1p32V_m40C

views_results = $(FLOW_BUILD)/$(1)/eco/results
views_layout = $(FLOW_BUILD)/$(1)/stamps/eco.done
views_run = $(if $(VIEWS_SIGNOFF),$(VIEWS_SIGNOFF)/$(1),$(VIEWS_WORK)/$(1)/signoff)
views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _lvs.v \
  $(foreach corner,$(views_corners),_$(corner).lib _$(views_spef_$(corner)).spef) \
  $(foreach mode,$(views_modes),_$(mode).sdc))
views_checks = $(VIEWS_WORK)/$(1)/corners.done $(VIEWS_WORK)/$(1)/pin_clearance.done \
  $(foreach corner,$(views_corners),$(VIEWS_WORK)/$(1)/flat_$(corner).done)

# The top reads the partition's views, and sign-off at the top its abstract
views_below_jacksmelt = channelizer
views_signoff_jacksmelt = -D block=$(FLOW_BUILD)/channelizer
views_block_jacksmelt = $(FLOW_BUILD)/channelizer/stamps/abstract-eco.done

# One tool run, its log in the work folder, its own progress on the screen:
# $(1) log, $(2) command
views_logged = echo "views: making $$@"; mkdir -p $(dir $(1)) && { $(2); } > $(1) 2>&1; status=$$$$?; \
  grep -h '^views:' $(1); \
  if [ $$$$status -ne 0 ]; then tail -n 15 $(1); rm -f $$@; echo "views: $$@ FAILED, log in $(1)"; fi; \
  exit $$$$status
views_env = FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)/$(1) VIEWS_LEVEL=$(1) \
  VIEWS_ODB=$(call views_results,$(1))/6_final.odb
views_openroad = openroad -no_init -no_splash -threads 1 -exit scripts/views

# Views of one level: $(1) level
define views_level_rule
.PHONY: views-$(1)
views-$(1): $(call views_files,$(1)) $(call views_checks,$(1))

# Extract the layout of record
$(VIEWS_WORK)/$(1)/signoff/report.json: signoff/$(1).toml $(call views_layout,$(1)) $(views_block_$(1))
	rm -rf $(VIEWS_WORK)/$(1)/signoff
	$(SIGNOFF) run signoff/$(1).toml -j $(VIEWS_CORES) --only parasitics \
	  -D results=$(call views_results,$(1)) $(views_signoff_$(1)) --out $(VIEWS_WORK)/$(1)/signoff

# Copy the netlists and parasitics of that run
$(VIEWS_WORK)/$(1)/extracted.done: scripts/views/extracted.py $(call views_run,$(1))/report.json $(call views_layout,$(1))
	@mkdir -p $(VIEWS_DIR)/$(1)
	@$(call views_logged,$(VIEWS_WORK)/$(1)/extracted.log,python3 scripts/views/extracted.py $(1) \
	  $(call views_run,$(1)) $(call views_results,$(1))/6_final.odb $(VIEWS_DIR)/$(1))
	@touch $$@

$(addprefix $(VIEWS_DIR)/$(1)/$(1),.v _lvs.v $(foreach corner,$(views_corners),_$(views_spef_$(corner)).spef)): \
  $(VIEWS_WORK)/$(1)/extracted.done
	@test -s $$@ || { echo "views: $$@ is missing, remove $$< and run again"; exit 1; }

# Stream the layout with its partitions and RAMs
$(VIEWS_DIR)/$(1)/$(1).gds: scripts/views/gds.py $(call views_layout,$(1)) $(foreach below,$(views_below_$(1)),$(VIEWS_DIR)/$(below)/$(below).gds)
	@mkdir -p $(VIEWS_DIR)/$(1)
	@$(call views_logged,$(VIEWS_WORK)/$(1)/gds.log,$(VIEWS_PYTHON) scripts/views/gds.py $(1) \
	  $(call views_results,$(1))/6_final.gds $$@ $(VIEWS_STDCELL_GDS) $$(filter %.gds,$$^))

# Write the abstract
$(VIEWS_DIR)/$(1)/$(1).lef: scripts/views/abstract.tcl scripts/views/common.tcl $(call views_layout,$(1))
	@mkdir -p $(VIEWS_DIR)/$(1)
	@$(call views_logged,$(VIEWS_WORK)/$(1)/lef.log,$(call views_env,$(1)) VIEWS_OUTPUT=$$@ \
	  $(views_openroad)/abstract.tcl)

# Check that every pin clears the obstructions of its own layer
$(VIEWS_WORK)/$(1)/pin_clearance.done: scripts/views/pin_clearance.tcl scripts/views/common.tcl $(VIEWS_DIR)/$(1)/$(1).lef
	@$(call views_logged,$(VIEWS_WORK)/$(1)/pin_clearance.log,$(call views_env,$(1)) VIEWS_LEF=$(VIEWS_DIR)/$(1)/$(1).lef \
	  $(views_openroad)/pin_clearance.tcl)
	@touch $$@

# Write each timing view in a session of its own
$(VIEWS_DIR)/$(1)/$(1)_%.lib: scripts/views/timing_model.tcl scripts/views/common.tcl $(call views_layout,$(1)) $(VIEWS_WORK)/$(1)/extracted.done \
  $(foreach below,$(views_below_$(1)),$(VIEWS_DIR)/$(below)/$(below)_%.lib)
	@$(call views_logged,$(VIEWS_WORK)/$(1)/lib_$$*.log,$(call views_env,$(1)) VIEWS_CORNER=$$* VIEWS_OUTPUT=$$@ \
	  VIEWS_FLOW_SDC=$(call views_results,$(1))/6_final.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$$(views_spef_$$*).spef $(views_openroad)/timing_model.tcl)

$(VIEWS_WORK)/$(1)/corners.done: scripts/views/liberty.py $(foreach corner,$(views_corners),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib)
	@$(call views_logged,$(VIEWS_WORK)/$(1)/corners.log,python3 scripts/views/liberty.py $(1) $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1))
	@touch $$@

# Resolve each mode's constraints, then check them against the committed ones
$(VIEWS_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc scripts/views/constraints.tcl scripts/views/common.tcl \
  $(call views_layout,$(1)) $(VIEWS_WORK)/$(1)/extracted.done \
  $(foreach below,$(views_below_$(1)),$(foreach corner,$(views_corners),$(VIEWS_DIR)/$(below)/$(below)_$(corner).lib))
	@$(call views_logged,$(VIEWS_WORK)/$(1)/sdc_$$*.log,$(call views_env,$(1)) VIEWS_MODE=$$* VIEWS_OUTPUT=$$@ \
	  VIEWS_SOURCE_SDC=$$< VIEWS_PARASITICS=$(call views_run,$(1))/parasitics VIEWS_RUN="$$(VIEWS_RUN)" \
	  VIEWS_ODB_LABEL="$(call views_results,$(1))/6_final.odb (sha256 $$$$(sha256sum $(call views_results,$(1))/6_final.odb | cut -c1-12))" \
	  $(views_openroad)/constraints.tcl && \
	  $(call views_env,$(1)) VIEWS_MODE=$$* VIEWS_OUTPUT=$$@ VIEWS_CHECK=1 \
	  VIEWS_PARASITICS=$(call views_run,$(1))/parasitics $(views_openroad)/constraints.tcl)

# Read the parasitics flat, as the flat timing script does
$(VIEWS_WORK)/$(1)/flat_%.done: scripts/views/flat_parasitics.tcl scripts/views/common.tcl $(VIEWS_WORK)/$(1)/extracted.done \
  $(foreach below,$(views_below_$(1)),$(VIEWS_WORK)/$(below)/extracted.done)
	@$(call views_logged,$(VIEWS_WORK)/$(1)/flat_$$*.log,$(call views_env,$(1)) VIEWS_CORNER=$$* \
	  sta -no_init -no_splash -exit scripts/views/flat_parasitics.tcl)
	@touch $$@
endef

$(foreach level,channelizer jacksmelt,$(eval $(call views_level_rule,$(level))))

# Every view of both levels, and their digests
# The top's layout of record is laid out on the partition's views after its ECO, as
# make signoff-jacksmelt lays it out, so the flow stamps are read with those.
VIEWS_PARTITION_VIEW ?= eco
ifneq ($(filter views-jacksmelt views-all,$(MAKECMDGOALS)),)
ifneq ($(FLOW_PARTITION_VIEW),$(VIEWS_PARTITION_VIEW))
$(error the top's views need FLOW_PARTITION_VIEW=$(VIEWS_PARTITION_VIEW), which make views gives)
endif
endif

.PHONY: views views-all
views:
	@$(MAKE) --no-print-directory FLOW_PARTITION_VIEW=$(VIEWS_PARTITION_VIEW) VIEWS_RUN="$(VIEWS_RUN)" views-all

views-all: views-channelizer views-jacksmelt
	@cd $(VIEWS_DIR) && sha256sum $(foreach level,channelizer jacksmelt,$(patsubst $(VIEWS_DIR)/%,%,$(call views_files,$(level)))) > views.sha256
	@echo "views: every view of both levels in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && ls -l $(foreach level,channelizer jacksmelt,$(patsubst $(VIEWS_DIR)/%,%,$(call views_files,$(level))))
