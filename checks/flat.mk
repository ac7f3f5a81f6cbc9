# Flat timing and hand-off views

FLAT_BUILD := $(BUILD_ROOT)/flat
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_LEVELS := tte_cluster lazulite_tte
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
SPEF_CORNERS := SS TT FF
FLAT_BLOCKS_tte_cluster :=
FLAT_BLOCKS_lazulite_tte := tte_cluster

# Inputs of one level with its blocks: level, corner
flat_netlists = $(foreach level,$(FLAT_BLOCKS_$(1)) $(1),$(BUILD_ROOT)/$(level)/6_final.v)
flat_spef_files = $(foreach level,$(FLAT_BLOCKS_$(1)) $(1),$(BUILD_ROOT)/$(level)/6_final_$(2).spef)
flat_spefs = $(foreach level,$(FLAT_BLOCKS_$(1)) $(1),$(level)=$(abspath $(BUILD_ROOT)/$(level)/6_final_$(2).spef))

# Run the flat check once: top, mode (empty for the inputs alone), corner,
# constraints, netlists, parasitics, log
flat_run = cd $(FLAT_BUILD) && env FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
  FLAT_TOP=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_NETLISTS="$(5)" FLAT_SPEFS="$(6)" \
  FLAT_OUT=$(abspath $(FLAT_BUILD)) $(PNR_RUN) $(CURDIR)/$(FLAT_SCRIPT) > $(7) 2>&1

# Parasitics of one level
# The files are read back at once against the level's netlist, and against
# the blocks' netlists and parasitics, so that a name that the two disagree on
# fails here and not only in the flat timing.
define spef_level
$(FLAT_BUILD)/$(1).spef.sha: FORCE $(BUILD_ROOT)/$(1)/6_final.odb
	@scripts/stamp.sh $$@ $(BUILD_ROOT)/$(1)/6_final.odb $(FLOW_COMMON) flow/lib/spef.tcl \
	  flow/$(1)/setup.tcl $(call level_settings,$(1)) $$(SDC_$(1)) $$(BLOCK_VIEWS_$(1)) --vars $$(PNR_RUN) $(SPEF_CORNERS)

$(foreach corner,$(SPEF_CORNERS),$(BUILD_ROOT)/$(1)/6_final_$(corner).spef) &: $(FLAT_BUILD)/$(1).spef.sha \
  $(BUILD_ROOT)/$(1)/6_final.v $(FLAT_SCRIPT) $(foreach block,$(FLAT_BLOCKS_$(1)),$(foreach corner,$(SPEF_CORNERS),$(BUILD_ROOT)/$(block)/6_final_$(corner).spef))
	@echo "layout: $(1) parasitics at $(SPEF_CORNERS)"
	@cd $(BUILD_ROOT)/$(1) && env DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(BUILD_ROOT)/$(1)) \
	  SDC=$$(abspath $$(SDC_$(1))) STAGE_IN=6_final.odb SPEF_CORNERS="$(SPEF_CORNERS)" \
	  $$(PNR_RUN) $(CURDIR)/flow/lib/spef.tcl > 6_final.spef.log 2>&1 \
	  || { tail -n 20 6_final.spef.log; rm -f $(foreach corner,$(SPEF_CORNERS),6_final_$(corner).spef); exit 1; }
	@for corner in $(SPEF_CORNERS); do \
	  log=$(abspath $(FLAT_BUILD))/$(1).$$$$corner.inputs.log; \
	  echo "layout: $(1) parasitics at $$$$corner read back against the netlist"; \
	  if ! ( $$(call flat_run,$(1),,$$$$corner,,$$(abspath $$(call flat_netlists,$(1))),$$(call flat_spefs,$(1),$$$$corner),$$$$log) ); then \
	    grep '^flat: fault' $$$$log | head -n 10; grep '^FAIL' $$$$log; \
	    rm -f $(foreach corner,$(SPEF_CORNERS),$(BUILD_ROOT)/$(1)/6_final_$(corner).spef); exit 1; \
	  fi; \
	  grep '^PASS' $$$$log; \
	done

.PHONY: spef-$(1)
spef-$(1): $(foreach corner,$(SPEF_CORNERS),$(BUILD_ROOT)/$(1)/6_final_$(corner).spef)
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call spef_level,$(level))))

# Flat timing of each level, in each mode, at each corner
# The cluster alone is timed first, as its own check of netlist and
# parasitics, and then the top with the four copies of the cluster. Each run
# is a session with one corner loaded. Every run goes ahead after a failure,
# so that the summary has them all.
FLAT_SUMMARY := $(FLAT_BUILD)/summary.rpt

define flat_step
echo "flat timing: $(1) $(2) $(3)"; \
log=$(abspath $(FLAT_BUILD))/$(1)_$(2)_$(3).log; \
if ( $(call flat_run,$(1),$(2),$(3),$(abspath $(SDC_DIR)/$(1).$(2).sdc),$(abspath $(call flat_netlists,$(1))),$(call flat_spefs,$(1),$(3)),$$log) ); then \
  grep -E '^flat: .* WNS' $$log; grep '^PASS' $$log; \
else \
  grep -E '^flat: .* WNS|^flat: fault' $$log | head -n 12; grep '^FAIL' $$log || echo "FAIL flat $(1) $(2) $(3): no verdict, see $$log"; \
  status=1; \
fi
endef

.PHONY: flat-timing
flat-timing: $(foreach level,$(FLAT_LEVELS),$(call flat_netlists,$(level)) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef_files,$(level),$(corner))))
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/*.figures $(FLAT_SUMMARY)
	@status=0; \
	$(foreach level,$(FLAT_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_step,$(level),$(mode),$(corner)); ))) \
	{ \
	  echo "# Flat timing, written by make flat-timing from $(FLAT_SCRIPT), in ps"; \
	  echo "# level mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing crossing_setup crossing_hold verdict"; \
	  $(foreach level,$(FLAT_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	    figures=$(FLAT_BUILD)/$(level)_$(mode)_$(corner).figures; \
	    verdict=$$(grep -q '^PASS' $(FLAT_BUILD)/$(level)_$(mode)_$(corner).log && echo PASS || echo FAIL); \
	    if [ -s $$figures ]; then echo "$$(cat $$figures) $$verdict"; \
	    else echo "$(level) $(mode) $(corner) - - - - - - - - FAIL"; fi; ))) \
	} > $(FLAT_SUMMARY); \
	{ echo "level mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing crossing_setup crossing_hold verdict"; \
	  grep -v "^#" $(FLAT_SUMMARY); } | column -t; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL, see $(FLAT_BUILD)"; exit 1; fi; \
	echo "flat timing: every mode and corner met"

# Bad inputs for the flat timing
# Each case changes one input of its level, by a sed script, or takes it
# away (.missing), and the run in func mode at SS must then fail with the
# line that the case expects. An input is named as sdc, netlist:LEVEL or
# spef:LEVEL.
FLAT_CASES := $(sort $(wildcard tests/cases/flat/*.sed tests/cases/flat/*.missing))
FLAT_CASE_DIR := $(FLAT_BUILD)/cases

.PHONY: test-flat-timing
test-flat-timing: $(foreach level,$(FLAT_LEVELS),$(call flat_netlists,$(level)) $(call flat_spef_files,$(level),SS))
	@mkdir -p $(FLAT_CASE_DIR)
	@$(foreach level,$(FLAT_LEVELS),netlists_$(level)="$(abspath $(call flat_netlists,$(level)))"; \
	  spefs_$(level)="$(call flat_spefs,$(level),SS)"; ) \
	for case in $(FLAT_CASES); do \
	  name=$$(basename $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  input=$$(sed -n 's/^# input: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$level" ] || [ -z "$$input" ] || [ -z "$$expect" ]; then \
	    echo "flat cases: $$case names no level, input or expectation"; exit 1; \
	  fi; \
	  case " $(FLAT_LEVELS) " in \
	    *" $$level "*) eval netlists=\"\$$netlists_$$level\"; eval spefs=\"\$$spefs_$$level\" ;; \
	    *) echo "flat cases: $$case names an unknown level $$level"; exit 1 ;; \
	  esac; \
	  sdc=$(abspath constraints)/$$level.func.sdc; \
	  case $$input in \
	    sdc) original=$$sdc ;; \
	    netlist:*) original=$(abspath $(BUILD_ROOT))/$${input#netlist:}/6_final.v ;; \
	    spef:*) original=$(abspath $(BUILD_ROOT))/$${input#spef:}/6_final_SS.spef ;; \
	    *) echo "flat cases: $$case names an unknown input $$input"; exit 1 ;; \
	  esac; \
	  changed=$(abspath $(FLAT_CASE_DIR))/$$name.$${original##*.}; \
	  rm -f $$changed; \
	  case $$case in \
	    *.sed) sed -f $$case $$original > $$changed || exit 1; \
	      if cmp -s $$original $$changed; then echo "flat cases: $$case changed nothing"; exit 1; fi ;; \
	  esac; \
	  case $$input in \
	    sdc) sdc=$$changed ;; \
	    *) netlists=$$(echo " $$netlists " | sed "s| $$original | $$changed |"); \
	      spefs=$$(echo " $$spefs " | sed "s|=$$original |=$$changed |") ;; \
	  esac; \
	  log=$(abspath $(FLAT_CASE_DIR))/$$name.log; \
	  echo "flat cases: $$case on $$level, expecting '$$expect'"; \
	  if ( $(call flat_run,$$level,func,SS,$$sdc,$$netlists,$$spefs,$$log) ); then \
	    tail -n 20 $$log; echo "flat cases: $$case passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q -- "^FAIL .*$$expect" $$log; then \
	    grep '^flat: fault\|^FAIL' $$log | head -n 10; echo "flat cases: $$case failed, but not with '$$expect'"; exit 1; \
	  fi; \
	  grep -- "^FAIL .*$$expect" $$log; \
	done
	@echo "flat cases: every bad input was caught"

# Hand-off views of each level
# Each level's folder gets its layout, routed database and DEF, abstract,
# timing views at SS, TT and FF, final netlist with its scan chain
# description, parasitics by corner and the resolved constraints of each
# mode. The cluster's abstract and timing views are the flow's own, which the
# top reads. The top's come from the same script, in a session for each
# corner, from the constraints without port drivers.
HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_WORK := $(FLAT_BUILD)/views

handoff_views_tte_cluster := $(filter-out %.ports,$(BLOCK_VIEWS_lazulite_tte))
handoff_views_lazulite_tte := $(addprefix $(VIEW_WORK)/lazulite_tte, .lef _ss.lib _tt.lib _ff.lib)

$(VIEW_WORK)/lazulite_tte.sha: FORCE $(BUILD_ROOT)/lazulite_tte/6_final.odb $(BLOCK_VIEWS_lazulite_tte)
	@scripts/stamp.sh $@ $(BUILD_ROOT)/lazulite_tte/6_final.odb $(SDC_lazulite_tte) $(BLOCK_VIEWS_lazulite_tte) \
	  $(FLOW_COMMON) flow/lib/abstract.tcl flow/lazulite_tte/setup.tcl $(call level_settings,lazulite_tte) --vars $(PNR_RUN)

$(handoff_views_lazulite_tte) &: $(VIEW_WORK)/lazulite_tte.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "layout: lazulite_tte views at $$corner"; \
	  ( cd $(VIEW_WORK) && env DESIGN=lazulite_tte CORNER=$$corner SDC_FOR_VIEWS=1 FLOW_DIR=$(CURDIR)/flow \
	    FLOW_HOME=$(FLOW_HOME) BUILD_ROOT=$(abspath $(BUILD_ROOT)) BUILD_DIR=$(abspath $(VIEW_WORK)) \
	    STAGE_IN=$(abspath $(BUILD_ROOT)/lazulite_tte/6_final.odb) ROUTED=1 SDC=$(abspath $(SDC_lazulite_tte)) \
	    $(PNR_RUN) $(CURDIR)/flow/lib/abstract.tcl > lazulite_tte.views_$$corner.log 2>&1 ) \
	  || { tail -n 30 $(VIEW_WORK)/lazulite_tte.views_$$corner.log; rm -f $(handoff_views_lazulite_tte); exit 1; }; \
	done

# Resolved constraints of each level and mode
# The committed constraints source the sign-off's port-budget helper, which
# an integrator does not have. They are read here as sign-off reads them, on
# the final netlist with its slow parasitics, behind the built tree and with
# the port drivers, and written back with every budget as a number against
# its reference pin. The environment loses SDC_FOR_VIEWS, which would drop
# the drivers.
HANDOFF_SDC_SCRIPT := flow/lib/handoff_sdc.tcl
SDC_HELPER := /opt/signoff/sdc.tcl
handoff_sdc_blocks = $(filter %.lef %_ss.lib,$(BLOCK_VIEWS_$(1)))

define handoff_sdc
$(VIEW_WORK)/$(1).$(2).sdc.sha: FORCE $(BUILD_ROOT)/$(1)/6_final.v $(BUILD_ROOT)/$(1)/6_final_SS.spef $(call handoff_sdc_blocks,$(1))
	@scripts/stamp.sh $$@ $(BUILD_ROOT)/$(1)/6_final.v $(BUILD_ROOT)/$(1)/6_final_SS.spef $(SDC_DIR)/$(1).$(2).sdc \
	  $(SDC_HELPER) $(HANDOFF_SDC_SCRIPT) flow/lib/checks.tcl flow/$(1)/setup.tcl $(call level_settings,$(1)) $(call handoff_sdc_blocks,$(1)) \
	  --vars $$(PNR_RUN) $(FLOW_HOME)

$(VIEW_WORK)/$(1).$(2).sdc: $(VIEW_WORK)/$(1).$(2).sdc.sha
	@echo "layout: $(1) $(2) constraints resolved at SS"
	@cd $(VIEW_WORK) && env -u SDC_FOR_VIEWS DESIGN=$(1) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
	  BUILD_ROOT=$(abspath $(BUILD_ROOT)) NETLIST=$(abspath $(BUILD_ROOT)/$(1)/6_final.v) \
	  SPEF=$(abspath $(BUILD_ROOT)/$(1)/6_final_SS.spef) SDC=$(abspath $(SDC_DIR)/$(1).$(2).sdc) \
	  HANDOFF_SDC=$(abspath $$@) $$(PNR_RUN) $(CURDIR)/$(HANDOFF_SDC_SCRIPT) > $(1).$(2).sdc.log 2>&1 \
	  || { tail -n 20 $(VIEW_WORK)/$(1).$(2).sdc.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(FLAT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Load check of the hand-off constraints
# Each SDC is read in a fresh session of OpenSTA, a timer other than the one
# that wrote it, with only the kit's slow views and the hand-off folders. Any
# warning in the reading fails, and so does a reference pin of the port
# budgets that sees no rising edge of its clock, since OpenSTA then drops the
# port paths without a word.
STA_RUN ?= sta -no_init -no_splash -exit
handoff_sdc_check = $(PYTHON) scripts/handoff_sdc_check.py --level $(1) --setup flow/$(1)/setup.tcl \
  --kit $(FLOW_HOME)/platforms/asap7 --handoff $(HANDOFF) --sta "$(STA_RUN)" --out $(3) --sdc $(2)

# Collect one level
# The load check runs before the checksums are written, so that a folder
# whose constraints do not load has no checksum list.
define handoff_level
.PHONY: views-handoff-$(1)
views-handoff-$(1): $(BUILD_ROOT)/$(1)/6_final.odb $(BUILD_ROOT)/$(1)/6_final.gds $(BUILD_ROOT)/$(1)/6_final.v \
  $$(handoff_views_$(1)) $(foreach corner,$(SPEF_CORNERS),$(BUILD_ROOT)/$(1)/6_final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEW_WORK)/$(1).$(mode).sdc) $(foreach block,$(FLAT_BLOCKS_$(1)),views-handoff-$(block))
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	@echo "views: $(1) into $(HANDOFF)/$(1)"
	@cp $(BUILD_ROOT)/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(BUILD_ROOT)/$(1)/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	@cp $(BUILD_ROOT)/$(1)/6_final.def $(HANDOFF)/$(1)/$(1).def
	@cp $(BUILD_ROOT)/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v
	@$$(call scan_chains_run,$(1),$(HANDOFF)/$(1)/$(1).v,$(foreach block,$(FLAT_BLOCKS_$(1)),$(block)=$(HANDOFF)/$(block)/$(block).v),$(HANDOFF)/$(1)/$(1).scan)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/spare_list.py --design $(1) --def $(HANDOFF)/$(1)/$(1).def --out $(HANDOFF)/$(1)/$(1).spares
	@cp $$(handoff_views_$(1)) $(HANDOFF)/$(1)/
	@$(foreach corner,$(SPEF_CORNERS),cp $(BUILD_ROOT)/$(1)/6_final_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	@$(foreach mode,$(HANDOFF_MODES),cp $(VIEW_WORK)/$(1).$(mode).sdc $(HANDOFF)/$(1)/;)
	@cd $(HANDOFF)/$(1) && for file in $(1).gds $(1).odb $(1).def $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1).scan $(1).spares \
	    $(foreach corner,$(SPEF_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc); do \
	  if [ ! -s $$$$file ]; then echo "views: $(1) has no $$$$file"; exit 1; fi; \
	done; \
	grep -q '^MACRO $(1)$$$$' $(1).lef || { echo "views: $(1).lef has no macro $(1)"; exit 1; }; \
	grep -q '^DESIGN $(1) ;' $(1).def || { echo "views: $(1).def has no design $(1)"; exit 1; }; \
	for lib in $(1)_*.lib; do \
	  grep -q 'cell *( *"\?$(1)"\? *)' $$$$lib || { echo "views: $$$$lib has no cell $(1)"; exit 1; }; \
	done
	@$$(call handoff_sdc_check,$(1),$(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF)/$(1)/$(1).$(mode).sdc),$(VIEW_WORK)/check_$(1))
	@cd $(HANDOFF)/$(1) && sha256sum $(1).gds $(1).odb $(1).def $(1).lef $(1)_*.lib $(1).v $(1).scan $(1).spares $(1)_*.spef $(1).*.sdc > SHA256SUMS; \
	echo "views: $(1), $$$$(wc -l < SHA256SUMS) files, checksums in $(HANDOFF)/$(1)/SHA256SUMS"
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call handoff_level,$(level))))

# Bad inputs for the load check
# Each case changes a copy of one hand-off SDC by a sed script, and the check
# must then fail on it with the fault that the case expects. The views target
# runs them after collecting the folders, so that every hand-off, the B
# stepping's too, shows its check failing once.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff_sdc/*.sed))
HANDOFF_CASE_DIR := $(VIEW_WORK)/cases

.PHONY: test-handoff-sdc
test-handoff-sdc: $(foreach level,$(FLAT_LEVELS),views-handoff-$(level))
	@mkdir -p $(HANDOFF_CASE_DIR)
	@if [ -z "$(HANDOFF_CASES)" ]; then echo "handoff cases: none in tests/cases/handoff_sdc"; exit 1; fi; \
	for case_file in $(HANDOFF_CASES); do \
	  name=$$(basename $$case_file .sed); \
	  level=$$(sed -n 's/^# level: //p' $$case_file); \
	  mode=$$(sed -n 's/^# mode: //p' $$case_file); \
	  expect=$$(sed -n 's/^# expect: //p' $$case_file); \
	  if [ -z "$$level" ] || [ -z "$$mode" ] || [ -z "$$expect" ]; then \
	    echo "handoff cases: $$case_file names no level, mode or expectation"; exit 1; \
	  fi; \
	  case " $(FLAT_LEVELS) " in *" $$level "*) ;; *) echo "handoff cases: $$case_file names an unknown level $$level"; exit 1 ;; esac; \
	  case " $(HANDOFF_MODES) " in *" $$mode "*) ;; *) echo "handoff cases: $$case_file names an unknown mode $$mode"; exit 1 ;; esac; \
	  original=$(HANDOFF)/$$level/$$level.$$mode.sdc; \
	  changed=$(HANDOFF_CASE_DIR)/$$name.sdc; \
	  sed -f $$case_file $$original > $$changed || exit 1; \
	  if cmp -s $$original $$changed; then echo "handoff cases: $$case_file changed nothing"; exit 1; fi; \
	  log=$(HANDOFF_CASE_DIR)/$$name.log; \
	  echo "handoff cases: $$case_file on $$level $$mode, expecting '$$expect'"; \
	  if $(call handoff_sdc_check,$$level,$$name=$$changed,$(HANDOFF_CASE_DIR)) > $$log 2>&1; then \
	    cat $$log; echo "handoff cases: $$case_file passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -q -- "^handoff sdc: fault, $$level $$name, .*$$expect" $$log || ! grep -q "^FAIL handoff_sdc $$level $$name" $$log; then \
	    cat $$log; echo "handoff cases: $$case_file failed, but not with '$$expect'"; exit 1; \
	  fi; \
	  grep -- "^handoff sdc: fault, $$level $$name, .*$$expect" $$log | head -n 3; \
	done
	@echo "handoff cases: every bad input was caught"

.NOTPARALLEL: flat-timing test-flat-timing views test-handoff-sdc

.PHONY: views
views: $(foreach level,$(FLAT_LEVELS),views-handoff-$(level)) test-handoff-sdc

clean::
	rm -rf $(FLAT_BUILD) $(HANDOFF) $(foreach level,$(FLAT_LEVELS),$(BUILD_ROOT)/$(level)/6_final_*.spef $(BUILD_ROOT)/$(level)/6_final.spef.log)

# Clock insertion delay and skew at each level and across the cluster boundary
# The check loads the top with its clusters as the flat timing does, so it
# runs through flat_run with its own script and folder. The settings are
# private so that the rules of the inputs never see them.
CLOCK_BUILD := $(BUILD_ROOT)/clock_check
CLOCK_CORNERS := SS FF
CLOCK_SUMMARY := $(CLOCK_BUILD)/summary.rpt
CLOCK_LEVEL := lazulite_tte$(SIGNOFF_SUFFIX)

# Name the sign-off level whose bounds the session takes: level
clock_bounds = export CHECK_LEVEL=$(1) CHECK_BOUNDS=$(abspath $(CHECK_BOUNDS));

clock-check: private FLAT_BUILD := $(CLOCK_BUILD)
clock-check test-clock-check: private FLAT_SCRIPT := scripts/clock_check.tcl
test-clock-check: private FLAT_BUILD := $(CLOCK_BUILD)/cases

define clock_step
echo "clock check: lazulite_tte func $(1), bounds of $(CLOCK_LEVEL)"; \
log=$(abspath $(CLOCK_BUILD))/lazulite_tte_func_$(1).log; \
if ( $(call clock_bounds,$(CLOCK_LEVEL)) $(call flat_run,lazulite_tte,func,$(1),$(abspath $(SDC_lazulite_tte)),$(abspath $(call flat_netlists,lazulite_tte)),$(call flat_spefs,lazulite_tte,$(1)),$$log) ); then \
  grep -E '^clock: (u_|lazulite_tte|boundary|bounds)' $$log; grep '^PASS' $$log; \
else \
  grep -E '^clock: (u_|lazulite_tte|boundary|bounds)|^clock: fault' $$log | head -n 30; \
  grep '^FAIL' $$log || echo "FAIL clock lazulite_tte func $(1): no verdict, see $$log"; \
  status=1; \
fi; \
if [ ! -s $(CLOCK_BUILD)/lazulite_tte_func_$(1).figures ]; then \
  echo "clock check: no figures at $(1)"; status=1; \
fi
endef

.PHONY: clock-check
clock-check: $(call flat_netlists,lazulite_tte) \
  $(foreach corner,$(CLOCK_CORNERS),$(call flat_spef_files,lazulite_tte,$(corner)))
	@mkdir -p $(CLOCK_BUILD)
	@rm -f $(CLOCK_BUILD)/*.figures $(CLOCK_SUMMARY)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_step,$(corner)); ) \
	{ \
	  echo "# Clock insertion delay and skew, written by make clock-check from scripts/clock_check.tcl, in ps"; \
	  echo "# level clock corner pins min mean max skew bound verdict"; \
	  $(foreach corner,$(CLOCK_CORNERS),sed -n 's/^level //p' $(CLOCK_BUILD)/lazulite_tte_func_$(corner).figures 2>/dev/null; ) \
	  echo "# boundary corner pairs mean_difference widest_difference worst_difference ocv common_latency used bound verdict"; \
	  $(foreach corner,$(CLOCK_CORNERS),sed -n 's/^boundary //p' $(CLOCK_BUILD)/lazulite_tte_func_$(corner).figures 2>/dev/null; ) \
	} > $(CLOCK_SUMMARY); \
	{ echo "level clock corner pins min mean max skew bound verdict"; \
	  sed -n '3,/^# boundary/p' $(CLOCK_SUMMARY) | grep -v '^#'; } | column -t; \
	{ echo "boundary corner pairs mean_difference widest_difference worst_difference ocv common_latency used bound verdict"; \
	  sed -n '/^# boundary/,$$p' $(CLOCK_SUMMARY) | grep -v '^#'; } | column -t; \
	if [ $$status -ne 0 ]; then echo "clock check: FAIL, see $(CLOCK_BUILD)"; exit 1; fi; \
	echo "clock check: every level and boundary within its bound"

# Bad inputs for the clock check
# Each case changes one input of the top by a sed script, named as sdc,
# netlist:LEVEL or spef:LEVEL, and the check in func mode at SS must then
# fail with the fault that the case expects. A grade case names the sign-off
# level of a tighter bound on a '# bound-level:' line and is run only in that
# level's build, since its sed script names nets of that build. It must fail
# there and must not fail the same way with the bounds of lazulite_tte, so
# that the failure comes from the bound alone. A SPEF case may name an
# instance as @inst:NAME@ and the net at a pin as @net:INST/PIN@, which are
# looked up in the SPEF before the script runs.
CLOCK_CASES := $(sort $(wildcard tests/cases/clock/*.sed)) $(sort $(wildcard tests/grade_cases/clock/*.sed))

.PHONY: test-clock-check
test-clock-check: $(call flat_netlists,lazulite_tte) $(call flat_spef_files,lazulite_tte,SS)
	@mkdir -p $(CLOCK_BUILD)/cases
	@if [ -z "$(CLOCK_CASES)" ]; then echo "clock cases: none in tests/cases/clock"; exit 1; fi; \
	status=0; \
	for case_file in $(CLOCK_CASES); do \
	  name=$$(basename $$case_file .sed); \
	  input=$$(sed -n 's/^# input: //p' $$case_file); \
	  expect=$$(sed -n 's/^# expect: //p' $$case_file); \
	  bound_level=$$(sed -n 's/^# bound-level: //p' $$case_file); \
	  if [ -z "$$input" ] || [ -z "$$expect" ]; then \
	    echo "clock cases: $$case_file names no input or expectation"; exit 1; \
	  fi; \
	  if [ -n "$$bound_level" ] && [ "$$bound_level" != $(CLOCK_LEVEL) ]; then \
	    echo "clock cases: $$case_file is written for the build of $$bound_level, not run in this one"; continue; \
	  fi; \
	  sdc=$(abspath $(SDC_lazulite_tte)); \
	  netlists="$(abspath $(call flat_netlists,lazulite_tte))"; \
	  spefs="$(call flat_spefs,lazulite_tte,SS)"; \
	  case $$input in \
	    sdc) original=$$sdc ;; \
	    netlist:*) original=$(abspath $(BUILD_ROOT))/$${input#netlist:}/6_final.v ;; \
	    spef:*) original=$(abspath $(BUILD_ROOT))/$${input#spef:}/6_final_SS.spef ;; \
	    *) echo "clock cases: $$case_file names an unknown input $$input"; exit 1 ;; \
	  esac; \
	  changed=$(abspath $(CLOCK_BUILD))/cases/$$name.$${original##*.}; \
	  script=$$case_file; \
	  case $$input in \
	    spef:*) script=$(abspath $(CLOCK_BUILD))/cases/$$name.resolved.sed; \
	      $(PYTHON) scripts/spef_names.py --spef $$original --script $$case_file > $$script || { status=1; continue; } ;; \
	  esac; \
	  sed -f $$script $$original > $$changed || exit 1; \
	  if cmp -s $$original $$changed; then echo "clock cases: $$case_file changed nothing, a miss"; status=1; continue; fi; \
	  case $$input in \
	    sdc) sdc=$$changed ;; \
	    *) netlists=$$(echo " $$netlists " | sed "s| $$original | $$changed |"); \
	      spefs=$$(echo " $$spefs " | sed "s|=$$original |=$$changed |") ;; \
	  esac; \
	  case "$$sdc $$netlists $$spefs " in \
	    *"$$changed "*) ;; \
	    *) echo "clock cases: $$case_file changes $$original, which the check does not read"; exit 1 ;; \
	  esac; \
	  log=$(abspath $(CLOCK_BUILD))/cases/$$name.log; \
	  echo "clock cases: $$case_file with the bounds of $(CLOCK_LEVEL), expecting '$$expect'"; \
	  if ( $(call clock_bounds,$(CLOCK_LEVEL)) $(call flat_run,lazulite_tte,func,SS,$$sdc,$$netlists,$$spefs,$$log) ); then \
	    grep -E '^clock: (u_|lazulite_tte|boundary)' $$log; echo "clock cases: $$case_file passed, but it must fail"; status=1; continue; \
	  fi; \
	  if ! grep -q -- "^clock: fault, .*$$expect" $$log || ! grep -q '^FAIL clock' $$log; then \
	    grep '^clock: fault\|^FAIL' $$log | head -n 10; echo "clock cases: $$case_file failed, but not with '$$expect'"; status=1; continue; \
	  fi; \
	  grep -E '^clock: boundary .*worst pair' $$log; \
	  grep -- "^clock: fault, .*$$expect" $$log; \
	  grep '^FAIL clock' $$log; \
	  if [ -n "$$bound_level" ]; then \
	    log=$(abspath $(CLOCK_BUILD))/cases/$$name.lazulite_tte.log; \
	    echo "clock cases: the same input with the bounds of lazulite_tte, expecting no '$$expect'"; \
	    ( $(call clock_bounds,lazulite_tte) $(call flat_run,lazulite_tte,func,SS,$$sdc,$$netlists,$$spefs,$$log) ); \
	    if grep -q -- "^clock: fault, .*$$expect" $$log || ! grep -q '^clock: boundary .*worst pair' $$log; then \
	      grep '^clock: fault\|^FAIL' $$log | head -n 10; \
	      echo "clock cases: $$case_file fails '$$expect' with the bounds of lazulite_tte too, or was not measured"; status=1; continue; \
	    fi; \
	    grep -E '^clock: boundary .*worst pair' $$log; \
	    grep '^PASS clock\|^FAIL clock' $$log; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock cases: FAIL, a bad input was not caught"; exit 1; fi
	@echo "clock cases: every bad input was caught"

.NOTPARALLEL: clock-check test-clock-check

clean::
	rm -rf $(CLOCK_BUILD)

# C0 setup reserve of the routed cluster for the B-stepping mask
# The check loads the cluster as the flat timing does and reads the worst
# slack from the lanes' request registers to the banks and back through the
# grants, at SS in func mode.
C0_BUILD := $(BUILD_ROOT)/c0_reserve
C0_LEVEL := tte_cluster$(SIGNOFF_SUFFIX)

# Take the reserve of the sign-off level from the bounds table
# An explicit C0_RESERVE on the command line wins, as the B stepping's checks
# pass their own floor. A missing or doubled row leaves it empty, which fails.
C0_RESERVE := $(shell awk -F '\t' '$$1 == "$(C0_LEVEL)" && $$2 == "c0_reserve" && $$4 == "ps" \
  {count++; value = $$3} END {if (count == 1) print value}' $(CHECK_BOUNDS) < /dev/null)

c0-reserve test-c0-reserve: private FLAT_SCRIPT := scripts/c0_reserve.tcl

.PHONY: c0-reserve
c0-reserve: private FLAT_BUILD := $(C0_BUILD)
c0-reserve: $(call flat_netlists,tte_cluster) $(call flat_spef_files,tte_cluster,SS)
	@mkdir -p $(C0_BUILD)
	@if [ -z "$(C0_RESERVE)" ]; then \
	  echo "FAIL c0 tte_cluster func SS: no c0_reserve bound of $(C0_LEVEL) in $(CHECK_BOUNDS)"; exit 1; \
	fi
	@echo "C0 reserve: tte_cluster func SS, reserve $(C0_RESERVE) ps $(if $(filter command line,$(origin C0_RESERVE)),from the command line,of $(C0_LEVEL))"
	@log=$(abspath $(C0_BUILD))/tte_cluster_func_SS.log; \
	if ( export C0_RESERVE=$(C0_RESERVE); $(call flat_run,tte_cluster,func,SS,$(abspath $(SDC_tte_cluster)),$(abspath $(call flat_netlists,tte_cluster)),$(call flat_spefs,tte_cluster,SS),$$log) ); then \
	  grep -E '^c0: .*worst' $$log; grep '^PASS' $$log; \
	else \
	  grep -E '^c0: .*worst|^c0: fault' $$log | head -n 10; \
	  grep '^FAIL' $$log || echo "FAIL c0 tte_cluster func SS: no verdict, see $$log"; exit 1; \
	fi

# Bad inputs for the C0 check
# A reserve above any slack that C0 can have must fail, and so must a netlist
# whose request registers are renamed out of the check's reach.
.PHONY: test-c0-reserve
test-c0-reserve: private FLAT_BUILD := $(C0_BUILD)/cases
test-c0-reserve: $(call flat_netlists,tte_cluster) $(call flat_spef_files,tte_cluster,SS)
	@mkdir -p $(C0_BUILD)/cases
	@sed 's/u_lane\(\\\?\)\.request_/u_lane\1.asked_/g' $(call flat_netlists,tte_cluster) > $(C0_BUILD)/cases/renamed.v
	@sed 's/u_lane\(\\\?\)\.request_/u_lane\1.asked_/g' $(call flat_spef_files,tte_cluster,SS) > $(C0_BUILD)/cases/renamed.spef
	@status=0; \
	for case in reserve:1250:$(abspath $(call flat_netlists,tte_cluster)):$(abspath $(call flat_spef_files,tte_cluster,SS)):reserve \
	  renamed:$(C0_RESERVE):$(abspath $(C0_BUILD)/cases/renamed.v):$(abspath $(C0_BUILD)/cases/renamed.spef):found; do \
	  name=$${case%%:*}; rest=$${case#*:}; reserve=$${rest%%:*}; rest=$${rest#*:}; netlist=$${rest%%:*}; rest=$${rest#*:}; \
	  spef=$${rest%%:*}; expect=$${rest#*:}; \
	  log=$(abspath $(C0_BUILD))/cases/$$name.log; \
	  if ( export C0_RESERVE=$$reserve; $(call flat_run,tte_cluster,func,SS,$(abspath $(SDC_tte_cluster)),$$netlist,tte_cluster=$$spef,$$log) ); then \
	    echo "C0 case $$name: passed, but must fail"; status=1; \
	  elif grep -q "^FAIL c0 .*$$expect" $$log; then \
	    echo "C0 case $$name: fails as expected, $$(grep '^FAIL' $$log)"; \
	  else \
	    echo "C0 case $$name: failed without the expected fault ($$expect), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
