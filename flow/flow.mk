# Physical design flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_REPO := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(FLOW_REPO)/build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8

# Partition abstract read by the top: place (before routing), final (routed) or
# eco (after the partition's ECO, the view of record)
FLOW_PARTITION_VIEW ?= place

# Implementation constraints
flow_sdc = $(FLOW_REPO)/constraints/$(1)_flow.sdc

# Partition views for the top
flow_view_dir = $(FLOW_BUILD)/channelizer/abstract_$(FLOW_PARTITION_VIEW)
FLOW_PARTITION_FILES = $(foreach f,channelizer.lef channelizer_slow.lib channelizer_fast.lib \
  channelizer_typ.lib,$(flow_view_dir)/$(f))

# Partition layout that the top's GDS merges
flow_partition_gds = $(FLOW_BUILD)/channelizer/eco/results/6_final.gds

flow_vars_jacksmelt = PARTITION_VIEWS=$(flow_view_dir) PARTITION_GDS=$(flow_partition_gds)

# ORFS steps of one level: $(1) level, $(2) steps, $(3) more variables
flow_orfs = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects NUM_CORES=$(FLOW_CORES) \
  FLOW_SDC=$(call flow_sdc,$(1)) $(flow_vars_$(1)) $(3) $(2)

# Inputs of each stage besides the previous stage
flow_rtl_channelizer = $(shell $(FLOW_DIR)/common/rtl_closure.sh $(FLOW_REPO)/rtl channelizer)
flow_rtl_jacksmelt = $(shell $(FLOW_DIR)/common/rtl_closure.sh $(FLOW_REPO)/rtl jacksmelt channelizer) \
  $(FLOW_PARTITION_FILES)
flow_inputs_synth = $(FLOW_DIR)/common/common.mk $(FLOW_DIR)/$(1)/config.mk \
  $(call flow_sdc,$(1)) $(flow_rtl_$(1))
flow_stage_inputs = $(sort $(wildcard $(FLOW_DIR)/common/$(2)_*.tcl $(FLOW_DIR)/$(1)/$(2)*.tcl))
flow_inputs_floorplan = $(call flow_stage_inputs,$(1),floorplan)
flow_inputs_place = $(call flow_stage_inputs,$(1),place)
flow_inputs_detail = $(call flow_stage_inputs,$(1),detail)
flow_inputs_cts = $(call flow_stage_inputs,$(1),cts)
# The route hook's leaf trim shares the ECO's window guard
flow_inputs_route = $(call flow_stage_inputs,$(1),route) $(wildcard $(FLOW_DIR)/$(1)/eco_window.tcl)
flow_inputs_final = $(call flow_stage_inputs,$(1),final) \
  $(if $(filter jacksmelt,$(1)),$(flow_partition_gds))
flow_inputs_abstract-place = $(FLOW_DIR)/common/abstract.tcl
flow_inputs_abstract = $(FLOW_DIR)/common/abstract.tcl

# ORFS steps of each stage
flow_steps_synth = do-yosys-canonicalize do-yosys do-1_synth
flow_steps_floorplan = do-floorplan
flow_steps_place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
flow_steps_detail = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
flow_steps_cts = do-cts
flow_steps_route = do-route
flow_steps_final = do-finish do-gds

# Stage order
flow_previous_floorplan = synth
flow_previous_place = floorplan
flow_previous_detail = place
flow_previous_cts = detail
flow_previous_route = cts
flow_previous_final = route
flow_previous_abstract-place = detail
flow_previous_abstract = final

.PHONY: flow-always
flow-always:

# Stamp holding the hash of a stage's inputs, rewritten only when it changes:
# $(1) level, $(2) stage
define flow_stamp_rule
$(FLOW_BUILD)/$(1)/stamps/$(2).hash: flow-always \
  $(if $(flow_previous_$(2)),$(FLOW_BUILD)/$(1)/stamps/$(flow_previous_$(2)).hash)
	@mkdir -p $$(dir $$@)
	@new=$$@.$$$$$$$$; \
	( $(if $(flow_previous_$(2)),cat $(FLOW_BUILD)/$(1)/stamps/$(flow_previous_$(2)).hash 2>/dev/null;) \
	  cd $(FLOW_REPO) && sha256sum $$(patsubst $(FLOW_REPO)/%,%,$$(call flow_inputs_$(2),$(1))) ) \
	  | sha256sum > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; \
	else mv $$$$new $$@; echo "flow: $(1) $(2) inputs changed"; fi
endef

# One ORFS stage: $(1) level, $(2) stage
define flow_stage_rule
$(call flow_stamp_rule,$(1),$(2))

$(FLOW_BUILD)/$(1)/stamps/$(2).done: $(FLOW_BUILD)/$(1)/stamps/$(2).hash \
  $(if $(flow_previous_$(2)),$(FLOW_BUILD)/$(1)/stamps/$(flow_previous_$(2)).done)
	@echo "flow: $(1) $(2)"
	$(call flow_before_$(2),$(1))
	$$(call flow_orfs,$(1),$(flow_steps_$(2)))
	$(call flow_after_$(2),$(1))
	@cp $$< $$@

.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(FLOW_BUILD)/$(1)/stamps/$(2).done
endef

# Ring and test clock trees of the top, each in a session of its own; the
# run target reports no failure, so each output is checked
flow_side_tree = rm -f $(FLOW_BUILD)/$(1)/results/$(3) && \
  $(call flow_orfs,$(1),run,CTS_SIDE=$(2) RUN_SCRIPT=$(FLOW_DIR)/$(1)/cts_side.tcl \
    RUN_LOG_NAME_STEM=4_0_$(2)) && test -s $(FLOW_BUILD)/$(1)/results/$(3)
flow_before_cts = $(if $(filter jacksmelt,$(1)),$(call flow_side_tree,$(1),ring,4_0_ring.odb) && \
  $(call flow_side_tree,$(1),test,3_place.odb))

# Placed database and scan chains where the checks look for them
flow_after_place = cp $(FLOW_BUILD)/$(1)/results/3_3_place_gp.odb $(FLOW_BUILD)/$(1)/placed.odb && \
  cp $(FLOW_BUILD)/$(1)/results/scan_chains.json $(FLOW_BUILD)/$(1)/scan_chains.json

# Abstract views, one openroad session per corner: $(1) level, $(2) stage,
# $(3) source stage, $(4) view, $(5) more variables
define flow_abstract_rule
$(call flow_stamp_rule,$(1),$(2))

$(FLOW_BUILD)/$(1)/stamps/$(2).done: $(FLOW_BUILD)/$(1)/stamps/$(2).hash \
  $(FLOW_BUILD)/$(1)/stamps/$(flow_previous_$(2)).done
	@echo "flow: $(1) $(2)"
	@mkdir -p $(FLOW_BUILD)/$(1)/abstract_$(4)
	for corner in fast typ slow; do \
	  $$(call flow_orfs,$(1),run,CORNERS=$$$$corner ABSTRACT_SOURCE=$(3) \
	    ABSTRACT_DIR=$(FLOW_BUILD)/$(1)/abstract_$(4) \
	    RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=$(2)_$$$$corner $(5)) || exit 1; \
	done
	@cp $$< $$@

.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(FLOW_BUILD)/$(1)/stamps/$(2).done
endef

$(foreach level,channelizer jacksmelt,$(foreach stage,synth floorplan place detail cts route final,\
  $(eval $(call flow_stage_rule,$(level),$(stage)))))
$(eval $(call flow_abstract_rule,channelizer,abstract-place,3_place,place))
$(eval $(call flow_abstract_rule,channelizer,abstract,6_final,final))

# The top reads the partition's views
flow_view_stamp_place = abstract-place
flow_view_stamp_final = abstract
flow_view_stamp_eco = abstract-eco
$(FLOW_BUILD)/jacksmelt/stamps/synth.hash: \
  $(FLOW_BUILD)/channelizer/stamps/$(flow_view_stamp_$(FLOW_PARTITION_VIEW)).done

# The top's layout holds the partition's layout after its ECO
$(FLOW_BUILD)/jacksmelt/stamps/final.hash: $(FLOW_BUILD)/channelizer/stamps/eco.done

# Layout pictures: a placed level, and a level's layout of record after its ECO
flow_picture = QT_QPA_PLATFORM=offscreen PICTURE_DB=$(1) PICTURE=$(2) \
  $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit $(FLOW_DIR)/common/picture.tcl

.PHONY: flow-channelizer-picture flow-jacksmelt-picture
flow-channelizer-picture flow-jacksmelt-picture: flow-%-picture: flow-%-place
	$(call flow_picture,$(FLOW_BUILD)/$*/placed.odb,$(FLOW_BUILD)/$*/$*_placed.png)

.PHONY: flow-channelizer-picture-eco flow-jacksmelt-picture-eco
flow-channelizer-picture-eco flow-jacksmelt-picture-eco: flow-%-picture-eco: flow-%-eco
	$(call flow_picture,$(FLOW_BUILD)/$*/eco/results/6_final.odb,$(FLOW_BUILD)/$*/$*_routed.png)

# The top's layout of record with its grid and upper routing hidden, so that
# the partitions, RAMs, keep-out and the logic's Metal2 wiring stand out
flow_plan_hidden = Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
.PHONY: flow-jacksmelt-picture-plan
flow-jacksmelt-picture-plan: flow-jacksmelt-eco
	PICTURE_HIDDEN="$(flow_plan_hidden)" $(call flow_picture,$(FLOW_BUILD)/jacksmelt/eco/results/6_final.odb,$(FLOW_BUILD)/jacksmelt/jacksmelt_plan.png)

# Timing ECO on the routed database: sign-off parasitics of the routed layout,
# the level's own changes in flow/LEVEL/eco*.tcl, then the final report and GDS
FLOW_SIGNOFF ?= signoff
flow_eco_dir = $(FLOW_BUILD)/$(1)/eco
flow_eco_base = $(call flow_eco_dir,$(1))/base
flow_eco_spef = $(call flow_eco_base,$(1))/parasitics
flow_eco_source = $(call flow_eco_dir,$(1))/source
flow_eco_again_file = $(wildcard $(FLOW_DIR)/$(1)/eco_again.tcl)
flow_eco_edits = $(filter-out $(call flow_eco_again_file,$(1)),$(sort $(wildcard $(FLOW_DIR)/$(1)/eco*.tcl)))
flow_inputs_eco = $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/eco_opens.tcl $(FLOW_DIR)/common/eco_opens.py \
  $(call flow_eco_edits,$(1)) $(call flow_eco_again_file,$(1))
flow_previous_eco = final
flow_vars_eco = WORK_HOME=$(call flow_eco_dir,$(1)) RESULTS_DIR=$(call flow_eco_dir,$(1))/results \
  LOG_DIR=$(call flow_eco_dir,$(1))/logs REPORTS_DIR=$(call flow_eco_dir,$(1))/reports \
  OBJECTS_DIR=$(call flow_eco_dir,$(1))/objects FLOW_VARIANT=eco \
  RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
  ECO_SOURCE_DIR=$(call flow_eco_source,$(1)) ECO_EDITS="$(call flow_eco_edits,$(1))" \
  ECO_SPEF="slow $(call flow_eco_spef,$(1))/slow_1p08V_125C.spef fast $(call flow_eco_spef,$(1))/fast_1p32V_m40C.spef"

# A second pass, where the level has a file for it, on the first pass's own
# sign-off parasitics
flow_eco_pass2 = $(call flow_eco_dir,$(1))/pass2
define flow_eco_again
cd $(FLOW_REPO) && $(FLOW_SIGNOFF) run signoff/$(1).toml -j $(FLOW_CORES) --only parasitics \
	  -D results=$(call flow_eco_dir,$(1))/results --out $(call flow_eco_pass2,$(1))
	$(call flow_orfs,$(1),run do-6_report do-gds,$(call flow_vars_eco,$(1)) RUN_LOG_NAME_STEM=6_0_eco_pass2 \
	  ECO_SOURCE_DIR=$(call flow_eco_dir,$(1))/results ECO_EDITS="$(call flow_eco_again_file,$(1))" \
	  ECO_SPEF="slow $(call flow_eco_pass2,$(1))/parasitics/slow_1p08V_125C.spef fast $(call flow_eco_pass2,$(1))/parasitics/fast_1p32V_m40C.spef")
endef

define flow_eco_rule
$(call flow_stamp_rule,$(1),eco)

$(FLOW_BUILD)/$(1)/stamps/eco.done: $(FLOW_BUILD)/$(1)/stamps/eco.hash \
  $(FLOW_BUILD)/$(1)/stamps/final.done
	@echo "flow: $(1) eco"
	rm -rf $(call flow_eco_dir,$(1))
	$$(call flow_orfs,$(1),run,RUN_SCRIPT=$(FLOW_DIR)/common/eco_opens.tcl RUN_LOG_NAME_STEM=6_0_opens \
	  ECO_OPENS_DIR=$(call flow_eco_source,$(1)))
	cd $(FLOW_REPO) && $(FLOW_SIGNOFF) run signoff/$(1).toml -j $(FLOW_CORES) --only parasitics \
	  -D results=$(call flow_eco_source,$(1)) --out $(call flow_eco_base,$(1))
	$$(call flow_orfs,$(1),run do-6_report $(if $(call flow_eco_again_file,$(1)),,do-gds),$(call flow_vars_eco,$(1)))
	$(if $(call flow_eco_again_file,$(1)),$$(call flow_eco_again,$(1)))
	@cp $$< $$@

.PHONY: flow-$(1)-eco
flow-$(1)-eco: $(FLOW_BUILD)/$(1)/stamps/eco.done
endef

$(eval $(call flow_eco_rule,channelizer))
$(eval $(call flow_eco_rule,jacksmelt))

# Partition views after the ECO, which sign-off at the top reads
flow_previous_abstract-eco = eco
flow_inputs_abstract-eco = $(FLOW_DIR)/common/abstract.tcl
$(eval $(call flow_abstract_rule,channelizer,abstract-eco,6_final,eco,\
  RESULTS_DIR=$(FLOW_BUILD)/channelizer/eco/results LOG_DIR=$(FLOW_BUILD)/channelizer/eco/logs))

# The top's ECO stage extracts the top with the partition's views after its ECO
$(FLOW_BUILD)/jacksmelt/stamps/eco.hash: $(FLOW_BUILD)/channelizer/stamps/abstract-eco.done
