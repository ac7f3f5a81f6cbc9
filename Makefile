# Lazulite-TTE build

include tools/tools.mk
-include flow/flow.mk

BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
LEVELS := tte_cluster lazulite_tte

.PHONY: all synth equiv-synth lint test versions clean FORCE
.DELETE_ON_ERROR:

all: synth

# RTL in compile order, package first
# A stepping's build names the patched copy as RTL_DIR.
RTL_DIR := rtl
RTL_PACKAGE := $(RTL_DIR)/common/tte_pkg.sv
RTL_COMMON := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
RTL_CLUSTER := $(sort $(wildcard $(RTL_DIR)/cluster/*.sv))
RTL_TOP := $(sort $(wildcard $(RTL_DIR)/top/*.sv))
RTL_MODELS := $(sort $(wildcard rtl/models/*.sv)) tb/models/asap7_icg.sv

# Levels
tte_cluster_RTL := $(RTL_COMMON) $(RTL_CLUSTER)
tte_cluster_BLACKBOXES :=
tte_cluster_RESETS := rst
tte_cluster_MACROS := fakeram7_128x64
tte_cluster_CLOCKS := ck_core
tte_cluster_HELD := scan_en
# The B-stepping ECO cuts the bank arbiters' request inputs, so synthesis
# keeps the arbiters whole and their request nets by name.
tte_cluster_KEEP := tte_bank_arbiter

lazulite_tte_RTL := $(RTL_COMMON) $(RTL_CLUSTER) $(RTL_TOP)
lazulite_tte_BLACKBOXES := tte_cluster
lazulite_tte_RESETS := rst_core_n rst_reg_n
lazulite_tte_MACROS := fakeram7_128x64 fakeram7_64x256
lazulite_tte_CLOCKS := ck_core ck_reg
lazulite_tte_HELD := scan_en scan_mode
lazulite_tte_KEEP :=

# The hardened cluster's timing view, once layout has written one
TTE_CLUSTER_LIB ?=

# Standard cells at the slow corner
# LVT is read first and alone gives the registers, SLVT adds fast logic.
SYNTH_VTS ?= LVT SLVT
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
STD_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(foreach vt,$(SYNTH_VTS),$(call vt_libs,$(vt)))
vt_tag = $(patsubst LVT,L,$(patsubst SLVT,SL,$(patsubst RVT,R,$(1))))
STD_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Cells that synthesis must not map to
# The platform bars the *x1p* and *xp* sizes. DFFHQx4 and DFFLQx4 have no scan
# twin, and scan flops are swapped in after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

level_views = $(if $(filter tte_cluster,$($(1)_BLACKBOXES)),$(TTE_CLUSTER_LIB))
level_libs = $(STD_LIBS) $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib) $(call level_views,$(1))
level_lefs = $(STD_LEFS) $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)

# Synthesis of one level
# Each stage has a content stamp in front of it, so that it reruns when an
# input's content or a setting changes and never for a new date alone.
define synth_level
$(BUILD)/$(1)/1_synth.sha: FORCE
	@scripts/stamp.sh $$@ tools/synth.tcl $$(SDC_$(1)) $$($(1)_RTL) $$(call level_views,$(1)) \
	  --vars "$$(call level_libs,$(1))" "$$(call level_lefs,$(1))" "$(SYNTH_DONT_USE)" "$$($(1)_BLACKBOXES)" "$$($(1)_RESETS)" "$$($(1)_KEEP)" "$$(shell $(SYNTH_VERSION))"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha
	@echo "synth: $(1)"
	@rm -rf $(BUILD)/$(1)/1_synth.stages
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(BUILD)/$(1) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_RTL="$$($(1)_RTL)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_RESETS="$$($(1)_RESETS)" \
	SYNTH_KEEP="$$($(1)_KEEP)" \
	SYNTH_LIBS="$$(call level_libs,$(1))" \
	SYNTH_LEFS="$$(call level_lefs,$(1))" \
	SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$$(SDC_$(1)) \
	SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(BUILD)/$(1)/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; }
	@cp $$(SDC_$(1)) $(BUILD)/$(1)/1_synth.sdc
	@$(call synth_estimate,$(BUILD)/$(1)/1_synth.log) >> $(BUILD)/$(1)/1_synth.cells.rpt
	@cat $(BUILD)/$(1)/1_synth.cells.rpt

$(BUILD)/$(1)/1_equiv.sha: FORCE
	@scripts/stamp.sh $$@ $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.ref.v \
	  --vars "$$($(1)_CLOCKS)" "$$($(1)_HELD)" "$$(shell $(EQUIV_VERSION))"

$(BUILD)/$(1)/1_equiv.pass: $(BUILD)/$(1)/1_equiv.sha
	@$$(call equiv_run,$(1),$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/1_synth.ref.v,$(BUILD)/$(1)/1_synth.stages,$$(call level_libs,$(1)),$$($(1)_CLOCKS),$$($(1)_HELD),$(BUILD)/$(1)/1_equiv)
	@touch $$@

$(BUILD)/$(1)/1_equiv.sha: $(BUILD)/$(1)/1_synth.v

lint-$(1):
	@echo "lint: $(1)"
	@$(LINT_RUN) --top $(1) $$(call lint_trusted,$(RTL_MODELS)) $$($(1)_RTL)

synth-$(1): $(BUILD)/$(1)/1_synth.v
equiv-$(1): $(BUILD)/$(1)/1_equiv.pass
.PHONY: lint-$(1) synth-$(1) equiv-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

# Equivalence of the placed netlists, and of the tree stage's
# The RTL ties the scan outputs low, so the reference is written without them,
# and the layout writes a copy of its netlist without them too.
define place_equiv_level
$(BUILD)/$(1)/3_equiv.ref.v: $(BUILD)/$(1)/1_synth.v
	@echo "equiv: $(1) reference without scan outputs"
	@$$(call equiv_reference,$(1),$$(call level_libs,$(1)),$$($(1)_BLACKBOXES),scan_out,$$@,$$($(1)_RTL)) \
	  > $(BUILD)/$(1)/3_equiv.ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/3_equiv.ref.log; exit 1; }

$(BUILD)/$(1)/3_equiv.pass: $(BUILD)/$(1)/3_2_place.equiv.v $(BUILD)/$(1)/3_equiv.ref.v
	@rm -f $$@
	@$$(call equiv_run,$(1),$(BUILD)/$(1)/3_2_place.equiv.v,$(BUILD)/$(1)/3_equiv.ref.v,$(BUILD)/$(1)/1_synth.stages,$$(call level_libs,$(1)),$$($(1)_CLOCKS),$$($(1)_HELD),$(BUILD)/$(1)/3_equiv)
	@touch $$@

equiv-place-$(1): $(BUILD)/$(1)/3_equiv.pass
.PHONY: equiv-place-$(1)

$(BUILD)/$(1)/4_equiv.pass: $(BUILD)/$(1)/4_1_cts.equiv.v $(BUILD)/$(1)/3_equiv.ref.v
	@rm -f $$@
	@$$(call equiv_run,$(1),$(BUILD)/$(1)/4_1_cts.equiv.v,$(BUILD)/$(1)/3_equiv.ref.v,$(BUILD)/$(1)/1_synth.stages,$$(call level_libs,$(1)),$$($(1)_CLOCKS),$$($(1)_HELD),$(BUILD)/$(1)/4_equiv)
	@touch $$@

equiv-cts-$(1): $(BUILD)/$(1)/4_equiv.pass
.PHONY: equiv-cts-$(1)

$(BUILD)/$(1)/6_equiv.pass: $(BUILD)/$(1)/6_final.equiv.v $(BUILD)/$(1)/3_equiv.ref.v
	@rm -f $$@
	@$$(call equiv_run,$(1),$(BUILD)/$(1)/6_final.equiv.v,$(BUILD)/$(1)/3_equiv.ref.v,$(BUILD)/$(1)/1_synth.stages,$$(call level_libs,$(1)),$$($(1)_CLOCKS),$$($(1)_HELD),$(BUILD)/$(1)/6_equiv)
	@touch $$@

equiv-final-$(1): $(BUILD)/$(1)/6_equiv.pass
.PHONY: equiv-final-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call place_equiv_level,$(level))))

.PHONY: equiv-place
equiv-place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_equiv.pass)

equiv-synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_equiv.pass)

# Lint
# Memory and cell models are read as trusted declarations, not judged.
lint: $(foreach level,$(LEVELS),lint-$(level))
	@echo "lint: clean"

# Testbench runs in the simulator
test:
	@python3 scripts/run_bench.py --sim "$(SIM_RUN)" --models $(RTL_MODELS) --out $(BUILD)/bench_runs
	@python3 scripts/run_units.py --sim "$(SIM_RUN) $(SIM_LIMIT)" --models $(RTL_MODELS) --out $(BUILD)/units

versions:
	@$(TOOL_VERSIONS)

clean::
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_*) $(BUILD)/synth

FORCE:

# Own checks: scan shift, reset with unknown start, threshold share
include checks/checks.mk
include checks/flat.mk
include eco/eco.mk
include grade/grade_1g.mk
include checks/handoff_eco.mk
include checks/hold_census.mk
include checks/port_hold_gap.mk

# Reference model
.PHONY: model-check
model-check:
	@python3 model/check_model.py
	@python3 model/make_cases.py --check

# Function checks of the sign-off command
# Each level gets its own report folder, since a run empties its folder.
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

define signoff_function_level
.PHONY: function-$(1)
function-$(1):
	@echo "sign-off function checks: $(1)"
	@$(SIGNOFF) run signoff/$(1)$(SIGNOFF_SUFFIX).toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$(1).function \
	  -j $(SIGNOFF_CORES) > $(BUILD)/$(1).function.log 2>&1; \
	  status=$$$$?; \
	  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +(fail|error) |^figures|^SIGNOFF' $(BUILD)/$(1).function.log; \
	  if [ $$$$status -ne 0 ] || grep -q '^FAIL\|^ERROR' $(BUILD)/$(1).function.log; then \
	    echo "sign-off function checks: $(1) failed, see $(BUILD)/$(1).function.log"; exit 1; \
	  fi
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_function_level,$(level))))

# Continuous integration
# The function checks and the layout run side by side. The layout builds both
# levels through placement (the cluster through routing, since the top reads
# its views), proves the placed netlists equal to the RTL, and runs the stage,
# floorplan, scan, reset and early sign-off checks, and then does the same for
# the 1 GHz grade.
.PHONY: check check-function check-layout
check:
	$(MAKE) lint
	$(MAKE) model-check
	$(MAKE) test
	$(MAKE) -j2 check-function check-layout
	@echo "check: every step passed"

check-function:
	$(MAKE) function-tte_cluster SIGNOFF_CORES=6
	$(MAKE) function-lazulite_tte SIGNOFF_CORES=6

check-layout:
	$(MAKE) place-lazulite_tte
	$(MAKE) test-flow-checks
	$(MAKE) b-stepping-eco test-eco-frozen test-b-stepping-arrivals
	$(MAKE) test-mask-list test-spare-list
	$(MAKE) equiv-place equiv-cts-tte_cluster equiv-cts-lazulite_tte
	$(MAKE) spef-tte_cluster
	$(MAKE) test-hold-census
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) own-checks
	$(MAKE) test-own-checks
	$(MAKE) early-tte_cluster SIGNOFF_CORES=6
	$(MAKE) early-lazulite_tte SIGNOFF_CORES=6
	$(MAKE) check-grade

# The 1 GHz grade through placement: the top reads the placed cluster's views,
# and the placed netlists are proved equal to the grade's RTL
.PHONY: check-grade
check-grade:
	$(MAKE) grade-1g-place-lazulite_tte CLUSTER_VIEW_STAGE=3_2_place
	$(MAKE) grade-1g-equiv-place CLUSTER_VIEW_STAGE=3_2_place
	$(MAKE) grade-1g-early-tte_cluster grade-1g-early-lazulite_tte CLUSTER_VIEW_STAGE=3_2_place SIGNOFF_CORES=6

# Sign-off of every level
# Rebuilds each level to GDS, writes the hand-off views, runs the sign-off
# command on the cluster and then on the top (one whole run at a time, since
# each takes many GB), and runs the project's own checks on the final
# netlists.
FINAL_NETLISTS := OWN_NETLIST_tte_cluster=$(BUILD)/tte_cluster/6_final.v OWN_NETLIST_lazulite_tte=$(BUILD)/lazulite_tte/6_final.v

.PHONY: signoff
signoff:
	$(MAKE) final-tte_cluster final-lazulite_tte
	$(MAKE) views
	$(SIGNOFF) run signoff/tte_cluster$(SIGNOFF_SUFFIX).toml $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/tte_cluster -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/lazulite_tte$(SIGNOFF_SUFFIX).toml $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/lazulite_tte -j $(SIGNOFF_CORES)
	$(MAKE) own-checks $(FINAL_NETLISTS)
	$(MAKE) flat-timing
	$(MAKE) clock-check
	$(MAKE) c0-reserve
	$(MAKE) check-floorplan
	$(MAKE) hold-census
	$(MAKE) port-hold-gap-tte_cluster port-hold-gap-lazulite_tte
	@echo "signoff: every level and every own check passed"
