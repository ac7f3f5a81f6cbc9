# B stepping

# The base RTL and scripts stay as they are. The B stepping is the base's
# routed cluster with the ECO script applied, and its RTL is a copy of rtl/
# with eco/b_stepping.patch applied. Everything of it is built under
# B_ROOT, where the top's layout is the base's, read with the B cluster.
B_ROOT := $(BUILD_ROOT)/b_stepping
B_PATCH := eco/b_stepping.patch
B_SCRIPT := eco/b_stepping.tcl
B_CLUSTER := $(B_ROOT)/tte_cluster
B_TOP := $(B_ROOT)/lazulite_tte
BASE_CLUSTER := $(BUILD_ROOT)/tte_cluster
BASE_TOP := $(BUILD_ROOT)/lazulite_tte
B_RTL_FILES := $(sort $(wildcard rtl/*/*.sv))

# A make of the stepping's own folder, where the final databases are the
# ECO's and the base top's and are never made again
# Their stamps, not the databases, are marked old, so that what is made from
# a database (GDS, parasitics, views) is made again when it changes.
b_make = $(MAKE) BUILD=$(B_ROOT) BUILD_ROOT=$(B_ROOT) RTL_DIR=$(B_ROOT)/rtl \
  -o $(B_CLUSTER)/6_final.sha -o $(B_TOP)/6_final.sha

# Copy the RTL and apply the patch
$(B_ROOT)/rtl.sha: FORCE
	@mkdir -p $(B_ROOT)
	@scripts/stamp.sh $@ $(B_RTL_FILES) $(B_PATCH) design.json designs/tte_cluster.json

$(B_ROOT)/rtl.done: $(B_ROOT)/rtl.sha
	@echo "eco: B-stepping RTL from $(B_PATCH)"
	@rm -rf $(B_ROOT)/rtl $(B_ROOT)/designs
	@cp -r rtl $(B_ROOT)/rtl
	@patch -d $(B_ROOT) -p1 --no-backup-if-mismatch --quiet < $(B_PATCH)
	@outside=$$(diff -rq rtl $(B_ROOT)/rtl | grep -v '^Files rtl/cluster/' || true); \
	if [ -n "$$outside" ]; then echo "eco: the patch changes more than the cluster:"; echo "$$outside"; exit 1; fi
	@mkdir -p $(B_ROOT)/designs
	@$(PYTHON) scripts/design_copy.py design.json $(B_ROOT)/rtl $(B_ROOT)/design.json
	@$(PYTHON) scripts/design_copy.py designs/tte_cluster.json $(B_ROOT)/rtl $(B_ROOT)/designs/tte_cluster.json
	@touch $@

# Synthesize the changed cluster, as the reference of the equivalence checks
$(B_CLUSTER)/1_synth.v: $(B_ROOT)/rtl.done FORCE
	@$(b_make) --no-print-directory $(B_CLUSTER)/1_synth.v

# Map the mask onto the base's spares as a trial
# The map is what the ECO then wires, and the trial fails where a spare lies
# too far from its slot or the mask takes more C0 slack than the reserve.
B_TRIAL := $(BASE_CLUSTER)/6_final.trial
B_MASK_FILES := eco/b_mask.tcl eco/b_stepping.tcl eco/spare_map.py eco/spare_trial.tcl

$(B_TRIAL).sha: FORCE $(BASE_CLUSTER)/6_final.odb $(BASE_CLUSTER)/1_synth.v
	@scripts/stamp.sh $@ $(BASE_CLUSTER)/6_final.odb $(BASE_CLUSTER)/1_synth.v $(B_MASK_FILES) \
	  $(FLOW_COMMON) flow/tte_cluster/setup.tcl $(SDC_tte_cluster) --vars $(PNR_RUN)

$(B_TRIAL).map: $(B_TRIAL).sha
	@echo "eco: trial mapping of the B-stepping mask on $(BASE_CLUSTER)/6_final.odb"
	@cd $(BASE_CLUSTER) && env DESIGN=tte_cluster FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BASE_CLUSTER)) CORNER=SS \
	  STAGE_IN=6_final.odb SDC=$(abspath $(SDC_tte_cluster)) ECO_DIR=$(CURDIR)/eco PYTHON=$(PYTHON) \
	  ECO_BASE_NETLIST=$(abspath $(BASE_CLUSTER)/1_synth.v) TRIAL_OUT=$(abspath $(B_TRIAL)) \
	  $(PNR_RUN) $(CURDIR)/eco/spare_trial.tcl > 6_final.trial.log 2>&1 \
	  || { rm -f $(B_TRIAL).map; tail -n 30 6_final.trial.log; echo "eco: trial failed, see $(BASE_CLUSTER)/6_final.trial.log"; exit 1; }
	@grep -E '^(trial|spare map):' $(BASE_CLUSTER)/6_final.trial.log

.PHONY: spare-trial
spare-trial: $(B_TRIAL).map

# Apply the ECO to the base's routed cluster
# The spares named by the trial's map are wired, the changed nets are routed
# in a session of their own with every other wire held, and their wiring is
# spliced into the patched layout.
b_eco_env = cd $(B_CLUSTER) && env DESIGN=tte_cluster STEPPING=b FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  BUILD_ROOT=$(abspath $(B_ROOT)) BUILD_DIR=$(abspath $(B_CLUSTER)) CORNERS="SS FF" SDC=$(abspath $(SDC_tte_cluster))

$(B_CLUSTER)/5_4_eco.sha: FORCE $(BASE_CLUSTER)/6_final.odb $(BASE_CLUSTER)/1_synth.v $(B_TRIAL).map
	@mkdir -p $(B_CLUSTER)
	@scripts/stamp.sh $@ $(BASE_CLUSTER)/6_final.odb $(BASE_CLUSTER)/1_synth.v $(B_TRIAL).map $(B_MASK_FILES) \
	  flow/lib/5_4_eco.tcl flow/lib/eco_route.tcl flow/lib/def_splice.py flow/lib/5_4_load.tcl \
	  $(FLOW_COMMON) flow/tte_cluster/setup.tcl $(SDC_tte_cluster) --vars $(PNR_RUN) $(FLOW_HOME)

$(B_CLUSTER)/5_4_eco.odb: $(B_CLUSTER)/5_4_eco.sha
	@echo "eco: tte_cluster B stepping on $(BASE_CLUSTER)/6_final.odb, metal only"
	@$(b_eco_env) STAGE_IN=$(abspath $(BASE_CLUSTER)/6_final.odb) ECO_SCRIPT=$(abspath $(B_SCRIPT)) \
	  ECO_MAP=$(abspath $(B_TRIAL).map) ECO_BASE_NETLIST=$(abspath $(BASE_CLUSTER)/1_synth.v) \
	  $(PNR_RUN) $(CURDIR)/flow/lib/5_4_eco.tcl > 5_4_eco.log 2>&1 \
	  || { tail -n 30 5_4_eco.log; echo "eco: failed, see $(B_CLUSTER)/5_4_eco.log"; exit 1; }
	@grep -E '^eco:' $(B_CLUSTER)/5_4_eco.log
	@$(b_eco_env) STAGE_DEF=5_4_eco.patched.def ECO_NETS=5_4_eco.nets \
	  $(PNR_RUN) $(CURDIR)/flow/lib/eco_route.tcl > 5_4_eco.route.log 2>&1 \
	  || { tail -n 30 5_4_eco.route.log; echo "eco: routing failed, see $(B_CLUSTER)/5_4_eco.route.log"; exit 1; }
	@grep -E '^eco route:|^\[INFO DRT-0199\]' $(B_CLUSTER)/5_4_eco.route.log
	@$(PYTHON) flow/lib/def_splice.py --into $(B_CLUSTER)/5_4_eco.patched.def --from $(B_CLUSTER)/5_4_eco.scratch.def \
	  --nets $(B_CLUSTER)/5_4_eco.nets --released $(B_CLUSTER)/5_4_eco.released.nets --out $(B_CLUSTER)/5_4_eco.spliced.def
	@$(b_eco_env) STAGE_DEF=5_4_eco.spliced.def $(PNR_RUN) $(CURDIR)/flow/lib/5_4_load.tcl > 5_4_eco.load.log 2>&1 \
	  || { tail -n 30 5_4_eco.load.log; echo "eco: loading failed, see $(B_CLUSTER)/5_4_eco.load.log"; exit 1; }
	@grep -E '^(eco|5_4_eco):' $(B_CLUSTER)/5_4_eco.load.log

$(B_CLUSTER)/6_final.sha: FORCE $(B_CLUSTER)/5_4_eco.odb
	@scripts/stamp.sh $@ $(B_CLUSTER)/5_4_eco.odb flow/lib/6_final.tcl $(FLOW_COMMON) flow/tte_cluster/setup.tcl \
	  $(SDC_tte_cluster) --vars $(PNR_RUN) $(FLOW_HOME)

$(B_CLUSTER)/6_final.odb: $(B_CLUSTER)/6_final.sha
	@echo "eco: tte_cluster B stepping final"
	@cd $(B_CLUSTER) && env DESIGN=tte_cluster STEPPING=b FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(B_ROOT)) BUILD_DIR=$(abspath $(B_CLUSTER)) CORNERS="SS FF" \
	  STAGE_IN=5_4_eco.odb SDC=$(abspath $(SDC_tte_cluster)) \
	  $(PNR_RUN) $(CURDIR)/flow/lib/6_final.tcl > 6_final.log 2>&1 \
	  || { tail -n 30 6_final.log; exit 1; }
	@grep -E '^(route|6_final):' $(B_CLUSTER)/6_final.log

# Take the base top's layout, which the B stepping leaves as it is
$(B_TOP)/6_final.odb: $(BASE_TOP)/6_final.odb $(BASE_TOP)/6_final.def $(BASE_TOP)/6_final.v
	@mkdir -p $(B_TOP)
	@cp $(BASE_TOP)/6_final.odb $(BASE_TOP)/6_final.def $(BASE_TOP)/6_final.v $(BASE_TOP)/1_synth.v $(B_TOP)/
	@echo "eco: lazulite_tte layout taken from $(BASE_TOP)"

# Prove the ECO's netlist equal to the changed RTL
$(B_CLUSTER)/6_equiv.pass: $(B_CLUSTER)/6_final.odb $(B_CLUSTER)/1_synth.v
	@rm -f $@
	@cd $(B_CLUSTER) && env DESIGN=tte_cluster STEPPING=b FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(B_ROOT)) BUILD_DIR=$(abspath $(B_CLUSTER)) EQUIV_OUT=6_final.equiv.v \
	  STAGE_IN=6_final.odb SDC=$(abspath $(SDC_tte_cluster)) \
	  $(PNR_RUN) $(CURDIR)/flow/lib/equiv_netlist.tcl > 6_final.equiv.log 2>&1 \
	  || { tail -n 20 6_final.equiv.log; exit 1; }
	@$(call equiv_reference,tte_cluster,$(call level_libs,tte_cluster),,scan_out,$(B_CLUSTER)/6_equiv.ref.v,$(B_ROOT)/rtl/common/tte_pkg.sv $(filter-out $(B_ROOT)/rtl/common/tte_pkg.sv,$(sort $(wildcard $(B_ROOT)/rtl/common/*.sv))) $(sort $(wildcard $(B_ROOT)/rtl/cluster/*.sv))) \
	  > $(B_CLUSTER)/6_equiv.ref.log 2>&1 || { tail -20 $(B_CLUSTER)/6_equiv.ref.log; exit 1; }
	@$(call equiv_run,tte_cluster,$(B_CLUSTER)/6_final.equiv.v,$(B_CLUSTER)/6_equiv.ref.v,$(B_CLUSTER)/1_synth.stages,$(call level_libs,tte_cluster),$(tte_cluster_CLOCKS),$(tte_cluster_HELD),$(B_CLUSTER)/6_equiv)
	@touch $@

# Build the stepping to its hand-off views
.PHONY: b-stepping-eco b-stepping b-stepping-checks b-stepping-signoff
b-stepping-eco: $(B_CLUSTER)/6_equiv.pass

b-stepping: $(B_CLUSTER)/6_equiv.pass $(B_TOP)/6_final.odb
	@$(b_make) --no-print-directory views
	@$(MAKE) --no-print-directory b-stepping-masks
	@echo "eco: B stepping built, views in $(B_ROOT)/handoff"

# List the masks that the B stepping changes, into its hand-off
# Only metal and via layers may differ from the base.
.PHONY: b-stepping-masks
b-stepping-masks:
	@for level in tte_cluster lazulite_tte; do \
	  $(MAKE) --no-print-directory mask-list MASK_BASE_GDS=$(BUILD_ROOT)/$$level/6_final.gds \
	    MASK_ECO_GDS=$(B_ROOT)/$$level/6_final.gds MASK_TOP=$$level MASK_OUT=$(B_ROOT)/handoff/$$level/$$level.masks \
	    || exit 1; \
	  ( cd $(B_ROOT)/handoff/$$level && sed -i '/ '$$level'\.masks$$/d' SHA256SUMS && sha256sum $$level.masks >> SHA256SUMS ); \
	done

# Run the own checks on the stepping: frozen parts, clock arrivals, scan,
# reset, threshold share, flat timing, clocks and C0
# The B stepping spends the C0 reserve, so its C0 need only keep setup slack.
B_C0_FLOOR := 1
b-stepping-checks: b-stepping
	@$(PYTHON) scripts/eco_frozen.py --start $(BASE_CLUSTER)/6_final.def --eco $(B_CLUSTER)/6_final.def \
	  --limit 0
	@$(MAKE) --no-print-directory b-stepping-arrivals
	@$(b_make) --no-print-directory own-checks OWN_NETLIST_tte_cluster=$(B_CLUSTER)/6_final.v \
	  OWN_NETLIST_lazulite_tte=$(B_TOP)/6_final.v
	@$(b_make) --no-print-directory flat-timing
	@$(b_make) --no-print-directory clock-check
	@$(b_make) --no-print-directory c0-reserve C0_RESERVE=$(B_C0_FLOOR)

# Sign the stepping off, the cluster first
b-stepping-signoff: b-stepping
	$(SIGNOFF) run signoff/tte_cluster_b.toml $(SIGNOFF_RELEASE) --out $(B_ROOT)/signoff/tte_cluster -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/lazulite_tte_b.toml $(SIGNOFF_RELEASE) --out $(B_ROOT)/signoff/lazulite_tte -j $(SIGNOFF_CORES)
	$(MAKE) b-stepping-checks
	@echo "eco: B stepping signed off"

# Bad inputs for the frozen-parts check
# Each copy of the ECO's layout breaks one rule, and the check must fail on
# it with the expected fault.
.PHONY: test-eco-frozen
test-eco-frozen: $(B_CLUSTER)/6_final.odb
	@mkdir -p $(B_ROOT)/frozen_cases
	@$(PYTHON) scripts/eco_frozen.py --start $(BASE_CLUSTER)/6_final.def --eco $(B_CLUSTER)/6_final.def --limit 0 \
	  > $(B_ROOT)/frozen_cases/eco.log 2>&1 || { cat $(B_ROOT)/frozen_cases/eco.log; exit 1; }
	@echo "frozen case: the ECO as built, $$(tail -n 1 $(B_ROOT)/frozen_cases/eco.log)"
	@sed '0,/fakeram7_128x64 + FIXED ( \([0-9]*\) /s//fakeram7_128x64 + FIXED ( 4320 /' $(B_CLUSTER)/6_final.def \
	  > $(B_ROOT)/frozen_cases/macro_moved.def
	@awk '/^SPECIALNETS/ { grid = 1 } grid && / NEW M4 / && !dropped { dropped = 1; next } { print }' \
	  $(B_CLUSTER)/6_final.def > $(B_ROOT)/frozen_cases/strap_lost.def
	@sed '0,/\(spare_g000_inv INVx1_ASAP7_75t_L + [A-Z]* ( \)\([0-9]*\) /s//\1432 /' $(B_CLUSTER)/6_final.def \
	  > $(B_ROOT)/frozen_cases/spare_moved.def
	@status=0; \
	for case in macro_moved.def:0:macro strap_lost.def:0:grid spare_moved.def:0:over; do \
	  file=$${case%%:*}; rest=$${case#*:}; limit=$${rest%%:*}; expect=$${rest#*:}; \
	  def=$(B_ROOT)/frozen_cases/$$file; [ $$file = 6_final.def ] && def=$(B_CLUSTER)/6_final.def; \
	  if cmp -s $$def $(B_CLUSTER)/6_final.def && [ $$file != 6_final.def ]; then \
	    echo "frozen case $$file: changed nothing"; status=1; continue; \
	  fi; \
	  if $(PYTHON) scripts/eco_frozen.py --start $(BASE_CLUSTER)/6_final.def --eco $$def --limit $$limit \
	      > $(B_ROOT)/frozen_cases/$$file.log 2>&1; then \
	    echo "frozen case $$file: passed, but must fail"; status=1; \
	  elif grep -q "^FAIL eco_frozen: .*$$expect" $(B_ROOT)/frozen_cases/$$file.log; then \
	    echo "frozen case $$file, limit $$limit: fails as expected, $$(grep '^FAIL' $(B_ROOT)/frozen_cases/$$file.log)"; \
	  else \
	    echo "frozen case $$file: failed without the expected fault ($$expect)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Clock arrival at every sink, base against B stepping, at FF
# The ECO routes only its own nets with every other wire held, so a sink's
# arrival may move only by the coupling of a new neighbour wire.
B_ARRIVAL_BOUND := 1.0

define sink_arrivals
cd $(dir $(1)) && env DESIGN=tte_cluster FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(dir $(1))) CORNER=FF STAGE_IN=6_final.odb \
  SPEF=6_final.spef SDC=$(abspath $(SDC_tte_cluster)) ARRIVALS=$(abspath $(1)) \
  $(PNR_RUN) $(CURDIR)/scripts/sink_arrivals.tcl > $(abspath $(1)).log 2>&1 \
  || { tail -n 20 $(abspath $(1)).log; exit 1; }
endef

$(B_CLUSTER)/6_final.arrivals: $(B_CLUSTER)/6_final.odb scripts/sink_arrivals.tcl
	@$(call sink_arrivals,$@)
	@grep '^sink arrivals' $@.log

$(BASE_CLUSTER)/6_final.arrivals: $(BASE_CLUSTER)/6_final.odb scripts/sink_arrivals.tcl
	@$(call sink_arrivals,$@)
	@grep '^sink arrivals' $@.log

.PHONY: b-stepping-arrivals test-b-stepping-arrivals
b-stepping-arrivals: $(BASE_CLUSTER)/6_final.arrivals $(B_CLUSTER)/6_final.arrivals
	@$(PYTHON) scripts/compare_arrivals.py --base $(BASE_CLUSTER)/6_final.arrivals \
	  --eco $(B_CLUSTER)/6_final.arrivals --bound $(B_ARRIVAL_BOUND)

# A copy of the B stepping's arrivals with one sink 2 ps later must fail
test-b-stepping-arrivals: $(BASE_CLUSTER)/6_final.arrivals $(B_CLUSTER)/6_final.arrivals
	@mkdir -p $(B_ROOT)/frozen_cases
	@awk -F '\t' -v OFS='\t' '!/^#/ && !done { $$2 = sprintf("%.3f", $$2 + 2.0); done = 1 } { print }' \
	  $(B_CLUSTER)/6_final.arrivals > $(B_ROOT)/frozen_cases/late_sink.arrivals
	@if $(PYTHON) scripts/compare_arrivals.py --base $(BASE_CLUSTER)/6_final.arrivals \
	    --eco $(B_ROOT)/frozen_cases/late_sink.arrivals --bound $(B_ARRIVAL_BOUND) > $(B_ROOT)/frozen_cases/late_sink.log 2>&1; then \
	  cat $(B_ROOT)/frozen_cases/late_sink.log; echo "clock arrivals case: a sink 2 ps later passed, but must fail"; exit 1; \
	fi
	@echo "clock arrivals case: a sink 2 ps later fails as expected, $$(grep '^FAIL' $(B_ROOT)/frozen_cases/late_sink.log)"

# Picture of the B stepping's cluster with the spares that it uses
.PHONY: picture-b-spares
picture-b-spares: $(B_CLUSTER)/6_final.odb
	@$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(B_CLUSTER)/6_final.def \
	  --lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef --lef $(KIT_LEF_DIR)/fakeram7_128x64.lef \
	  --out $(B_CLUSTER)/6_final_spares.png $(if $(PICTURE_WIDTH),--width $(PICTURE_WIDTH))
