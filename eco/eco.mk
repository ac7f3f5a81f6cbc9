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
b_make = $(MAKE) BUILD=$(B_ROOT) BUILD_ROOT=$(B_ROOT) RTL_DIR=$(B_ROOT)/rtl \
  -o $(B_CLUSTER)/6_final.odb -o $(B_TOP)/6_final.odb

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

# Apply the ECO to the base's routed cluster
$(B_CLUSTER)/5_4_eco.sha: FORCE $(BASE_CLUSTER)/6_final.odb $(BASE_CLUSTER)/1_synth.v
	@mkdir -p $(B_CLUSTER)
	@scripts/stamp.sh $@ $(BASE_CLUSTER)/6_final.odb $(BASE_CLUSTER)/1_synth.v $(B_SCRIPT) flow/lib/5_4_eco.tcl \
	  $(FLOW_COMMON) flow/tte_cluster/setup.tcl $(SDC_tte_cluster) --vars $(PNR_RUN) $(FLOW_HOME)

$(B_CLUSTER)/5_4_eco.odb: $(B_CLUSTER)/5_4_eco.sha
	@echo "eco: tte_cluster B stepping on $(BASE_CLUSTER)/6_final.odb"
	@cd $(B_CLUSTER) && env DESIGN=tte_cluster STEPPING=b FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(B_ROOT)) BUILD_DIR=$(abspath $(B_CLUSTER)) CORNERS="SS FF" \
	  STAGE_IN=$(abspath $(BASE_CLUSTER)/6_final.odb) SDC=$(abspath $(SDC_tte_cluster)) \
	  ECO_SCRIPT=$(abspath $(B_SCRIPT)) ECO_BASE_NETLIST=$(abspath $(BASE_CLUSTER)/1_synth.v) \
	  $(PNR_RUN) $(CURDIR)/flow/lib/5_4_eco.tcl > 5_4_eco.log 2>&1 \
	  || { tail -n 30 5_4_eco.log; echo "eco: failed, see $(B_CLUSTER)/5_4_eco.log"; exit 1; }
	@grep -E '^(eco|5_4_eco):' $(B_CLUSTER)/5_4_eco.log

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
	@echo "eco: B stepping built, views in $(B_ROOT)/handoff"

# Run the own checks on the stepping: frozen parts, scan, reset, threshold
# share, flat timing and clocks
b-stepping-checks: b-stepping
	@$(PYTHON) scripts/eco_frozen.py --start $(BASE_CLUSTER)/6_final.def --eco $(B_CLUSTER)/6_final.def \
	  --limit 300
	@$(b_make) --no-print-directory own-checks OWN_NETLIST_tte_cluster=$(B_CLUSTER)/6_final.v \
	  OWN_NETLIST_lazulite_tte=$(B_TOP)/6_final.v
	@$(b_make) --no-print-directory flat-timing
	@$(b_make) --no-print-directory clock-check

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
	@$(PYTHON) scripts/eco_frozen.py --start $(BASE_CLUSTER)/6_final.def --eco $(B_CLUSTER)/6_final.def --limit 300 \
	  > $(B_ROOT)/frozen_cases/eco.log 2>&1 || { cat $(B_ROOT)/frozen_cases/eco.log; exit 1; }
	@echo "frozen case: the ECO as built, $$(tail -n 1 $(B_ROOT)/frozen_cases/eco.log)"
	@sed '0,/fakeram7_128x64 + FIXED ( \([0-9]*\) /s//fakeram7_128x64 + FIXED ( 4320 /' $(B_CLUSTER)/6_final.def \
	  > $(B_ROOT)/frozen_cases/macro_moved.def
	@awk '/^SPECIALNETS/ { grid = 1 } grid && / NEW M4 / && !dropped { dropped = 1; next } { print }' \
	  $(B_CLUSTER)/6_final.def > $(B_ROOT)/frozen_cases/strap_lost.def
	@status=0; \
	for case in macro_moved.def:300:macro strap_lost.def:300:grid 6_final.def:40:over; do \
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
