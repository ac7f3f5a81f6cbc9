# 1 GHz speed grade of the B stepping

# The grade is the B stepping's function, the base RTL with the B patch and
# then the grade's own patch where it has one, implemented as a full-layer
# base with ck_core at 1.0 ns. It has its own constraints, settings and
# limits, and everything of it is built under G_ROOT. The 800 MHz steppings
# read none of its files.
G_ROOT := $(BUILD_ROOT)/grade_1g
G_PATCH := grade/grade_1g.patch
G_SDC_DIR := constraints/grade_1g
G_SETTINGS_DIR := flow/grade_1g
G_PERIOD_NS := 1.0

# Routed mean pair difference wanted at each cluster clock pin at FF, in ps:
# 5 ps late, where release 1.3's pins sat (+4.6 to +8.8 ps), since at 0 ps the
# clusters' result ports to the band stages set the top's sign-off hold
# (+0.1 ps at FF, run r14 closure 3),
# and the run that the pins' targets are measured on
G_BOUNDARY_AIM := 5
G_BOUNDARY_RUN ?= the current build

# A make of the grade's own folder
# The scan shift check holds the chains against the grade's own stitch
# reports, since the grade stitches its own layout.
g_make = $(MAKE) BUILD=$(G_ROOT) BUILD_ROOT=$(G_ROOT) RTL_DIR=$(G_ROOT)/rtl SDC_DIR=$(G_SDC_DIR) \
  LEVEL_SETTINGS_DIR=$(CURDIR)/$(G_SETTINGS_DIR) SIGNOFF_SUFFIX=_1g OWN_BUILD=$(G_ROOT)/own_checks \
  OWN_SCAN_REPORT_tte_cluster=$(G_ROOT)/tte_cluster/scan_chains.rpt \
  OWN_SCAN_REPORT_lazulite_tte=$(G_ROOT)/lazulite_tte/scan_chains.rpt \
  CENSUS_BUILD=$(G_ROOT) CENSUS_OUT=$(G_ROOT)/hold_census GAP_BUILD=$(G_ROOT) GAP_SIGNOFF=$(G_ROOT)/signoff \
  GAP_OUT=$(G_ROOT)/port_hold_gap

# Copy the RTL and apply the B patch, then the grade's
$(G_ROOT)/rtl.sha: FORCE
	@mkdir -p $(G_ROOT)
	@scripts/stamp.sh $@ $(B_RTL_FILES) $(B_PATCH) $(wildcard $(G_PATCH)) design.json designs/tte_cluster.json \
	  $(sort $(wildcard $(G_SDC_DIR)/*.sdc)) scripts/design_copy.py --vars $(G_PERIOD_NS)

$(G_ROOT)/rtl.done: $(G_ROOT)/rtl.sha
	@echo "grade: 1 GHz RTL from $(B_PATCH)$(if $(wildcard $(G_PATCH)), then $(G_PATCH))"
	@rm -rf $(G_ROOT)/rtl $(G_ROOT)/designs
	@cp -r rtl $(G_ROOT)/rtl
	@patch -d $(G_ROOT) -p1 --no-backup-if-mismatch --quiet < $(B_PATCH)
	@if [ -f $(G_PATCH) ]; then patch -d $(G_ROOT) -p1 --no-backup-if-mismatch --quiet < $(G_PATCH); fi
	@mkdir -p $(G_ROOT)/designs
	@$(PYTHON) scripts/design_copy.py design.json $(G_ROOT)/rtl $(G_ROOT)/design.json \
	  --period ck_core=$(G_PERIOD_NS) --sdc-dir $(G_SDC_DIR)
	@$(PYTHON) scripts/design_copy.py designs/tte_cluster.json $(G_ROOT)/rtl $(G_ROOT)/designs/tte_cluster.json \
	  --period ck_core=$(G_PERIOD_NS) --sdc-dir $(G_SDC_DIR)
	@touch $@

# Any target of the ordinary build, made in the grade's folder:
# make grade-1g-place-lazulite_tte, make grade-1g-final-tte_cluster, ...
.PHONY: grade-1g-rtl
grade-1g-rtl: $(G_ROOT)/rtl.done

grade-1g-%: $(G_ROOT)/rtl.done FORCE
	@$(g_make) --no-print-directory $*

# Prove every netlist of the grade equal to its RTL: synthesized, placed,
# tree stage and final
.PHONY: grade-1g-equiv
grade-1g-equiv: $(G_ROOT)/rtl.done
	@$(g_make) --no-print-directory equiv-synth equiv-place \
	  $(foreach level,$(LEVELS),equiv-cts-$(level) equiv-final-$(level))

# Sign the grade off
# Both levels are built to GDS with their views, the sign-off command runs on
# the cluster and then the top, every own check of release 1.3 runs on the
# final netlists, and every netlist is proved equal to the RTL.
.PHONY: grade-1g-signoff
grade-1g-signoff: $(G_ROOT)/rtl.done
	$(g_make) signoff
	$(MAKE) grade-1g-equiv
	@echo "grade: 1 GHz speed grade signed off"

# Measure the cluster clock pins' targets on the grade's routed top
# The tree stage's estimate after balancing and the clock check's routed mean
# give each pin its own offset, written to the grade's settings.
.PHONY: grade-1g-boundary-targets
grade-1g-boundary-targets: $(G_ROOT)/rtl.done
	@$(g_make) --no-print-directory clock-check
	@$(PYTHON) scripts/boundary_targets.py --tree-log $(G_ROOT)/lazulite_tte/4_1_cts.log \
	  --clock-summary $(G_ROOT)/clock_check/summary.rpt --aim $(G_BOUNDARY_AIM) \
	  --run "$(G_BOUNDARY_RUN)" --out $(G_SETTINGS_DIR)/lazulite_tte_boundary.tcl
