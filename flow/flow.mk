# Layout stages

BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Layout pictures come from OpenROAD's viewer, offscreen
VIEW_RUN ?= openroad -no_splash -exit

LAYOUT_LEVELS := tte_cluster lazulite_tte
NETLIST_tte_cluster ?= $(BUILD_ROOT)/tte_cluster/1_synth.v
NETLIST_lazulite_tte ?= $(BUILD_ROOT)/lazulite_tte/1_synth.v
SDC_DIR ?= constraints
SDC_tte_cluster ?= $(SDC_DIR)/tte_cluster.func.sdc
SDC_lazulite_tte ?= $(SDC_DIR)/lazulite_tte.func.sdc

# A speed grade names the folder of its own settings, which each level's
# settings read over their own
LEVEL_SETTINGS_DIR ?=
level_settings = $(if $(LEVEL_SETTINGS_DIR),$(LEVEL_SETTINGS_DIR)/$(1).tcl $(sort $(wildcard $(LEVEL_SETTINGS_DIR)/$(1)_*.tcl)))

FLOW_COMMON := flow/lib/start.tcl flow/lib/query.tcl flow/lib/save.tcl \
  flow/lib/pins.tcl flow/lib/inputs.tcl flow/lib/checks.tcl
BLOCK_VIEWS_lazulite_tte := $(addprefix $(BUILD_ROOT)/tte_cluster/tte_cluster, .lef _ss.lib _tt.lib _ff.lib _ff.ports)

# Run one stage of one level: level, stage, stage inputs
define layout_stage
$(BUILD_ROOT)/$(1)/$(2).sha: FORCE $$(filter $(BUILD_ROOT)/%,$(3)) $$(BLOCK_VIEWS_$(1))
	@scripts/stamp.sh $$@ $(3) $(FLOW_COMMON) flow/lib/$(2).tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/boundary_targets.tcl) \
	  $(call level_settings,$(1)) $$(SDC_$(1)) $$(BLOCK_VIEWS_$(1)) $$(PNR_REPAIR_HOOK) --vars $$(PNR_RUN) $$(FLOW_HOME)

$(BUILD_ROOT)/$(1)/$(2).odb: $(BUILD_ROOT)/$(1)/$(2).sha
	@echo "layout: $(1) $(2)"
	@cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  NETLIST=$$(abspath $$(NETLIST_$(1))) SDC=$$(abspath $$(SDC_$(1))) $(4) \
	  $$(if $$(PNR_REPAIR_HOOK),REPAIR_HOOK=$$(abspath $$(PNR_REPAIR_HOOK))) \
	  $$(PNR_RUN) $(CURDIR)/flow/lib/$(2).tcl > $(2).log 2>&1 \
	  || { tail -n 40 $(2).log; echo "layout: $(1) $(2) failed, see $(BUILD_ROOT)/$(1)/$(2).log"; exit 1; }
	@grep -E '^(floorplan|scan|saved|clock|route|[0-9]_[0-9])' $(BUILD_ROOT)/$(1)/$(2).log || true
endef

# Define each level's stages
# A level's router settings, where it has any, go in with its floorplan and
# stay in the database.
layout_hook = $(wildcard $(PNR_HOOK_DIR)/$(1).tcl)

define layout_level
$(call layout_stage,$(1),2_1_floorplan,$$(NETLIST_$(1)) flow/$(1)/floorplan.tcl flow/lib/tracks.tcl flow/lib/scan_swap.tcl $(call layout_hook,$(1)),$(if $(call layout_hook,$(1)),LAYOUT_HOOK=$(abspath $(call layout_hook,$(1)))))
$(call layout_stage,$(1),2_2_pdn,$(BUILD_ROOT)/$(1)/2_1_floorplan.odb flow/$(1)/pdn.tcl,STAGE_IN=2_1_floorplan.odb)
$(call layout_stage,$(1),3_1_scan,$(BUILD_ROOT)/$(1)/2_2_pdn.odb flow/lib/scan_stitch.tcl flow/lib/scan_nets.tcl,STAGE_IN=2_2_pdn.odb)
$(call layout_stage,$(1),3_2_place,$(BUILD_ROOT)/$(1)/3_1_scan.odb flow/lib/spares.tcl,STAGE_IN=3_1_scan.odb)

# Stages behind the tree repair at the slow and the fast corner together
$(call layout_stage,$(1),4_1_cts,$(BUILD_ROOT)/$(1)/3_2_place.odb flow/$(1)/clock.tcl $(wildcard flow/$(1)/boundary.tcl) flow/lib/scan_restitch.tcl flow/lib/scan_nets.tcl,STAGE_IN=3_2_place.odb CORNERS="SS FF")
$(call layout_stage,$(1),5_1_grt,$(BUILD_ROOT)/$(1)/4_1_cts.odb,STAGE_IN=4_1_cts.odb CORNERS="SS FF")
$(call layout_stage,$(1),5_2_route,$(BUILD_ROOT)/$(1)/5_1_grt.odb,STAGE_IN=5_1_grt.odb CORNERS="SS FF")
$(call layout_stage,$(1),5_3_fill,$(BUILD_ROOT)/$(1)/5_2_route.odb,STAGE_IN=5_2_route.odb CORNERS="SS FF")
$(call layout_stage,$(1),6_final,$(BUILD_ROOT)/$(1)/5_3_fill.odb,STAGE_IN=5_3_fill.odb CORNERS="SS FF")

# Synthesis comes first, so that the layout and the reference of the check
# are made from the same RTL
$(BUILD_ROOT)/$(1)/3_2_place.equiv.v: $$(NETLIST_$(1)) $(BUILD_ROOT)/$(1)/3_2_place.odb \
  flow/lib/equiv_netlist.tcl flow/$(1)/setup.tcl $(call level_settings,$(1)) $(FLOW_COMMON)
	@echo "layout: $(1) netlist for the equivalence check"
	@cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  SDC=$$(abspath $$(SDC_$(1))) STAGE_IN=3_2_place.odb \
	  $$(PNR_RUN) $(CURDIR)/flow/lib/equiv_netlist.tcl > 3_2_place.equiv.log 2>&1 \
	  || { tail -n 20 3_2_place.equiv.log; rm -f 3_2_place.equiv.v; exit 1; }
	@grep '^equiv netlist' $(BUILD_ROOT)/$(1)/3_2_place.equiv.log

# The tree stage stitches the chains again, so its netlist is checked too
$(BUILD_ROOT)/$(1)/4_1_cts.equiv.v: $(BUILD_ROOT)/$(1)/4_1_cts.odb \
  flow/lib/equiv_netlist.tcl flow/$(1)/setup.tcl $(call level_settings,$(1)) $(FLOW_COMMON)
	@echo "layout: $(1) tree-stage netlist for the equivalence check"
	@cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  SDC=$$(abspath $$(SDC_$(1))) STAGE_IN=4_1_cts.odb EQUIV_OUT=4_1_cts.equiv.v \
	  $$(PNR_RUN) $(CURDIR)/flow/lib/equiv_netlist.tcl > 4_1_cts.equiv.log 2>&1 \
	  || { tail -n 20 4_1_cts.equiv.log; rm -f 4_1_cts.equiv.v; exit 1; }
	@grep '^equiv netlist' $(BUILD_ROOT)/$(1)/4_1_cts.equiv.log

# The final netlist too, for a level that is a new full-layer base
$(BUILD_ROOT)/$(1)/6_final.equiv.v: $(BUILD_ROOT)/$(1)/6_final.odb \
  flow/lib/equiv_netlist.tcl flow/$(1)/setup.tcl $(call level_settings,$(1)) $(FLOW_COMMON)
	@echo "layout: $(1) final netlist for the equivalence check"
	@cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  SDC=$$(abspath $$(SDC_$(1))) STAGE_IN=6_final.odb EQUIV_OUT=6_final.equiv.v \
	  $$(PNR_RUN) $(CURDIR)/flow/lib/equiv_netlist.tcl > 6_final.equiv.log 2>&1 \
	  || { tail -n 20 6_final.equiv.log; rm -f 6_final.equiv.v; exit 1; }
	@grep '^equiv netlist' $(BUILD_ROOT)/$(1)/6_final.equiv.log

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) picture-$(1)
floorplan-$(1): $(BUILD_ROOT)/$(1)/2_2_pdn.odb
place-$(1): $(BUILD_ROOT)/$(1)/3_2_place.odb
cts-$(1): $(BUILD_ROOT)/$(1)/4_1_cts.odb
grt-$(1): $(BUILD_ROOT)/$(1)/5_1_grt.odb
route-$(1): $(BUILD_ROOT)/$(1)/5_2_route.odb
final-$(1): $(BUILD_ROOT)/$(1)/6_final.odb $(BUILD_ROOT)/$(1)/6_final.gds

picture-$(1): $(BUILD_ROOT)/$(1)/3_2_place.odb
	@cd $(BUILD_ROOT)/$(1) && env QT_QPA_PLATFORM=offscreen $(if $(PICTURE_WIDTH),PICTURE_WIDTH=$(PICTURE_WIDTH)) DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow \
	  FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  STAGE_DEF=3_2_place.def $(VIEW_RUN) $(CURDIR)/flow/lib/picture.tcl > picture.log 2>&1 \
	  || { tail -n 20 picture.log; exit 1; }
	@echo "layout: $(BUILD_ROOT)/$(1)/3_2_place.png"
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# GDS of the final layout
# KLayout reads the final DEF with the LEF views and fills each cell from the
# kit's GDS. The memory macros ship no layout and stay empty, as black boxes.
STREAM_RUN ?= klayout -zz -r
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS_DIR := $(FLOW_HOME)/platforms/asap7/gds
KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
STREAM_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
STREAM_GDS := $(KIT_GDS_DIR)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS_DIR)/asap7sc7p5t_28_SL_220121a.gds
STREAM_EMPTY := fakeram7_.*
STREAM_LEFS_tte_cluster := $(STREAM_LEFS) $(KIT_LEF_DIR)/fakeram7_128x64.lef
STREAM_GDS_tte_cluster := $(STREAM_GDS)
STREAM_LEFS_lazulite_tte := $(STREAM_LEFS) $(KIT_LEF_DIR)/fakeram7_128x64.lef $(KIT_LEF_DIR)/fakeram7_64x256.lef \
  $(BUILD_ROOT)/tte_cluster/tte_cluster.lef
STREAM_GDS_lazulite_tte := $(STREAM_GDS) $(BUILD_ROOT)/tte_cluster/6_final.gds

define stream_level
$(BUILD_ROOT)/$(1)/6_final.gds: $(BUILD_ROOT)/$(1)/6_final.odb flow/lib/stream.py $$(filter $(BUILD_ROOT)/%,$$(STREAM_GDS_$(1)))
	@echo "layout: $(1) GDS"
	@$(STREAM_RUN) flow/lib/stream.py -rd def_file=$(BUILD_ROOT)/$(1)/6_final.def -rd lyt=$(KIT_LYT) \
	  -rd lefs="$$(abspath $$(STREAM_LEFS_$(1)))" -rd gds_files="$$(abspath $$(STREAM_GDS_$(1)))" \
	  -rd allow_empty='$(STREAM_EMPTY)' -rd top_name=$(1) -rd out_file=$$@ > $(BUILD_ROOT)/$(1)/6_final.gds.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(BUILD_ROOT)/$(1)/6_final.gds.log; exit 1; }
	@grep '^stream' $(BUILD_ROOT)/$(1)/6_final.gds.log

.PHONY: picture-final-$(1)
picture-final-$(1): $(BUILD_ROOT)/$(1)/6_final.odb
	@cd $(BUILD_ROOT)/$(1) && env QT_QPA_PLATFORM=offscreen $(if $(PICTURE_WIDTH),PICTURE_WIDTH=$(PICTURE_WIDTH)) DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow \
	  FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  STAGE_DEF=6_final.def $(VIEW_RUN) $(CURDIR)/flow/lib/picture.tcl > picture.log 2>&1 \
	  || { tail -n 20 picture.log; exit 1; }
	@echo "layout: $(BUILD_ROOT)/$(1)/6_final.png"
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call stream_level,$(level))))

# Clock wiring of the top at a cluster's clock pin
# The frame holds u_cluster1's pin, its delay buffers and the band stage
# beside it, with the clock nets as the only wires drawn.
CLOCK_PICTURE_AREA ?= 234 3 284 19

.PHONY: picture-clock-boundary
picture-clock-boundary: $(BUILD_ROOT)/lazulite_tte/6_final.odb
	@cd $(BUILD_ROOT)/lazulite_tte && env QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 DESIGN=lazulite_tte FLOW_DIR=$(CURDIR)/flow \
	  FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/lazulite_tte) \
	  STAGE_DEF=6_final.def PICTURE_SUFFIX=_clock PICTURE_CLOCK=1 PICTURE_AREA="$(CLOCK_PICTURE_AREA)" \
	  $(VIEW_RUN) $(CURDIR)/flow/lib/picture.tcl > picture_clock.log 2>&1 \
	  || { tail -n 20 picture_clock.log; exit 1; }
	@echo "layout: $(BUILD_ROOT)/lazulite_tte/6_final_clock.png"

# Cluster views for the top, one session a corner
# The views come from the routed cluster and its extracted wires. With
# CLUSTER_VIEW_STAGE=3_2_place they come from the placed cluster instead, with
# estimated wires and ideal clocks, which serves the top's floorplan and
# placement but not its clock tree. SDC_FOR_VIEWS leaves the port drivers out
# of the constraints, which would else count in every arc.
CLUSTER_BUILD := $(BUILD_ROOT)/tte_cluster
CLUSTER_VIEW_STAGE ?= 6_final
CLUSTER_VIEW_ROUTED := $(if $(filter 6_final,$(CLUSTER_VIEW_STAGE)),1,0)

$(CLUSTER_BUILD)/views.sha: FORCE $(CLUSTER_BUILD)/$(CLUSTER_VIEW_STAGE).odb
	@scripts/stamp.sh $@ $(CLUSTER_BUILD)/$(CLUSTER_VIEW_STAGE).odb $(SDC_tte_cluster) \
	  $(FLOW_COMMON) flow/lib/abstract.tcl flow/tte_cluster/setup.tcl $(call level_settings,tte_cluster) --vars $(PNR_RUN)

$(BLOCK_VIEWS_lazulite_tte) &: $(CLUSTER_BUILD)/views.sha
	@for corner in SS TT FF; do \
	  echo "layout: tte_cluster views at $$corner from $(CLUSTER_VIEW_STAGE)"; \
	  ( cd $(CLUSTER_BUILD) && env DESIGN=tte_cluster CORNER=$$corner SDC_FOR_VIEWS=1 FLOW_DIR=$(CURDIR)/flow \
	    FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(CLUSTER_BUILD)) \
	    STAGE_IN=$(CLUSTER_VIEW_STAGE).odb ROUTED=$(CLUSTER_VIEW_ROUTED) SDC=$(abspath $(SDC_tte_cluster)) \
	    $(PNR_RUN) $(CURDIR)/flow/lib/abstract.tcl > views_$$corner.log 2>&1 ) \
	  || { tail -n 30 $(CLUSTER_BUILD)/views_$$corner.log; exit 1; }; \
	  grep -A 8 '^Clock ck_core' $(CLUSTER_BUILD)/views_$$corner.log | grep 'latency$$' || true; \
	done

.PHONY: views-tte_cluster
views-tte_cluster: $(BLOCK_VIEWS_lazulite_tte)

# Floorplan and scan targets
# The own checks take their bounds by sign-off level from one table.
FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py
CHECK_BOUNDS := checks/bounds.tsv

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),$(BUILD_ROOT)/$(level)/3_2_place.odb)
	@status=0; \
	for level in $(LAYOUT_LEVELS); do \
	  $(FLOORPLAN_CHECK) --level $$level --setup flow/$$level/setup.tcl \
	    --floorplan $(BUILD_ROOT)/$$level/2_2_pdn.def --placed $(BUILD_ROOT)/$$level/3_2_place.def \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef --lef $(BUILD_ROOT)/tte_cluster/tte_cluster.lef \
	    --bounds $(CHECK_BOUNDS) --bound-level $${level}$(SIGNOFF_SUFFIX) || status=1; \
	done; \
	exit $$status

CASE_LOG := $(BUILD_ROOT)/check_floorplan_case.log
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.def)) $(sort $(wildcard tests/grade_cases/floorplan/*.def))

# Run the check on one case: sign-off level of the bounds
floorplan_case = $(FLOORPLAN_CHECK) --level $$level --setup flow/$$level/setup.tcl \
  --floorplan $$case --placed $$case --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
  --lef $(BUILD_ROOT)/tte_cluster/tte_cluster.lef --bounds $(CHECK_BOUNDS) --bound-level $(1) > $(CASE_LOG) 2>&1

# A case names its level on a '# level:' line, else it is a cluster case.
# A grade case also names the sign-off level of a tighter bound on a
# '# bound-level:' line. It must fail there, and the same check must pass at
# its own level, so that the failure comes from the bound alone.
test-check-floorplan:
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  level=$${level:-tte_cluster}; \
	  bound_level=$$(sed -n 's/^# bound-level: //p' $$case); \
	  if [ -z "$$expect" ] || [ ! -f flow/$$level/setup.tcl ]; then \
	    echo "check_floorplan: $$case names no check, or an unknown level $$level"; exit 1; \
	  fi; \
	  echo "check_floorplan: bad input $$case at $$level with the bounds of $${bound_level:-$${level}$(SIGNOFF_SUFFIX)}, expecting a failed $$expect check"; \
	  if $(call floorplan_case,$${bound_level:-$${level}$(SIGNOFF_SUFFIX)}); then \
	    cat $(CASE_LOG); echo "check_floorplan: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q "FAIL $$expect" $(CASE_LOG); then \
	    cat $(CASE_LOG); echo "check_floorplan: $$case did not fail on $$expect"; exit 1; \
	  fi; \
	  grep "FAIL $$expect" $(CASE_LOG); \
	  if [ -n "$$bound_level" ]; then \
	    echo "check_floorplan: the same input with the bounds of $$level, expecting a passed $$expect check"; \
	    $(call floorplan_case,$$level) || true; \
	    if ! grep -q "ok $$expect" $(CASE_LOG); then \
	      cat $(CASE_LOG); echo "check_floorplan: $$case did not pass $$expect with the bounds of $$level"; exit 1; \
	    fi; \
	    grep "ok $$expect" $(CASE_LOG); \
	  fi; \
	done
	@echo "check_floorplan: every bad input was caught"

FORCE:

# Stage checks on bad inputs
# Each case in tests/cases/flow and tests/flow_cases changes the placed
# database of its level, by a Tcl script, or its constraints, by a sed script,
# and the stage checks must then fail with the message that the case expects. The unchanged database is
# checked first and must pass.
CHECK_CASES := $(sort $(wildcard tests/cases/flow/*.tcl tests/cases/flow/*.sed tests/flow_cases/*.tcl))
CHECK_CASE_DIR := $(BUILD_ROOT)/flow_checks

check_case_run = cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(CHECK_CASE_DIR)) STAGE_IN=3_2_place.odb \
  SDC=$(2) $(3) $(PNR_RUN) $(CURDIR)/flow/lib/check_case.tcl

.PHONY: test-flow-checks
test-flow-checks: $(foreach level,$(LAYOUT_LEVELS),$(BUILD_ROOT)/$(level)/3_2_place.odb)
	@mkdir -p $(CHECK_CASE_DIR)
	@for level in $(LAYOUT_LEVELS); do \
	  echo "flow checks: $$level as placed, expecting a pass"; \
	  ( $(call check_case_run,$$level,$(abspath $(SDC_DIR))/$$level.func.sdc,) ) > $(CHECK_CASE_DIR)/$$level.good.log 2>&1 \
	    || { tail -n 20 $(CHECK_CASE_DIR)/$$level.good.log; echo "flow checks: $$level failed as placed"; exit 1; }; \
	  grep '^check case' $(CHECK_CASE_DIR)/$$level.good.log; \
	done
	@for case in $(CHECK_CASES); do \
	  name=$$(basename $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CHECK_CASE_DIR)/$$name.log; \
	  if [ -z "$$level" ] || [ -z "$$expect" ]; then echo "flow checks: $$case names no level or expectation"; exit 1; fi; \
	  echo "flow checks: bad input $$case on $$level, expecting '$$expect'"; \
	  sdc=$(abspath $(SDC_DIR))/$$level.func.sdc; \
	  change=; \
	  case $$case in \
	    *.sed) sdc=$(abspath $(CHECK_CASE_DIR))/$$name.sdc; \
	      sed -f $$case $(SDC_DIR)/$$level.func.sdc > $$sdc; \
	      if cmp -s $$sdc $(SDC_DIR)/$$level.func.sdc; then echo "flow checks: $$case changed nothing"; exit 1; fi ;; \
	    *.tcl) change=CASE_TCL=$(abspath .)/$$case ;; \
	  esac; \
	  if ( $(call check_case_run,$$level,$$sdc,$$change) ) > $$log 2>&1; then \
	    tail -n 20 $$log; echo "flow checks: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -qF -- "$$expect" $$log; then \
	    tail -n 20 $$log; echo "flow checks: $$case failed, but not with '$$expect'"; exit 1; \
	  fi; \
	  grep -F -- "$$expect" $$log | head -n 3; \
	done
	@echo "flow checks: every bad input was caught"

# Early sign-off on the placed layouts
# Both levels are judged on their placed DEF, where the scan chains are
# stitched and the taps stand, so that scan port delays and taps are judged too.
SIGNOFF ?= signoff
# A speed grade names its own configurations, signoff/LEVEL_1g.toml
SIGNOFF_SUFFIX ?=
SIGNOFF_CORES ?= 8

# Whole runs are judged at the release bars, where nothing may stay open and
# only the design's own testbench counts for coverage and mutants
SIGNOFF_RELEASE ?= --release

define early_level
.PHONY: early-$(1)
early-$(1): $(BUILD_ROOT)/$(1)/3_2_place.odb
	@echo "early sign-off: $(1) on $(BUILD_ROOT)/$(1)/3_2_place.def"
	@$(SIGNOFF) run signoff/$(1)$(SIGNOFF_SUFFIX).toml --early $(BUILD_ROOT)/$(1)/3_2_place.def \
	  --out $(BUILD_ROOT)/signoff/$(1).early -j $(SIGNOFF_CORES) > $(BUILD_ROOT)/$(1)/early.log 2>&1; \
	  status=$$$$?; \
	  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +fail |^SIGNOFF' $(BUILD_ROOT)/$(1)/early.log; \
	  if [ $$$$status -ne 0 ] || ! tail -n 1 $(BUILD_ROOT)/$(1)/early.log | grep -q '^SIGNOFF PARTIAL' \
	      || grep -q '^FAIL' $(BUILD_ROOT)/$(1)/early.log; then \
	    echo "early sign-off: $(1) failed, see $(BUILD_ROOT)/$(1)/early.log"; exit 1; \
	  fi
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call early_level,$(level))))

# Hold cells by end point
# Each report times one stage of a level in one mode at one corner, on the
# extracted wires of the final stage and on estimated wires before it. The
# target reads the stage as it stands and never rebuilds it, so that it can
# report on another checkout's build.
HOLD_REPORT_STAGE ?= 6_final
HOLD_REPORT_MODES := func shift
HOLD_REPORT_CORNERS := SS FF

define hold_report_level
.PHONY: scan-hold-report-$(1)
scan-hold-report-$(1):
	@test -f $(BUILD_ROOT)/$(1)/$(HOLD_REPORT_STAGE).odb || { echo "hold report: no $(BUILD_ROOT)/$(1)/$(HOLD_REPORT_STAGE).odb"; exit 1; }
	@$(foreach mode,$(HOLD_REPORT_MODES),$(foreach corner,$(HOLD_REPORT_CORNERS),\
	  cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) STAGE_IN=$(HOLD_REPORT_STAGE).odb \
	    CORNER=$(corner) SDC=$(CURDIR)/$(SDC_DIR)/$(1).$(mode).sdc \
	    $(if $(filter 6_final,$(HOLD_REPORT_STAGE)),SPEF=6_final.spef) \
	    REPORT=$(abspath $(BUILD_ROOT)/$(1))/$(HOLD_REPORT_STAGE).hold_$(mode)_$(corner).rpt \
	    $(PNR_RUN) $(CURDIR)/flow/lib/scan_hold_report.tcl > $(HOLD_REPORT_STAGE).hold_$(mode)_$(corner).log 2>&1 \
	  || { tail -n 20 $(HOLD_REPORT_STAGE).hold_$(mode)_$(corner).log; exit 1; }; \
	  grep '^hold report' $(HOLD_REPORT_STAGE).hold_$(mode)_$(corner).log; cd $(CURDIR);))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call hold_report_level,$(level))))

# Worst setup paths by class
# Each report times one stage of a level at SS in func mode, with estimated
# wires before routing and the extracted ones of the final stage, and reads
# the stage as it stands without rebuilding it.
PATHS_STAGE ?= 3_2_place
PATHS_OUT = $(BUILD_ROOT)/path_classes/$(PATHS_STAGE)

define path_classes_level
.PHONY: path-classes-$(1)
path-classes-$(1):
	@test -f $(BUILD_ROOT)/$(1)/$(PATHS_STAGE).odb || { echo "path classes: no $(BUILD_ROOT)/$(1)/$(PATHS_STAGE).odb"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	@cd $(PATHS_OUT) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(PATHS_OUT)) CORNER=SS \
	  STAGE_IN=$(abspath $(BUILD_ROOT)/$(1)/$(PATHS_STAGE).odb) SDC=$(abspath $(SDC_$(1))) \
	  $(if $(filter 2_% 3_%,$(PATHS_STAGE)),,TREE_BUILT=1) \
	  $(if $(filter 6_final,$(PATHS_STAGE)),SPEF=$(abspath $(BUILD_ROOT)/$(1)/6_final_SS.spef)) \
	  OUT_DIR=$(abspath $(PATHS_OUT)) $(PNR_RUN) $(CURDIR)/scripts/path_classes.tcl > $(1).log 2>&1 \
	  || { tail -n 20 $(PATHS_OUT)/$(1).log; echo "path classes: $(1) failed, see $(PATHS_OUT)/$(1).log"; exit 1; }
	@grep '^path classes' $(PATHS_OUT)/$(1).log
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call path_classes_level,$(level))))

# Measure the cluster clock pins' targets on the routed top
# The tree stage's estimate after balancing and the clock check's routed mean
# give each pin its own offset, written to the top's settings.
BOUNDARY_AIM := 7
BOUNDARY_RUN ?= the current build

.PHONY: boundary-targets
boundary-targets:
	@$(MAKE) --no-print-directory clock-check
	@$(PYTHON) scripts/boundary_targets.py --tree-log $(BUILD_ROOT)/lazulite_tte/4_1_cts.log \
	  --clock-summary $(BUILD_ROOT)/clock_check/summary.rpt --aim $(BOUNDARY_AIM) \
	  --run "$(BOUNDARY_RUN)" --out flow/lazulite_tte/boundary_targets.tcl
