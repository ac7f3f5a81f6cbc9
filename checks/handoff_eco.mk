# ECO hand-off lists

PYTHON ?= python3
BUILD_ROOT ?= build
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
MASK_CASES := $(BUILD_ROOT)/mask_cases
SPARE_CASES := $(BUILD_ROOT)/spare_cases
SPARE_LEVELS := tte_cluster lazulite_tte

# The mask list reads GDS through the klayout module, which the plain Python lacks
klayout_python = $(or $(KLAYOUT_PYTHON),$(error KLAYOUT_PYTHON is empty, set it or PYTHON_EXE to a Python with the klayout module))
need = $(foreach variable,$(1),$(if $($(variable)),,$(error $(variable) is empty)))

.PHONY: test-mask-list test-spare-list mask-list $(addprefix spare-list-,$(SPARE_LEVELS))

# Cases
test-mask-list:
	@rm -rf $(MASK_CASES)
	@FLOW_HOME=$(FLOW_HOME) $(klayout_python) tests/mask_list/make_cases.py --out $(MASK_CASES)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/mask_list/run_cases.py --cases $(MASK_CASES) --python $(klayout_python)

test-spare-list:
	@rm -rf $(SPARE_CASES)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/spare_list/run_cases.py --build $(SPARE_CASES)

# Layers that the ECO release changes
mask-list:
	@$(call need,MASK_BASE_GDS MASK_ECO_GDS MASK_TOP MASK_OUT)
	@mkdir -p $(dir $(MASK_OUT))
	@FLOW_HOME=$(FLOW_HOME) $(klayout_python) scripts/mask_list.py --base $(MASK_BASE_GDS) --eco $(MASK_ECO_GDS) \
	  --top $(MASK_TOP) --out $(MASK_OUT)

# Spare cells of a level
# SPARE_USED, when set, is the number of spare gates that the ECO uses.
$(addprefix spare-list-,$(SPARE_LEVELS)): spare-list-%:
	@$(call need,SPARE_DEF SPARE_OUT)
	@mkdir -p $(dir $(SPARE_OUT))
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/spare_list.py --design $* --def $(SPARE_DEF) --out $(SPARE_OUT) \
	  $(if $(SPARE_USED),--check-used $(SPARE_USED))
