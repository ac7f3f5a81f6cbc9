# Own checks

PYTHON ?= python3
OWN_BUILD ?= build/own_checks
OWN_LEVELS := tte_cluster lazulite_tte
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MEMORY_MODELS = $(sort $(wildcard rtl/models/*.sv))

# Netlists under check, the placed ones until the routed ones exist
OWN_NETLIST_tte_cluster ?= build/tte_cluster/3_2_place.v
OWN_NETLIST_lazulite_tte ?= build/lazulite_tte/3_2_place.v
OWN_BLOCK_lazulite_tte := tte_cluster

# Write a scan chain description: level, netlist, blocks as NAME=NETLIST, file
scan_chains_run = $(PYTHON) scripts/scan_chains.py --level $(1) --netlist $(2) \
  $(foreach block,$(3),--block $(block)) --out $(4)

# Simulator commands
# The thread limit and the gate-level options are the simulator's own, so
# they are set beside SIM_RUN in the tool layer. A run without them stops here.
own_sim = $(if $(and $(SIM_RUN),$(SIM_LIMIT)),$(SIM_RUN) $(SIM_LIMIT),$(error SIM_RUN and SIM_LIMIT must be set in tools/tools.mk))
own_gate_sim = $(if $(SIM_GATE),$(own_sim) $(SIM_GATE),$(error SIM_GATE must be set in tools/tools.mk))

.PHONY: own-checks reset-x test-own-checks

# Checks of one level
define own_level
.PHONY: scan-chains-$(1) scan-shift-$(1) vt-share-$(1) reset-x-$(1)-rtl reset-x-$(1)-netlist

# The description sits beside the netlist that it was traced from
OWN_SCAN_REPORT_$(1) ?= build/$(1)/scan_chains.rpt
OWN_CHAINS_$(1) ?= $$(basename $$(OWN_NETLIST_$(1))).scan

$$(OWN_CHAINS_$(1)): $$(OWN_NETLIST_$(1)) $$(foreach block,$$(OWN_BLOCK_$(1)),$$(OWN_NETLIST_$$(block))) \
  scripts/scan_chains.py scripts/scan_netlist.py
	@$$(call scan_chains_run,$(1),$$(OWN_NETLIST_$(1)),$$(foreach block,$$(OWN_BLOCK_$(1)),$$(block)=$$(OWN_NETLIST_$$(block))),$$@)

scan-chains-$(1): $$(OWN_CHAINS_$(1))
	@echo "scan_chains: $(1) description in $$<"

scan-shift-$(1): $$(OWN_CHAINS_$(1))
	@$(PYTHON) scripts/scan_shift.py --level $(1) --netlist $$(OWN_NETLIST_$(1)) --chains $$(OWN_CHAINS_$(1)) \
	  --report $$(OWN_SCAN_REPORT_$(1)) \
	  $$(foreach block,$$(OWN_BLOCK_$(1)),--block $$(block)=$$(OWN_NETLIST_$$(block)),$$(OWN_SCAN_REPORT_$$(block))) \
	  --models $$(OWN_MEMORY_MODELS) --cells $$(CELL_MODEL_DIR) \
	  --bench tests/scan/scan_shift_$(1)_tb.sv --sim "$$(own_gate_sim)" --out $$(OWN_BUILD)/scan_$(1)

vt-share-$(1):
	@$(PYTHON) scripts/vt_share.py --netlist $$(OWN_NETLIST_$(1)) --top $(1) \
	  $$(if $$(OWN_BLOCK_$(1)),--blocks $$(foreach block,$$(OWN_BLOCK_$(1)),$$(OWN_NETLIST_$$(block))))

reset-x-$(1)-rtl:
	@$$(if $$($(1)_RTL),,$$(error $(1)_RTL is empty))
	@$(PYTHON) scripts/reset_x.py --level $(1) --name rtl --sources $$($(1)_RTL) $$(RTL_MODELS) \
	  --bench tests/reset/reset_x_$(1)_tb.sv --sim "$$(own_sim)" --out $$(OWN_BUILD)/reset_$(1)_rtl

reset-x-$(1)-netlist:
	@$(PYTHON) scripts/reset_x.py --level $(1) --name netlist \
	  --netlists $$(OWN_NETLIST_$(1)) $$(foreach block,$$(OWN_BLOCK_$(1)),$$(OWN_NETLIST_$$(block))) \
	  --cells $$(CELL_MODEL_DIR) --sources $$(OWN_MEMORY_MODELS) \
	  --bench tests/reset/reset_x_$(1)_tb.sv --sim "$$(own_gate_sim)" --out $$(OWN_BUILD)/reset_$(1)_netlist
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call own_level,$(level))))

# Reset X at both levels, in RTL and in the netlist
RESET_X_RUNS := $(foreach level,$(OWN_LEVELS),reset-x-$(level)-rtl reset-x-$(level)-netlist)

reset-x:
	@status=0; \
	for run in $(RESET_X_RUNS); do \
	  $(MAKE) --no-print-directory $$run || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "reset_x: FAIL, see the runs above"; fi; \
	exit $$status

own-checks: $(foreach level,$(OWN_LEVELS),scan-shift-$(level) vt-share-$(level)) reset-x

# Bad inputs
# Each case builds a bad copy of an input, runs the check on it through its
# own target and expects it to fail with the line that the case names.
OWN_CASE_DIR := $(OWN_BUILD)/cases

# Expect a failure: case, log, then the command
define expect_failure
if $(3) > $(2) 2>&1; then \
  cat $(2); echo "own checks: $(1) passed, but it must fail"; exit 1; \
fi; \
if ! grep -q -- "^FAIL .*$$expect" $(2); then \
  cat $(2); echo "own checks: $(1) failed, but not with '$$expect'"; exit 1; \
fi; \
grep -- "^FAIL .*$$expect" $(2) | head -n 3
endef

test-own-checks:
	@mkdir -p $(OWN_CASE_DIR)
	@for case in $(sort $(wildcard tests/cases/scan/*.py)); do \
	  name=$$(basename $$case .py); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$level" ] || [ -z "$$expect" ]; then echo "own checks: $$case names no level or expectation"; exit 1; fi; \
	  echo "own checks: scan shift on $$case, $$level, expecting '$$expect'"; \
	  netlist=$$($(MAKE) --no-print-directory -s own-netlist-$$level); \
	  chains=$$($(MAKE) --no-print-directory -s own-chains-$$level); \
	  $(MAKE) --no-print-directory scan-chains-$$level || exit 1; \
	  $(PYTHON) $$case < $$netlist > $(OWN_CASE_DIR)/$$name.v || exit 1; \
	  if cmp -s $$netlist $(OWN_CASE_DIR)/$$name.v; then echo "own checks: $$case changed nothing"; exit 1; fi; \
	  run="$(MAKE) --no-print-directory scan-shift-$$level OWN_NETLIST_$$level=$(OWN_CASE_DIR)/$$name.v -o $$chains OWN_CHAINS_$$level=$$chains OWN_BUILD=$(OWN_CASE_DIR)/$$name"; \
	  $(call expect_failure,$$case,$(OWN_CASE_DIR)/$$name.log,$$run); \
	done
	@for case in $(sort $(wildcard tests/scan_chains/*.py)); do \
	  name=$$(basename $$case .py); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  input=$$(sed -n 's/^# input: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$level" ] || [ -z "$$input" ] || [ -z "$$expect" ]; then \
	    echo "own checks: $$case names no level, input or expectation"; exit 1; \
	  fi; \
	  copy=$(OWN_CASE_DIR)/chains_$$name.scan; \
	  rm -f $$copy; \
	  case $$input in \
	    description) \
	      echo "own checks: scan shift with $$case, $$level, expecting '$$expect'"; \
	      original=$$($(MAKE) --no-print-directory -s own-chains-$$level); \
	      $(MAKE) --no-print-directory scan-chains-$$level || exit 1; \
	      $(PYTHON) $$case < $$original > $$copy || exit 1; \
	      if cmp -s $$original $$copy; then echo "own checks: $$case changed nothing"; exit 1; fi; \
	      run="$(MAKE) --no-print-directory scan-shift-$$level -o $$copy OWN_CHAINS_$$level=$$copy OWN_BUILD=$(OWN_CASE_DIR)/chains_$$name" ;; \
	    netlist) \
	      echo "own checks: scan chains of $$case, $$level, expecting '$$expect'"; \
	      original=$$($(MAKE) --no-print-directory -s own-netlist-$$level); \
	      $(PYTHON) $$case < $$original > $(OWN_CASE_DIR)/chains_$$name.v || exit 1; \
	      if cmp -s $$original $(OWN_CASE_DIR)/chains_$$name.v; then echo "own checks: $$case changed nothing"; exit 1; fi; \
	      run="$(MAKE) --no-print-directory scan-chains-$$level OWN_NETLIST_$$level=$(OWN_CASE_DIR)/chains_$$name.v OWN_CHAINS_$$level=$$copy" ;; \
	    *) echo "own checks: $$case names an unknown input '$$input'"; exit 1 ;; \
	  esac; \
	  $(call expect_failure,$$case,$(OWN_CASE_DIR)/chains_$$name.log,$$run); \
	  if [ $$input = netlist ] && [ -e $$copy ]; then echo "own checks: $$case left a description behind"; exit 1; fi; \
	done
	@for case in $(sort $(wildcard tests/cases/reset/*.sed)); do \
	  name=$$(basename $$case .sed); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$file" ] || [ -z "$$expect" ]; then echo "own checks: $$case names no file or expectation"; exit 1; fi; \
	  echo "own checks: top RTL reset X with $$case, expecting '$$expect'"; \
	  mkdir -p $(OWN_CASE_DIR)/$$name; \
	  copy=$(OWN_CASE_DIR)/$$name/$$(basename $$file); \
	  sed -f $$case $$file > $$copy || exit 1; \
	  if cmp -s $$file $$copy; then echo "own checks: $$case changed nothing"; exit 1; fi; \
	  sources=$$(echo " $(lazulite_tte_RTL) " | sed "s| $$file | $$copy |"); \
	  case $$(sed -n 's/^# check: //p' $$case) in \
	    netlist) \
	      echo "own checks: synthesizing the bad copy for the netlist run"; \
	      $(MAKE) --no-print-directory BUILD=$(OWN_CASE_DIR)/$$name lazulite_tte_RTL="$$sources" \
	        $(OWN_CASE_DIR)/$$name/lazulite_tte/1_synth.v > $(OWN_CASE_DIR)/$$name.synth.log 2>&1 \
	        || { tail -n 20 $(OWN_CASE_DIR)/$$name.synth.log; exit 1; }; \
	      $(call expect_failure,$$case,$(OWN_CASE_DIR)/$$name.log,$(MAKE) --no-print-directory reset-x-lazulite_tte-netlist OWN_NETLIST_lazulite_tte=$(OWN_CASE_DIR)/$$name/lazulite_tte/1_synth.v OWN_BUILD=$(OWN_CASE_DIR)/$$name) ;; \
	    *) \
	      $(call expect_failure,$$case,$(OWN_CASE_DIR)/$$name.log,$(MAKE) --no-print-directory reset-x-lazulite_tte-rtl lazulite_tte_RTL="$$sources" OWN_BUILD=$(OWN_CASE_DIR)/$$name) ;; \
	  esac; \
	done
	@for case in $(sort $(wildcard tests/cases/vt/*.v)); do \
	  name=$$(basename $$case .v); \
	  expect=$$(sed -n 's|^// expect: ||p' $$case); \
	  if [ -z "$$expect" ]; then echo "own checks: $$case names no expectation"; exit 1; fi; \
	  echo "own checks: SLVT share of $$case, expecting '$$expect'"; \
	  $(call expect_failure,$$case,$(OWN_CASE_DIR)/$$name.log,$(PYTHON) scripts/vt_share.py --netlist $$case); \
	done
	@echo "own checks: every bad input was caught"

# Print a level's netlist and chain description under check, for the cases
own-netlist-%:
	@echo $(OWN_NETLIST_$*)

own-chains-%:
	@echo $(OWN_CHAINS_$*)
