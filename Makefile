# =============================================================================
# Makefile : build of the qot block, RTL to placement
# =============================================================================

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c

SYNTH_THREADS := 8
THREADS       := 4

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

# qot, or its derivative qot32: top, design description, constraints, macros,
# build folder and the layout's settings files
BLOCK ?= qot
ifeq ($(wildcard flow/blocks/$(BLOCK).mk),)
$(error no settings for block $(BLOCK) in flow/blocks)
endif
include flow/blocks/$(BLOCK).mk

# -----------------------------------------------------------------------------
# Speed grades and own checks of the block
# -----------------------------------------------------------------------------

# Each speed grade in MHz has its sign-off configuration, whose run folder
# under build/signoff takes the configuration's name, and its functional
# constraints. The one database of each block is signed off at 1,000 and
# 850 MHz, the flow's grade first. The prefix and suffix keep
# the block's sign-off folders and run records apart from qot's.
ifeq ($(BLOCK),qot)
GRADES            := 1000 850
GRADE_CONFIG_1000 := signoff/qot_1000.toml
GRADE_CONFIG_850  := signoff/qot.toml
GRADE_SDC_1000    := constraints/qot_func_1000.sdc
GRADE_SDC_850     := constraints/qot_func.sdc
CI_CONFIG         := signoff/qot.toml
MUTANT_SURVIVORS  := tests/mutants/survivors.toml
CHECK_PREFIX      :=
RUN_SUFFIX        :=
else ifeq ($(BLOCK),qot32)
GRADES            := 1000 850
GRADE_CONFIG_1000 := signoff/qot32_1000.toml
GRADE_CONFIG_850  := signoff/qot32.toml
GRADE_SDC_1000    := constraints/qot32_func_1000.sdc
GRADE_SDC_850     := constraints/qot32_func.sdc
CI_CONFIG         := signoff/qot32.toml
MUTANT_SURVIVORS  := tests/mutants/survivors_qot32.toml
CHECK_PREFIX      := qot32_
RUN_SUFFIX        := -qot32
else
$(error no speed grades for block $(BLOCK))
endif

GRADE_NAME_1000 := 1,000 MHz
GRADE_NAME_850  := 850 MHz
grade_config     = $(basename $(notdir $(GRADE_CONFIG_$(1))))

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# RTL as the design description lists it, else rtl/ with the package first
json_value = $(shell python3 -c 'import json, functools; \
  value = functools.reduce(lambda node, key: (node or {}).get(key), "$(1)".split("."), \
                           json.load(open("$(DESIGN_JSON)"))); \
  print(" ".join(value) if isinstance(value, list) else (value or ""))' 2>/dev/null)

ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(call json_value,files)
else
RTL_FILES := rtl/qot_pkg.sv $(filter-out rtl/qot_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: $(DESIGN_JSON) lists none)
endif

# Files of the include folders, which the tops read by name
RTL_INCLUDES := $(foreach folder,$(call json_value,inc),$(wildcard $(folder)/*.svh))

SIGNOFF_SDC_DIR := /opt/signoff
MODEL_FILES     := $(wildcard sim/*.v)
BLACK_BOXES     := $(MACROS) ICGx1_ASAP7_75t_L

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Build folders and results
# -----------------------------------------------------------------------------

TECH_DIR      := $(BUILD_DIR)/tech
SYNTH_DIR     := $(BUILD_DIR)/synth
EQUIV_DIR     := $(BUILD_DIR)/equiv
LINT_DIR      := $(BUILD_DIR)/lint
BENCH_DIR     := $(BUILD_DIR)/testbench
LAYOUT_DIR    := $(BUILD_DIR)/layout

TECH_TCL      := $(TECH_DIR)/tech.tcl
TECH_MK       := $(TECH_DIR)/tech.mk
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# The last netlist of the flow, proved by the target equiv
EQUIV_NETLIST ?= $(LAYOUT_DIR)/place.v
EQUIV_WALL_S  ?= 3600

BENCH_F       ?= tb/bench.f
BENCH_TOP     ?= $(or $(call json_value,bench.top),qot_tb)
BENCH_SEED    ?= 1
BENCH_ARGS    ?=

# -----------------------------------------------------------------------------
# Includes
# -----------------------------------------------------------------------------

include tools/tools.mk
include $(TECH_MK)
include flow/layout.mk
include flow/spares.mk
include flow/route.mk
include flow/correlate.mk
include flow/views.mk
include flow/paths.mk
include flow/integration.mk
include tools/checks.mk
include tools/mutants.mk
include flow/power.mk
include tools/estimate.mk
include flow/estimate.mk
include flow/masks.mk
include flow/release.mk

.PHONY: all tech synth equiv lint bench FORCE

all: place

FORCE:

# Writes the sha256 of every input file and of the command to the target,
# which changes, and so restarts the stage, only when the content does.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(2)' | sha256sum; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

# -----------------------------------------------------------------------------
# Technology set-up
# -----------------------------------------------------------------------------

TECH_SETUP  = python3 flow/tech_setup.py --platform $(PLATFORM_DIR) --out $(TECH_DIR) --macros $(MACROS)
TECH_INPUTS = flow/tech_setup.py $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
              $(PLATFORM_DIR)/rcx_patterns.rules

tech: $(TECH_TCL)

$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_hash,$(TECH_INPUTS),$(TECH_SETUP))

$(TECH_TCL) $(TECH_MK) &: $(TECH_DIR)/inputs.sha256
	$(TECH_SETUP)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(RTL_INCLUDES) $(FUNC_SDC_FILES) tools/synth.tcl $(TECH_TCL)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(TECH_TCL) FORCE
	$(call content_hash,$(SYNTH_INPUTS),$(SYNTHESIS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTHESIS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; echo "synthesis failed, log $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells_by_unit.rpt

# -----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# -----------------------------------------------------------------------------

EQUIV_INPUTS = $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(RTL_INCLUDES) tools/equiv.py $(TECH_TCL)

equiv: $(EQUIV_DIR)/proved

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_hash,$(EQUIV_INPUTS),$(EQUIVALENCE))

$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@$(EQUIVALENCE) --netlist $(EQUIV_NETLIST) --rtl $(RTL_FILES) --out $(EQUIV_DIR)/run
	@cp $< $@

# The routed netlist against the RTL, in a folder of its own
.PHONY: equiv-routed

equiv-routed:
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/final.v EQUIV_DIR=$(BUILD_DIR)/equiv_routed

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

lint: $(LINT_DIR)/clean

$(LINT_DIR)/inputs.sha256: FORCE
	$(call content_hash,$(RTL_FILES) $(RTL_INCLUDES) $(MODEL_FILES),$(LINT))

$(LINT_DIR)/clean: $(LINT_DIR)/inputs.sha256
	@rm -f $@
	@$(LINT) $(RTL_FILES) > $(LINT_DIR)/lint.log 2>&1 \
	  || { cat $(LINT_DIR)/lint.log; echo "lint failed"; exit 1; }
	@grep -E '^(Warning|ERROR)' $(LINT_DIR)/lint.log || true
	@cp $< $@

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

# Each run of the design description's bench entry, or one run with
# BENCH_ARGS. A run passes when the simulator ends well and BENCH PASS is the
# last line it prints.
BENCH_SOURCES = $(BENCH_F) $(wildcard $(DESIGN_JSON)) \
                $(filter %.sv %.v %.svh %.vh,$(wildcard $(shell cat $(BENCH_F) 2>/dev/null))) $(RTL_INCLUDES) \
                $(shell find $(call json_value,bench.data) -type f 2>/dev/null | sort)
BENCH_RUNS    = python3 -c 'import json, os; \
  design = json.load(open("$(DESIGN_JSON)")) if os.path.exists("$(DESIGN_JSON)") else {}; \
  runs = (design.get("bench") or {}).get("plusargs") or ["$(BENCH_ARGS)"]; \
  print("\n".join(runs))'

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call content_hash,$(BENCH_SOURCES),$(SIMULATION) $(BENCH_TOP) $(BENCH_SEED) $(BENCH_ARGS))

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	@rm -f $@
	@$(BENCH_RUNS) > $(BENCH_DIR)/runs.txt
	@run=0; while IFS= read -r plusargs; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  $(SIMULATION) -f $(BENCH_F) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "bench run $$run ($$plusargs) failed, log $$log"; exit 1; }; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $$log; echo "bench run $$run ($$plusargs) did not pass, log $$log"; exit 1; }; \
	  echo "bench run $$run ($$plusargs): $$(grep -h '^FIGURE' $$log | tr '\n' ' ')BENCH PASS"; \
	done < $(BENCH_DIR)/runs.txt
	@cp $< $@

# -----------------------------------------------------------------------------
# List depth range
# -----------------------------------------------------------------------------

# Ten ring slots must fit the 256 rows of the ring that a design description
# selects, and the statement of work allows depths of 16 to 32, so qot's ring
# of one word a row takes 16 to 24 and qot32's of two words a row 16 to 32.
# Elaboration must pass at both ends of each range, and fail just outside it
# and with the other block's row width, each time on a guard's replication of
# count 0 and on no other error. An entry is description:lowest:highest:width.
DEPTH_RANGES ?= design.json:16:24:2 design_qot32.json:16:32:1
DEPTH_DIR     = build/depth_check
DEPTH_LINT    = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style $(MODEL_FILES)
DEPTH_DESIGN  = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(design["top"], *("-I" + folder for folder in design.get("inc") or []), *design["files"])'
DEPTH_GUARD   = awk '/^%Error-ZEROREPL/ {guard++} /^%Error/ && !/ZEROREPL|Exiting/ {other++} \
                     END {exit !(guard > 0 && other == 0)}'

.PHONY: depth-check

depth-check:
	@mkdir -p $(DEPTH_DIR)
	@for range in $(DEPTH_RANGES); do \
	  IFS=: read -r description lowest highest width <<< "$$range"; \
	  design=$$($(DEPTH_DESIGN) $$description); top=$${design%% *}; \
	  for depth in $$lowest $$highest; do \
	    log=$(DEPTH_DIR)/$$top.LIST_DEPTH=$$depth.log; \
	    $(DEPTH_LINT) --top-module $$design -GLIST_DEPTH=$$depth > $$log 2>&1 \
	      || { cat $$log; echo "depth-check: $$top at LIST_DEPTH $$depth does not elaborate"; exit 1; }; \
	  done; \
	  for change in LIST_DEPTH=$$((lowest - 1)) LIST_DEPTH=$$((highest + 1)) ROW_WORDS=$$width; do \
	    log=$(DEPTH_DIR)/$$top.$$change.log; \
	    ! $(DEPTH_LINT) --top-module $$design -G$$change > $$log 2>&1 \
	      || { echo "depth-check: $$top with $$change elaborates"; exit 1; }; \
	    $(DEPTH_GUARD) $$log \
	      || { cat $$log; echo "depth-check: $$top with $$change fails on another error than the guard"; exit 1; }; \
	  done; \
	  echo "depth-check: $$top elaborates at LIST_DEPTH $$lowest and $$highest, and its guard stops" \
	       "LIST_DEPTH $$((lowest - 1)) and $$((highest + 1)) and ROW_WORDS $$width"; \
	done

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------

# SLVT share of the routed block against the 35 % bound, beside synthesis's
VT_REPORT = $(LAYOUT_DIR)/vt_share.rpt

.PHONY: vt-share

vt-share: $(LAYOUT_DIR)/final.stamp $(SYNTH_NETLIST)
	@python3 scripts/vt_share.py --tech $(TECH_TCL) --routed $(LAYOUT_DIR)/final.v \
	  --routed-def $(LAYOUT_DIR)/final.def --synth $(SYNTH_NETLIST) --report $(VT_REPORT)

# -----------------------------------------------------------------------------
# Static drop with a sparser feed
# -----------------------------------------------------------------------------

# The sign-off feeds each supply over every M9 strap. This run of its power
# and drop checks feeds only every second strap of each net, with points
# along the whole strap, to show the margin that a sparser connection leaves.
# It runs on the configuration of each speed grade, whose workload power
# differs, and a failing run does not stop the next.
IR_DIR     = $(BUILD_DIR)/ir
IR_CONFIGS = $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))

.PHONY: ir-sparse

ir-sparse: $(LAYOUT_DIR)/final.stamp
	@failed=""; for config in $(IR_CONFIGS); do \
	  name=$$(basename $$config .toml)_ir_every2; \
	  python3 scripts/ir_sources.py --def $(LAYOUT_DIR)/final.def --config $$config \
	    --every 2 --output $(IR_DIR)/$$name.toml || { failed="$$failed $$name"; continue; }; \
	  echo "signoff run $(IR_DIR)/$$name.toml --only power,ir --out $(CI_DIR)/$$name"; \
	  signoff run $(IR_DIR)/$$name.toml --only power,ir --out $(CI_DIR)/$$name || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "ir-sparse: failed:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Model tests, the depth guard, and for each block the sign-off's function
# checks, its directed saturation bench, the flow through placement with its
# own checks, equivalence of the placed netlist and the early sign-off of the
# placed layout, for qot32 at both grades. The first failing step stops the
# run, and each step prints its time.
CI_DIR          = build/signoff
CI_STEPS_qot   := model-test depth-check function-check saturation-hold place check-floorplan equiv early-check
CI_STEPS_qot32 := function-check saturation-qot32 place check-floorplan equiv early-check
CI_STEPS        = $(addprefix qot:,$(CI_STEPS_qot)) $(addprefix qot32:,$(CI_STEPS_qot32))

.PHONY: ci model-test function-check early-check

ci:
	@total=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  block=$${step%%:*}; check=$${step#*:}; start=$$(date +%s); \
	  $(MAKE) --no-print-directory BLOCK=$$block $$check || { echo "ci: $$check of $$block failed"; exit 1; }; \
	  echo "ci: $$check of $$block, $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: all checks passed, $$(( $$(date +%s) - total )) s"

model-test:
	python3 -m pytest -q model

function-check:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(CHECK_PREFIX)ci_function

# qot's early sign-off runs at 850 MHz, qot32's at both grades, the flow's
# first; the 850 MHz run of qot32 goes to a folder of its own.
EARLY_CONFIGS_qot   = signoff/qot.toml
EARLY_CONFIGS_qot32 = signoff/qot32_1000.toml signoff/qot32.toml

early-check: $(LAYOUT_DIR)/place.stamp
	@failed=""; suffix=""; for config in $(EARLY_CONFIGS_$(BLOCK)); do \
	  name=$$(basename $$config .toml); out=$(CI_DIR)/$(CHECK_PREFIX)ci_early$$suffix; \
	  echo "signoff run $$config --early $(LAYOUT_DIR)/place.def --out $$out"; \
	  signoff run $$config --early $(LAYOUT_DIR)/place.def --out $$out || failed="$$failed $$name"; \
	  suffix=_850; \
	done; \
	test -z "$$failed" || { echo "early-check: failed:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Rebuilds each block to GDS and runs its own checks and its sign-off. A
# failing own check does not stop the others, nor a failing block the next;
# the target fails at the end.
OWN_CHECKS_qot   = check-floorplan spares-check clock-check scan-shift reset-x reset-x-netlist vt-share paths \
                   paths-850 views lef-compare correlate ir-sparse equiv-routed mutant-checks route-planted \
                   qot-equality
OWN_CHECKS_qot32 = check-floorplan spares-check clock-check scan-shift reset-x reset-x-netlist vt-share paths \
                   paths-850 views lef-compare correlate ir-sparse equiv-routed mutant-checks route-planted \
                   eco-planted
OWN_CHECKS       = $(OWN_CHECKS_$(BLOCK))

# Own checks that read a sign-off's report, one for each speed grade
AFTER_CHECKS = $(addprefix views-sta-,$(GRADES))

# The one routed database of a block is signed off at each of its speed
# grades by that grade's configuration, into the folder of its name.
SIGNOFF_CONFIGS = $(foreach grade,$(GRADES),$(GRADE_CONFIG_$(grade)))

# What a block's sign-off needs besides its GDS: qot's abstract is compared
# with that of release 1.2 and qot32's with that of release 3.0, each rebuilt
# from its commit.
SIGNOFF_NEEDS_qot   = release-1.2-views
SIGNOFF_NEEDS_qot32 = release-3.0-views

# Name of the run under which the own checks' figures go to runs/figures.csv
# (runs/figures-qot32.csv for qot32), and options of the sign-off runs, such
# as --record
RUN_NAME      ?= signoff
SIGNOFF_FLAGS ?=
BLOCK_RUN      = $(RUN_NAME)$(RUN_SUFFIX)
FIGURES_FILE   = runs/figures$(RUN_SUFFIX).csv
FIGURE_GRADES  = $(foreach grade,$(GRADES),$(grade)mhz:$(call grade_config,$(grade)):$(if \
                   $(filter $(grade),$(firstword $(GRADES))),paths,paths_$(grade)))

# make runs a recipe line that calls make even under -n, so there the
# figures and the sign-off runs are printed instead of run.
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

.PHONY: signoff block-signoff

# qot at both grades, then qot32
signoff:
	@failed=""; \
	for block in qot qot32; do \
	  $(MAKE) --no-print-directory BLOCK=$$block block-signoff || failed="$$failed $$block"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# The block that BLOCK selects to GDS, its own checks and its sign-off at
# each grade
block-signoff: gds $(SIGNOFF_NEEDS_$(BLOCK))
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(LAYOUT_DIR)/final.v PATHS_RUN=$(BLOCK_RUN) \
	    || failed="$$failed $$check"; \
	done; \
	$(DRY_RUN) python3 scripts/collect_figures.py --run $(BLOCK_RUN) --build $(BUILD_DIR) --signoff $(CI_DIR) \
	  --grades $(FIGURE_GRADES) --output $(FIGURES_FILE) || failed="$$failed figures"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(DRY_RUN) signoff run $$config $(SIGNOFF_FLAGS) --out $(CI_DIR)/$$name || failed="$$failed signoff-$$name"; \
	done; \
	for check in $(AFTER_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff of $(TOP): failed:$$failed"; exit 1; }

# -----------------------------------------------------------------------------
# README picture
# -----------------------------------------------------------------------------

# The small routed picture that the README shows, made from the flow's own
README_PICTURE = doc/images/$(TOP)_routed.png

.PHONY: readme-picture

readme-picture: $(ROUTE_PNG)
	@mkdir -p $(dir $(README_PICTURE))
	convert $< -resize 480x -colors 64 $(README_PICTURE)
