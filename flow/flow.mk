# Layout stages

BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Layout pictures come from OpenROAD's viewer, offscreen
VIEW_RUN ?= openroad -no_splash -exit

LAYOUT_LEVELS := tte_cluster lazulite_tte
NETLIST_tte_cluster ?= $(BUILD_ROOT)/tte_cluster/1_synth.v
NETLIST_lazulite_tte ?= $(BUILD_ROOT)/lazulite_tte/1_synth.v
SDC_tte_cluster ?= constraints/tte_cluster.func.sdc
SDC_lazulite_tte ?= constraints/lazulite_tte.func.sdc

FLOW_COMMON := flow/lib/start.tcl flow/lib/query.tcl flow/lib/save.tcl \
  flow/lib/pins.tcl flow/lib/inputs.tcl
BLOCK_VIEWS_lazulite_tte := $(addprefix $(BUILD_ROOT)/tte_cluster/tte_cluster, .lef _ss.lib _tt.lib _ff.lib)

# Run one stage of one level: level, stage, stage inputs
define layout_stage
$(BUILD_ROOT)/$(1)/$(2).sha: FORCE $(filter $(BUILD_ROOT)/%,$(3)) $$(BLOCK_VIEWS_$(1))
	@scripts/stamp.sh $$@ $(3) $(FLOW_COMMON) flow/lib/$(2).tcl flow/$(1)/setup.tcl \
	  $$(SDC_$(1)) $$(BLOCK_VIEWS_$(1)) --vars $$(PNR_RUN) $$(FLOW_HOME)

$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/$(2).sha
	@echo "layout: $(1) $(2)"
	@cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  NETLIST=$$(abspath $$(NETLIST_$(1))) SDC=$$(abspath $$(SDC_$(1))) $(4) \
	  $$(PNR_RUN) $(CURDIR)/flow/lib/$(2).tcl > $(2).log 2>&1 \
	  || { tail -n 40 $(2).log; echo "layout: $(1) $(2) failed, see $(BUILD_ROOT)/$(1)/$(2).log"; exit 1; }
	@grep -E '^(floorplan|scan|saved|3_2)' $(BUILD_ROOT)/$(1)/$(2).log || true
endef

# Define each level's stages
define layout_level
$(call layout_stage,$(1),2_1_floorplan,$$(NETLIST_$(1)) flow/$(1)/floorplan.tcl flow/lib/tracks.tcl flow/lib/scan_swap.tcl,)
$(call layout_stage,$(1),2_2_pdn,$(BUILD_ROOT)/$(1)/2_1_floorplan.odb flow/$(1)/pdn.tcl,STAGE_IN=2_1_floorplan.odb)
$(call layout_stage,$(1),3_1_scan,$(BUILD_ROOT)/$(1)/2_2_pdn.odb flow/lib/scan_stitch.tcl,STAGE_IN=2_2_pdn.odb)
$(call layout_stage,$(1),3_2_place,$(BUILD_ROOT)/$(1)/3_1_scan.odb,STAGE_IN=3_1_scan.odb)

.PHONY: floorplan-$(1) place-$(1) picture-$(1)
floorplan-$(1): $(BUILD_ROOT)/$(1)/2_2_pdn.odb
place-$(1): $(BUILD_ROOT)/$(1)/3_2_place.odb

picture-$(1): $(BUILD_ROOT)/$(1)/3_2_place.odb
	@cd $(BUILD_ROOT)/$(1) && env QT_QPA_PLATFORM=offscreen DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow \
	  FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  STAGE_DEF=3_2_place.def $(VIEW_RUN) $(CURDIR)/flow/lib/picture.tcl > picture.log 2>&1 \
	  || { tail -n 20 picture.log; exit 1; }
	@echo "layout: $(BUILD_ROOT)/$(1)/3_2_place.png"
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Cluster views for the top, one session a corner
# The views are made from the placed cluster, so their timing is an estimate
# until the routed cluster replaces them. SDC_FOR_VIEWS leaves the port
# drivers out of the constraints, which would else count in every arc.
CLUSTER_BUILD := $(BUILD_ROOT)/tte_cluster

$(CLUSTER_BUILD)/views.sha: FORCE $(CLUSTER_BUILD)/3_2_place.odb
	@scripts/stamp.sh $@ $(CLUSTER_BUILD)/3_2_place.odb $(SDC_tte_cluster) \
	  $(FLOW_COMMON) flow/lib/abstract.tcl flow/tte_cluster/setup.tcl --vars $(PNR_RUN)

$(BLOCK_VIEWS_lazulite_tte) &: $(CLUSTER_BUILD)/views.sha
	@for corner in SS TT FF; do \
	  echo "layout: tte_cluster views at $$corner"; \
	  ( cd $(CLUSTER_BUILD) && env DESIGN=tte_cluster CORNER=$$corner SDC_FOR_VIEWS=1 FLOW_DIR=$(CURDIR)/flow \
	    FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(CLUSTER_BUILD)) \
	    STAGE_IN=3_2_place.odb SDC=$(abspath $(SDC_tte_cluster)) \
	    $(PNR_RUN) $(CURDIR)/flow/lib/abstract.tcl > views_$$corner.log 2>&1 ) \
	  || { tail -n 30 $(CLUSTER_BUILD)/views_$$corner.log; exit 1; }; \
	done

.PHONY: views-tte_cluster
views-tte_cluster: $(BLOCK_VIEWS_lazulite_tte)

# Floorplan and scan targets
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),$(BUILD_ROOT)/$(level)/3_2_place.odb)
	@status=0; \
	for level in $(LAYOUT_LEVELS); do \
	  $(FLOORPLAN_CHECK) --level $$level --setup flow/$$level/setup.tcl \
	    --floorplan $(BUILD_ROOT)/$$level/2_2_pdn.def --placed $(BUILD_ROOT)/$$level/3_2_place.def \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --lef $(BUILD_ROOT)/tte_cluster/tte_cluster.lef || status=1; \
	done; \
	exit $$status

CASE_LOG := $(BUILD_ROOT)/check_floorplan_case.log

test-check-floorplan:
	@for case in tests/cases/floorplan/*.def; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "check_floorplan: bad input $$case, expecting a failed $$expect check"; \
	  if $(FLOORPLAN_CHECK) --level tte_cluster --setup flow/tte_cluster/setup.tcl \
	      --floorplan $$case --placed $$case --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(CASE_LOG) 2>&1; then \
	    cat $(CASE_LOG); echo "check_floorplan: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q "FAIL $$expect" $(CASE_LOG); then \
	    cat $(CASE_LOG); echo "check_floorplan: $$case did not fail on $$expect"; exit 1; \
	  fi; \
	  grep "FAIL $$expect" $(CASE_LOG); \
	done
	@echo "check_floorplan: every bad input was caught"

FORCE:
