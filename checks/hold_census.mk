# Hold delay cell census

CENSUS_BUILD ?= build
CENSUS_OUT ?= build/hold_census
CLUSTER_PORT_LATENCY ?= $(CENSUS_BUILD)/tte_cluster/tte_cluster_ff.ports
CENSUS_CASE ?=
CENSUS_LEVELS := tte_cluster lazulite_tte
CENSUS_CASES := $(sort $(wildcard tests/hold_census/*.tcl))

# Census of one level at FF on its final wires
# The session runs in its own folder under CENSUS_OUT and only reads the
# build, so that a copy that others read can be reported on.
define hold_census_level
.PHONY: hold-census-$(1)
hold-census-$(1):
	@for file in 6_final.odb 6_final_FF.spef; do \
	  test -f $(CENSUS_BUILD)/$(1)/$$$$file || { echo "census: no $(CENSUS_BUILD)/$(1)/$$$$file"; exit 1; }; \
	done
	@mkdir -p $(CENSUS_OUT)/$(1)
	@echo "census: $(1) from $(CENSUS_BUILD)/$(1)/6_final.odb at FF$(if $(CENSUS_CASE), with $(CENSUS_CASE))"
	@cd $(CENSUS_OUT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(CENSUS_BUILD)) BUILD_DIR=$(abspath $(CENSUS_OUT)/$(1)) CORNER=FF \
	  STAGE_IN=$(abspath $(CENSUS_BUILD)/$(1)/6_final.odb) SPEF=$(abspath $(CENSUS_BUILD)/$(1)/6_final_FF.spef) \
	  SDC=$(abspath $(SDC_$(1))) CENSUS_DIR=$(abspath $(CENSUS_OUT)/$(1)) \
	  $(if $(CENSUS_CASE),CENSUS_CASE=$(abspath $(CENSUS_CASE))) \
	  $(PNR_RUN) $(CURDIR)/scripts/hold_census.tcl > session.log 2>&1 \
	  || { tail -n 20 session.log; echo "census: $(1) session failed, see $(CENSUS_OUT)/$(1)/session.log"; exit 1; }
	@grep -E '^(census|case):' $(CENSUS_OUT)/$(1)/session.log
	@$(PYTHON) scripts/hold_census.py --dump $(CENSUS_OUT)/$(1) --report $(CENSUS_OUT)/$(1).census.rpt \
	  --table $(CENSUS_OUT)/$(1).census.tsv $(if $(filter lazulite_tte,$(1)),--port-latency $(CLUSTER_PORT_LATENCY))
endef
$(foreach level,$(CENSUS_LEVELS),$(eval $(call hold_census_level,$(level))))

.PHONY: hold-census test-hold-census
hold-census: $(foreach level,$(CENSUS_LEVELS),hold-census-$(level))

# Bad inputs
# Each case changes the loaded layout of its level, and the census must then
# fail with the message that the case expects.
test-hold-census:
	@test -n "$(CENSUS_CASES)" || { echo "census cases: none found in tests/hold_census"; exit 1; }
	@mkdir -p $(CENSUS_OUT)/cases
	@for case in $(CENSUS_CASES); do \
	  name=$$(basename $$case .tcl); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CENSUS_OUT)/cases/$$name.log; \
	  if [ -z "$$level" ] || [ -z "$$expect" ]; then echo "census cases: $$case names no level or expectation"; exit 1; fi; \
	  echo "census cases: $$case on $$level, expecting '$$expect'"; \
	  if $(MAKE) --no-print-directory hold-census-$$level CENSUS_CASE=$$case CENSUS_OUT=$(CENSUS_OUT)/cases/$$name \
	      > $$log 2>&1; then \
	    cat $$log; echo "census cases: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  grep '^case:' $$log || { cat $$log; echo "census cases: $$case was not applied"; exit 1; }; \
	  if ! grep -q -- "^FAIL hold_census: .*$$expect" $$log; then \
	    cat $$log; echo "census cases: $$case failed, but not with '$$expect'"; exit 1; \
	  fi; \
	  echo "census cases: $$case fails as expected, $$(grep -- "^FAIL hold_census: .*$$expect" $$log | head -n 1)"; \
	done
	@echo "census cases: every bad input was caught"

# Clock arrival by branch of one level, at SS and FF on its final wires
define clock_branches_level
.PHONY: clock-branches-$(1)
clock-branches-$(1):
	@for file in 6_final.odb 6_final_SS.spef 6_final_FF.spef; do \
	  test -f $(CENSUS_BUILD)/$(1)/$$$$file || { echo "branches: no $(CENSUS_BUILD)/$(1)/$$$$file"; exit 1; }; \
	done
	@mkdir -p $(CENSUS_OUT)/$(1)
	@for corner in SS FF; do \
	  ( cd $(CENSUS_OUT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	    BUILD_ROOT=$(abspath $(CENSUS_BUILD)) BUILD_DIR=$(abspath $(CENSUS_OUT)/$(1)) CORNER=$$$$corner \
	    STAGE_IN=$(abspath $(CENSUS_BUILD)/$(1)/6_final.odb) SPEF=$(abspath $(CENSUS_BUILD)/$(1)/6_final_$$$${corner}.spef) \
	    SDC=$(abspath $(SDC_$(1))) BRANCHES=$(abspath $(CENSUS_OUT))/$(1)_$$$$corner.branches \
	    $(PNR_RUN) $(CURDIR)/scripts/clock_branches.tcl > branches_$$$$corner.log 2>&1 ) \
	  || { tail -n 20 $(CENSUS_OUT)/$(1)/branches_$$$$corner.log; echo "branches: $(1) at $$$$corner failed"; exit 1; }; \
	  grep '^branches:' $(CENSUS_OUT)/$(1)/branches_$$$$corner.log; \
	  column -t -s "$$$$(printf '\t')" $(CENSUS_OUT)/$(1)_$$$$corner.branches; \
	done
endef
$(foreach level,$(CENSUS_LEVELS),$(eval $(call clock_branches_level,$(level))))
