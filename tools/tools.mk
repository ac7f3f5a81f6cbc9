# Tool commands

# Synthesis
SYNTH_THREADS := 8
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version
synth_estimate = grep -h 'FLOW-040' $(1)

# Lint
LINT_RUN = gatesyn lint --rules chip --threads $(SYNTH_THREADS)
lint_trusted = $(foreach file,$(1),--ours $(file))

# Place and route
PNR_THREADS := 8
PNR_EXE = laypnr
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)
# Router settings of a level, sourced by its floorplan as tools/hooks/LEVEL.tcl
PNR_HOOK_DIR := tools/hooks
# Router repair options, sourced at the start of every stage
PNR_REPAIR_HOOK := tools/hooks/repair.tcl

# Simulation
SIM_RUN = poppy sim
SIM_VERILATE = poppy verilate

# Equivalence
EQUIV_THREADS := 8
EQUIV_WALL_S := 3600
EQUIV_RUN = eqcheck --config
EQUIV_VERSION = eqcheck --version
EQUIV_REF_RUN = gatesyn ref

# Write a level's RTL as an equivalence reference without some output ports
#   $(1) top, $(2) libraries, $(3) black boxes, $(4) ports removed,
#   $(5) reference file, $(6) sources
equiv_reference = $(EQUIV_REF_RUN) --top $(1) $(foreach lib,$(2),--lib $(lib)) \
  $(foreach box,$(3),--blackbox $(box)) $(foreach port,$(4),--remove-port $(port)) \
  -o $(5) --findings $(basename $(5)).findings $(6)

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Write an equivalence job for a synthesized level and run it
# The checker refuses inputs reached through a symbolic link or lying in its
# working folder, so the job runs in the real build folder with copies of
# its inputs one folder below. Several clocks need the control rule off,
# which leaves glitches and crossings to the crossing check.
#   $(1) level, $(2) netlist, $(3) reference, $(4) stages folder,
#   $(5) libraries, $(6) clocks, $(7) inputs held at 0, $(8) job folder
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(1))))]
held_map = {$(subst @,: ,$(subst $(space),$(comma) ,$(patsubst %,%@0,$(strip $(1)))))}

define equiv_run
set -e; \
job=$$(realpath -m $(8)); \
rm -rf $$job; \
mkdir -p $$job/in; \
cp $(2) $$job/in/netlist.v; \
cp $(3) $$job/in/reference.v; \
cp $(3).boxes $$job/in/reference.v.boxes; \
cp -r $(4) $$job/in/stages; \
{ \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: $(call quoted_list,$(5))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call quoted_list,$(6))"; \
  $(if $(word 2,$(6)),echo "control_rule: off";) \
  echo "constants: $(call held_map,$(7))"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $$job/job.yaml; \
echo "equiv: $(1) in $$job"; \
start=$$(date +%s); \
status=0; \
(cd $$job && $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1) || status=$$?; \
grep -h 'Verdict' $$job/eqcheck.out | sed 's/^.*\] //' || true; \
echo "equiv: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
exit $$status
endef

# Simulator limits for the project's own checks
SIM_THREADS := 4
SIM_LIMIT = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_GATE = -nospecify
