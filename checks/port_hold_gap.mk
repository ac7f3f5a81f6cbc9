# Input hold gap, flow against sign-off

PYTHON ?= python3
GAP_BUILD ?= build
GAP_SIGNOFF ?= build/signoff
GAP_OUT := build/port_hold_gap
GAP_LEVELS := tte_cluster lazulite_tte

# Inputs of one level
gap_layout = $(GAP_BUILD)/$(1)/6_final.odb $(GAP_BUILD)/$(1)/6_final_FF.spef \
  $(if $(filter lazulite_tte,$(1)),$(GAP_BUILD)/tte_cluster/tte_cluster.lef $(GAP_BUILD)/tte_cluster/tte_cluster_ff.lib)
gap_table = $(GAP_SIGNOFF)/$(1)/timing/func/FF/sta.tsv

# The hold repair margin covers sign-off only while no input's flow slack
# beats sign-off's by more, so each level's margin is its bound.
gap_bound = $(shell sed -n 's/^set HOLD_MARGIN \([0-9.]*\).*/\1/p' flow/$(1)/setup.tcl)

# Check the inputs and write the flow's table of one level
# The layout files are only checked for and never made here, so that no
# target of this file starts a layout run. The session runs in the output
# folder, since the layout folder may be read-only.
define gap_flow
for file in $(call gap_layout,$(1)) $(call gap_table,$(1)) $(SDC_$(1)); do \
  [ -f $$file ] || { echo "port hold gap: FAIL, $$file is missing"; exit 1; }; \
done; \
[ -n "$(call gap_bound,$(1))" ] || { echo "port hold gap: FAIL, no HOLD_MARGIN in flow/$(1)/setup.tcl"; exit 1; }; \
mkdir -p $(GAP_OUT); \
rm -f $(GAP_OUT)/$(1).flow.tsv $(GAP_OUT)/$(1).gap.tsv; \
echo "port hold gap: $(1) at FF, layout $(GAP_BUILD)/$(1), sign-off $(GAP_SIGNOFF)/$(1)"; \
( cd $(GAP_OUT) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  BUILD_ROOT=$(abspath $(GAP_BUILD)) BUILD_DIR=$(abspath $(GAP_BUILD)/$(1)) CORNER=FF \
  STAGE_IN=$(abspath $(GAP_BUILD)/$(1)/6_final.odb) SPEF=$(abspath $(GAP_BUILD)/$(1)/6_final_FF.spef) \
  SDC=$(abspath $(SDC_$(1))) OUT=$(abspath $(GAP_OUT)/$(1).flow.tsv) \
  $(PNR_RUN) $(CURDIR)/scripts/port_hold_gap.tcl > $(1).flow.log 2>&1 ) \
  || { tail -n 20 $(GAP_OUT)/$(1).flow.log; echo "port hold gap: FAIL, the session failed, see $(GAP_OUT)/$(1).flow.log"; exit 1; }; \
grep '^port hold gap' $(GAP_OUT)/$(1).flow.log
endef

# Compare one level with its sign-off table
define gap_level
.PHONY: port-hold-gap-$(1)
port-hold-gap-$(1):
	@$$(call gap_flow,$(1))
	@$(PYTHON) scripts/port_hold_gap.py --flow $(GAP_OUT)/$(1).flow.tsv --signoff $$(call gap_table,$(1)) \
	  --bound $$(call gap_bound,$(1)) --out $(GAP_OUT)/$(1).gap.tsv > $(GAP_OUT)/$(1).gap.log; \
	  status=$$$$?; cat $(GAP_OUT)/$(1).gap.log; exit $$$$status
endef
$(foreach level,$(GAP_LEVELS),$(eval $(call gap_level,$(level))))

# Bad input
# A copy of each level's sign-off table has every hold row of one input 10 ps
# worse, which must fail on the bound at that input.
GAP_CASES := $(GAP_OUT)/cases

define gap_case
$(call gap_flow,$(1)); \
mkdir -p $(GAP_CASES); \
port=$$(awk -F '\t' '!/^#/ { print $$1; exit }' $(GAP_OUT)/$(1).flow.tsv); \
awk -F '\t' -v OFS='\t' -v port="$$port" \
  '$$1 == "slack" && $$2 == "min" && $$3 == "hold" && $$7 == port { $$5 = sprintf("%.6f", $$5 - 0.010); changed++ } \
   { print } END { print changed + 0 > "/dev/stderr" }' \
  $(call gap_table,$(1)) > $(GAP_CASES)/$(1).worse.tsv 2> $(GAP_CASES)/$(1).worse.count; \
rows=$$(cat $(GAP_CASES)/$(1).worse.count); \
if [ -z "$$port" ] || [ "$$rows" = 0 ]; then \
  echo "port hold gap case: $(1) changed nothing"; exit 1; \
fi; \
if $(PYTHON) scripts/port_hold_gap.py --flow $(GAP_OUT)/$(1).flow.tsv --signoff $(GAP_CASES)/$(1).worse.tsv \
    --bound $(call gap_bound,$(1)) > $(GAP_CASES)/$(1).worse.log 2>&1; then \
  cat $(GAP_CASES)/$(1).worse.log; echo "port hold gap case: $(1) passed with $$port 10 ps worse, but must fail"; exit 1; \
fi; \
if ! grep -F "worst $$port at" $(GAP_CASES)/$(1).worse.log | grep -q 'FAIL, .* over the bound'; then \
  cat $(GAP_CASES)/$(1).worse.log; echo "port hold gap case: $(1) failed, but not on the bound at $$port"; exit 1; \
fi; \
echo "port hold gap case: $(1) fails as expected with $$port 10 ps worse in $$rows sign-off row$$([ $$rows = 1 ] || echo s)"; \
grep '^port hold gap: FAIL' $(GAP_CASES)/$(1).worse.log
endef

.PHONY: test-port-hold-gap
test-port-hold-gap:
	@$(call gap_case,tte_cluster)
	@$(call gap_case,lazulite_tte)
