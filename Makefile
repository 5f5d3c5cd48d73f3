# ==============================================================================
# Makefile : Nishio-FM implementation flow
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS   += --no-builtin-rules --no-print-directory

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
PYTHON    ?= python3
OPENROAD  ?= openroad
export NUM_CORES FLOW_HOME

PROJECT_ROOT := $(abspath .)
GRADE_DIR    ?= $(abspath $(BUILD))/grade
export PROJECT_ROOT GRADE_DIR

# The ECO builds in a folder of its own and reads the release's databases
# from the base build.
BASE_BUILD ?= $(BUILD)
ECO_NAME    = rev2
ECO_BUILD   = $(BASE_BUILD)/eco
ECO_SOURCE  = $(ECO_BUILD)/$(ECO_NAME)
export ECO

STAGES = floorplan macros pins scan grid global stitch resize detail
ROUTE_STAGES = cts grt route eco final gds routed-picture

.PHONY: FORCE
FORCE:

ifeq ($(LEVEL),)

# ==============================================================================
# Targets by level
# ==============================================================================

.PHONY: all grade ci ci-flow check-floorplan

all: place-volume_matcher

grade:
	$(PYTHON) scripts/grade/grade.py --out $(GRADE_DIR)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF    ?= signoff
CI_DIR      = $(BUILD)/ci
CI_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci-tests ci-function ci-physical ci-early check-grade

# CI stops at placement, so the top reads the placed partition's model.
CI_ABSTRACT = ABSTRACT_SOURCE=$(BUILD)/volume_matcher/3_place.odb

ci:
	$(MAKE) ci-tests
	$(MAKE) -j 2 ci-function ci-physical $(CI_ABSTRACT)
	@echo "ci: every step passed"

# The grade check must pass on the derived views and fail on each bad case
# for its own reason.
check-grade: grade
	$(PYTHON) scripts/grade/check_grade.py --out $(GRADE_DIR) \
	  --sdc constraints/volume_matcher.common.sdc --sdc constraints/nishio_fm.common.sdc
	PYTHON=$(PYTHON) tests/cases/grade/run_cases.sh $(CI_DIR)/grade_cases $(GRADE_DIR)

# The committed cases must be what their generator writes now.
ci-tests:
	@mkdir -p $(CI_DIR)
	$(MAKE) check-grade
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	$(PYTHON) -m pytest -q tests
	$(MAKE) check-reset-x
	$(MAKE) check-layout-cases
	$(MAKE) check-proofs

# The point store proof must hold on the design and fail on a write index
# without its reset.
.PHONY: check-proofs
check-proofs:
	scripts/proofs/run_point_write_enable.sh . $(CI_DIR)/proofs/point_write_enable
	tests/cases/proofs/run_cases.sh . $(CI_DIR)/proofs/cases

ci-function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/volume_matcher.toml --only $(CI_FUNCTION) --out $(CI_DIR)/signoff_volume_matcher \
	  > $(CI_DIR)/signoff_volume_matcher.log 2>&1 || { tail -40 $(CI_DIR)/signoff_volume_matcher.log; exit 1; }
	@tail -1 $(CI_DIR)/signoff_volume_matcher.log
	$(SIGNOFF) run signoff/nishio_fm.toml --only $(CI_FUNCTION) --out $(CI_DIR)/signoff_nishio_fm \
	  > $(CI_DIR)/signoff_nishio_fm.log 2>&1 || { tail -40 $(CI_DIR)/signoff_nishio_fm.log; exit 1; }
	@tail -1 $(CI_DIR)/signoff_nishio_fm.log
	$(MAKE) ci-eco

# The bench of revision 2 runs on the patched copy.
CI_ECO_FUNCTION = lock,design,bench

.PHONY: ci-eco
ci-eco: eco-source
	@mkdir -p $(CI_DIR)
	@for level in volume_matcher nishio_fm; do \
	  $(SIGNOFF) run signoff/$${level}_eco.toml --only $(CI_ECO_FUNCTION) --out $(CI_DIR)/signoff_$${level}_eco \
	    > $(CI_DIR)/signoff_$${level}_eco.log 2>&1 || { tail -40 $(CI_DIR)/signoff_$${level}_eco.log; exit 1; }; \
	  tail -1 $(CI_DIR)/signoff_$${level}_eco.log; \
	done

# The floorplan check must pass on the design and fail on the wrong settings.
ci-physical: ci-flow check-floorplan
	@if $(MAKE) LEVEL=volume_matcher check CHECK_SETTINGS=tests/cases/floorplan/wrong_orientation.tcl \
	    > $(CI_DIR)/floorplan_bad.log 2>&1; then \
	  echo "ci: the floorplan check passed a wrong orientation"; exit 1; fi
	@grep -E '^check_floorplan' $(CI_DIR)/floorplan_bad.log
	$(MAKE) LEVEL=volume_matcher check-sync-case
	$(MAKE) ci-early
	$(MAKE) check-scan-cases

ci-early: synth-nishio_fm
	$(SIGNOFF) run signoff/volume_matcher.toml --early $(BUILD)/volume_matcher/3_3_resize.odb \
	  > $(CI_DIR)/early_volume_matcher.log 2>&1 || { tail -40 $(CI_DIR)/early_volume_matcher.log; exit 1; }
	@tail -1 $(CI_DIR)/early_volume_matcher.log
	$(SIGNOFF) run signoff/nishio_fm.toml --early $(BUILD)/nishio_fm/1_synth.v \
	  > $(CI_DIR)/early_nishio_fm.log 2>&1 || { tail -40 $(CI_DIR)/early_nishio_fm.log; exit 1; }
	@tail -1 $(CI_DIR)/early_nishio_fm.log

# Every level reads the aged Liberty, and the top the partition's abstract.
$(foreach target,synth $(STAGES) place abstract,$(eval $(target)-%: grade ; $$(MAKE) LEVEL=$$* $(target)))

$(foreach target,synth $(STAGES) place,$(target)-nishio_fm): abstract-volume_matcher
$(foreach target,$(ROUTE_STAGES),$(eval $(target)-%: grade ; $$(MAKE) LEVEL=$$* $(target)))
ifeq ($(ECO),)
$(foreach target,$(ROUTE_STAGES),$(target)-nishio_fm): abstract-volume_matcher grt-volume_matcher
else
final-nishio_fm gds-nishio_fm: abstract-volume_matcher
endif
check-floorplan-nishio_fm: abstract-volume_matcher

ci-flow: grade
	$(MAKE) LEVEL=volume_matcher ci

check-floorplan: grade
	$(MAKE) LEVEL=volume_matcher check

check-floorplan-nishio_fm: grade
	$(MAKE) LEVEL=nishio_fm check

# ------------------------------------------------------------------------------
# Scan shift and reset simulations
# ------------------------------------------------------------------------------

SIMULATION_DIR = $(BUILD)/checks

# Only the top's own chains are shifted at the top, with the partitions as
# black boxes.
check-scan-%: grade
	$(MAKE) LEVEL=$* check-scan

check-scan-nishio_fm: abstract-volume_matcher

# The shift check must fail on a cut link and on a flip-flop left out of shift.
.PHONY: check-scan-cases
check-scan-cases: check-scan-volume_matcher
	@mkdir -p $(SIMULATION_DIR)/cases
	@for pin in SCD SCE; do \
	  $(PYTHON) tests/cases/scan_shift/break_chain.py --top volume_matcher --pin $$pin \
	    --netlist $(SIMULATION_DIR)/volume_matcher/volume_matcher.v --settings flow/volume_matcher/settings.tcl \
	    --output $(SIMULATION_DIR)/cases/$$pin.v || exit 1; \
	  if $(MAKE) LEVEL=volume_matcher check-scan SCAN_INPUT=$(SIMULATION_DIR)/cases/$$pin.v \
	      SCAN_DIR=$(SIMULATION_DIR)/cases/$$pin > $(SIMULATION_DIR)/cases/$$pin.log 2>&1; then \
	    echo "ci: the scan shift check passed a chain with $$pin tied low"; exit 1; fi; \
	  grep -E '^scan_shift' $(SIMULATION_DIR)/cases/$$pin.log | tail -2; \
	done

# The reset check must fail on reg_ack without a reset and on a one-cycle
# rst_n, each with unknown outputs. Their verdicts are printed as expected
# failures, so that a log of a passing target shows no bare FAIL line.
RESET_X_DIR  = $(SIMULATION_DIR)/reset_x
RESET_X_ROOT = $(if $(ECO),$(ECO_SOURCE),.)

# $(1) case folder, $(2) case, $(3) arguments of the check
define reset_x_bad_case
	@if scripts/reset_xcheck/run_reset_xcheck.sh $(RESET_X_ROOT) $(RESET_X_DIR)/$(1) $(3) > $(RESET_X_DIR)/$(1).log 2>&1; then \
	  echo "ci: the reset check passed $(2)"; exit 1; fi
	@tail -1 $(RESET_X_DIR)/$(1).log | grep -q '^reset_xcheck FAIL: [0-9]* unknown samples' \
	  || { tail -3 $(RESET_X_DIR)/$(1).log; echo "ci: the reset check failed $(2) with no unknown output"; exit 1; }
	@echo "expected failure, bad case $(2): $$(tail -1 $(RESET_X_DIR)/$(1).log)"
endef

.PHONY: check-reset-x
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	scripts/reset_xcheck/run_reset_xcheck.sh $(RESET_X_ROOT) $(RESET_X_DIR)/design
	$(call reset_x_bad_case,patched,reg_ack without a reset,tests/cases/reset_xcheck/reg_ack_without_reset.patch)
	$(call reset_x_bad_case,short,a one-cycle rst_n,-Preset_xcheck_tb.CORE_RESET_CYCLES=1)
	@echo "check-reset-x: the design passes and both bad cases fail as expected"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The partition is signed off first, since the top's levels check reads its
# report. Each run records its figures in runs/signoff.csv, which is
# committed after a release run. Every check runs even when an earlier one fails, and the target
# fails at the end if any did.
SIGNOFF_DIR  = $(BUILD)/signoff
SIGNOFF_LOGS = $(SIGNOFF_DIR)/logs
ifeq ($(ECO),)
SIGNOFF_CHECKS = signoff-volume_matcher signoff-nishio_fm flat-timing flat-timing-cases \
                 check-final-floorplan check-final-scan check-reset-x \
                 check-topmetal2 check-clock-trunks rc-correlation
CONFIG_SUFFIX  =
else
SIGNOFF_CHECKS = signoff-volume_matcher signoff-nishio_fm flat-timing \
                 check-final-floorplan check-final-scan check-reset-x \
                 check-topmetal2 check-clock-trunks
CONFIG_SUFFIX  = _eco
endif

.PHONY: signoff signoff-checks $(SIGNOFF_CHECKS)

# The base layout of revision 1 is built and signed off first, then the ECO on
# its databases.
signoff:
	@status=0; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

signoff-checks: gds-volume_matcher gds-nishio_fm routed-picture-volume_matcher routed-picture-nishio_fm \
                chip-picture
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    tail -1 $(SIGNOFF_LOGS)/$$check.log; \
	  else \
	    tail -5 $(SIGNOFF_LOGS)/$$check.log; failed="$$failed $$check"; \
	  fi; \
	  echo "$$check $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_LOGS)/wall_time.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# The whole chip: partitions with their SRAMs, and the top's own cells
.PHONY: chip-picture
chip-picture: final-volume_matcher final-nishio_fm abstract-volume_matcher
	$(MAKE) LEVEL=nishio_fm chip-picture-draw

SIGNOFF_LEVELS = signoff-volume_matcher signoff-nishio_fm

$(SIGNOFF_LEVELS): signoff-%: grade
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/$*$(CONFIG_SUFFIX).toml --record --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_LOGS)/$*.run.log 2>&1 \
	  || { tail -40 $(SIGNOFF_LOGS)/$*.run.log; exit 1; }
	@grep -E '^SIGNOFF' $(SIGNOFF_LOGS)/$*.run.log

check-topmetal2:
	@status=0; \
	$(MAKE) LEVEL=volume_matcher topmetal2-spacing || status=1; \
	$(MAKE) LEVEL=nishio_fm topmetal2-spacing || status=1; \
	exit $$status

.PHONY: rc-correlation
rc-correlation:
	@status=0; \
	$(MAKE) LEVEL=volume_matcher rc-correlation || status=1; \
	$(MAKE) LEVEL=nishio_fm rc-correlation || status=1; \
	exit $$status

check-clock-trunks:
	@status=0; \
	$(MAKE) LEVEL=volume_matcher clock-trunk-audit || status=1; \
	$(MAKE) LEVEL=nishio_fm clock-trunk-audit || status=1; \
	exit $$status

# Both layout checks must fail on their bad cases and pass the good ones.
.PHONY: check-layout-cases
check-layout-cases:
	tests/cases/topmetal2_spacing/run_cases.sh $(BUILD)/layout_checks/topmetal2_spacing_cases
	tests/cases/clock_trunk/run_cases.sh $(BUILD)/layout_checks/clock_trunk_cases

# Flat timing reads both levels' final netlists and parasitics from their
# sign-off runs. Its bad cases, a loaded clock leaf and a delayed clock
# buffer, must each fail an item that the clean run passes, so they are run
# on the partition alone, whose clean run passes every item.
FLAT_TIMING_DIR = $(BUILD)/flat_timing

.PHONY: flat-timing flat-timing-cases
# The ECO's new registers are reported by name.
FLAT_WATCH = $(if $(ECO),-w '*status_table_flag*')

flat-timing:
	scripts/flat_timing/run_flat_timing.sh $(FLAT_WATCH) signoff/nishio_fm$(CONFIG_SUFFIX).toml $(SIGNOFF_DIR)/nishio_fm \
	  $(FLAT_TIMING_DIR)/nishio_fm volume_matcher=$(SIGNOFF_DIR)/volume_matcher

flat-timing-cases:
	scripts/flat_timing/run_flat_timing.sh signoff/volume_matcher.toml $(SIGNOFF_DIR)/volume_matcher \
	  $(FLAT_TIMING_DIR)/volume_matcher
	tests/cases/flat_timing/run_cases.sh $(FLAT_TIMING_DIR)/volume_matcher $(FLAT_TIMING_DIR)/cases \
	  signoff/volume_matcher.toml $(SIGNOFF_DIR)/volume_matcher

# The final databases are held to the scan link limit as well, which the
# check must be seen to fail on a limit that no link meets.
check-final-floorplan:
	$(MAKE) LEVEL=volume_matcher check CHECK_DB=$(BUILD)/volume_matcher/6_final.odb CHECK_SCAN_LINKS=1
	$(MAKE) LEVEL=nishio_fm check CHECK_DB=$(BUILD)/nishio_fm/6_final.odb CHECK_SCAN_LINKS=1
	@if $(MAKE) LEVEL=volume_matcher check CHECK_DB=$(BUILD)/volume_matcher/6_final.odb CHECK_SCAN_LINKS=1 \
	    CHECK_SETTINGS=tests/cases/floorplan/short_scan_link.tcl > $(BUILD)/scan_link_case.log 2>&1; then \
	  echo "check-final-floorplan: the check passed a scan link over its limit"; exit 1; fi
	@echo "expected failure, bad case with a 1 um link limit: $$(grep -E '^FAIL  longest scan link' $(BUILD)/scan_link_case.log)"

check-final-scan:
	$(MAKE) LEVEL=volume_matcher check-scan SCAN_INPUT=$(BUILD)/volume_matcher/6_final.odb \
	  SCAN_DIR=$(SIMULATION_DIR)/final/volume_matcher
	$(MAKE) LEVEL=nishio_fm check-scan SCAN_INPUT=$(BUILD)/nishio_fm/6_final.odb \
	  SCAN_DIR=$(SIMULATION_DIR)/final/nishio_fm

# ------------------------------------------------------------------------------
# ECO of revision 2
# ------------------------------------------------------------------------------

# The RTL, bench, model and cases of revision 2 are a patch on a copy of the
# release's own, so that the release still builds from its unchanged sources.
# The copy is made again only when the patch or a copied file changes.
ECO_PATCH = eco/$(ECO_NAME).patch
ECO_COPY  = rtl tb model tests designs doc/test_plan.rst
ECO_MAKE  = $(MAKE) ECO=$(ECO_NAME) BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD) GRADE_DIR=$(GRADE_DIR)

.PHONY: eco-source eco-build eco-signoff handoff-eco

eco-source:
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum $(ECO_PATCH); find $(ECO_COPY) -type f | sort | xargs sha256sum; } > $(ECO_SOURCE).stamp.new
	@if [ -d $(ECO_SOURCE) ] && cmp -s $(ECO_SOURCE).stamp.new $(ECO_SOURCE).stamp; then \
	  rm $(ECO_SOURCE).stamp.new; \
	else \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/doc && \
	  cp -r $(filter-out doc/%,$(ECO_COPY)) $(ECO_SOURCE)/ && cp $(filter doc/%,$(ECO_COPY)) $(ECO_SOURCE)/doc/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) && \
	  mv $(ECO_SOURCE).stamp.new $(ECO_SOURCE).stamp && echo "eco-source: $(ECO_PATCH) applied in $(ECO_SOURCE)"; \
	fi

# Both levels of the base layout are routed first; the partition's ECO then gives
# the views on which the top's ECO is made and signed off.
eco-build: eco-source gds-volume_matcher gds-nishio_fm
	$(ECO_MAKE) synth-volume_matcher gds-volume_matcher abstract-volume_matcher
	$(ECO_MAKE) synth-nishio_fm gds-nishio_fm

eco-signoff: eco-build
	$(ECO_MAKE) signoff-checks

handoff-eco: eco-build
	$(ECO_MAKE) handoff

clean-%: FORCE
	rm -rf $(BUILD)/$*

else

# ==============================================================================
# Stages of one level
# ==============================================================================

export BUILD_DIR := $(abspath $(BUILD))

# An ECO level synthesizes the patched copy, and its stages start from the
# release's databases in the base build.
ifneq ($(ECO),)
ECO_RTL       = $(abspath $(ECO_SOURCE))/rtl
VERILOG_FILES = $(sort $(wildcard $(ECO_RTL)/common/*.v)) \
                $(sort $(wildcard $(ECO_RTL)/$(if $(filter nishio_fm,$(LEVEL)),top,partition)/*.v))
BASE_B        = $(BASE_BUILD)/$(LEVEL)
endif

include flow/$(LEVEL)/config.mk

B             := $(BUILD)/$(LEVEL)
LEVEL_FLOW    := flow/$(LEVEL)
FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow/scripts
LEVEL_SETTINGS = $(PROJECT_ROOT)/$(LEVEL_FLOW)/settings.tcl
export FLOW_SCRIPTS LEVEL LEVEL_SETTINGS

ifeq ($(strip $(SLOW_STDCELL_LIB)),)
  $(error no aged slow Liberty in $(GRADE_DIR): run 'make grade' first)
endif

SDC_INPUTS    = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))$(DESIGN_NAME).*.sdc))
VIEW_INPUTS   = flow/kit.mk $(LEVEL_FLOW)/config.mk $(SDC_INPUTS) $(wildcard $(PARTITION_CLOCK_REPORT)) \
                $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LEFS)
CONFIG_INPUTS = $(VIEW_INPUTS) $(LEVEL_FLOW)/settings.tcl $(LEVEL_FLOW)/wire_rc.tcl flow/scripts/load.tcl \
                flow/scripts/wire_rc.tcl $(STAGE_HELPERS)

# A stamp holds the digests of a stage's inputs and is rewritten only when they
# change, so that a fresh checkout with new file dates reruns nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sed 's|  $(PROJECT_ROOT)/|  |' > $@.new
	@echo 'settings: $(DESIGN_NAME) $(CORNERS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.stamp=) changed"; fi
endef

# $(1) script, $(2) input database or netlist, $(3) output database
define openroad_stage
	@mkdir -p $(B)/logs $(B)/reports
	@echo "$(notdir $(3)) started $$(date +%s)" >> $(B)/logs/stage_times.txt
	STAGE_INPUT=$(abspath $(2)) STAGE_OUTPUT=$(abspath $(3)).tmp \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit $(1) \
	  2>&1 | tee $(B)/logs/$(notdir $(3:.odb=.log)) > /dev/null \
	  || { tail -30 $(B)/logs/$(notdir $(3:.odb=.log)); exit 1; }
	@if grep '^\[ERROR' $(B)/logs/$(notdir $(3:.odb=.log)); then exit 1; fi
	mv $(3).tmp $(3)
	@echo "$(notdir $(3)) ended $$(date +%s)" >> $(B)/logs/stage_times.txt
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

ORFS_WORK    = $(abspath $(B)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_MAKE    = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(LEVEL_FLOW)/config.mk) \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth
synth: $(B)/1_synth.v

$(B)/1_synth.stamp: FORCE
	$(call stamp,$(VIEW_INPUTS) $(VERILOG_FILES))

$(B)/1_synth.v: $(B)/1_synth.stamp
	@mkdir -p $(B)/logs $(B)/reports
	$(ORFS_MAKE) clean_synth > /dev/null
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v > $(B)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(B)/logs/1_synth.log; exit 1; }
	cp $(ORFS_REPORTS)/synth_stat.txt $(B)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------------------
# Floorplan, placement
# ------------------------------------------------------------------------------

# $(1) stage name, $(2) database written, $(3) script, $(4) stage input,
# $(5) scripts that the stage's script sources
define stage_rules
.PHONY: $(1)
$(1): $(B)/$(2).odb

$(B)/$(2).stamp: $(4) FORCE
	$$(call stamp,$(CONFIG_INPUTS) $(3) $(5) $(4))

$(B)/$(2).odb: $(B)/$(2).stamp
	$$(call openroad_stage,$(3),$(4),$$@)
endef

$(eval $(call stage_rules,floorplan,2_1_floorplan,$(LEVEL_FLOW)/floorplan.tcl,$(B)/1_synth.v))
$(eval $(call stage_rules,macros,2_2_macros,$(LEVEL_FLOW)/macros.tcl,$(B)/2_1_floorplan.odb))
$(eval $(call stage_rules,pins,2_3_pins,$(LEVEL_FLOW)/pins.tcl,$(B)/2_2_macros.odb))
$(eval $(call stage_rules,scan,2_4_scan,flow/scripts/scan_replace.tcl,$(B)/2_3_pins.odb))
$(eval $(call stage_rules,grid,2_5_grid,$(LEVEL_FLOW)/grid.tcl,$(B)/2_4_scan.odb))
$(eval $(call stage_rules,global,3_1_global,flow/scripts/global_place.tcl,$(B)/2_5_grid.odb,flow/scripts/tie_share.tcl))
$(eval $(call stage_rules,stitch,3_2_stitch,flow/scripts/scan_stitch.tcl,$(B)/3_1_global.odb))
$(eval $(call stage_rules,resize,3_3_resize,flow/scripts/resize.tcl,$(B)/3_2_stitch.odb))
$(eval $(call stage_rules,detail,3_4_detail,flow/scripts/detail_place.tcl,$(B)/3_3_resize.odb))

PICTURE = runs/pictures/$(LEVEL)_placed.png
REPORT  = $(B)/reports/3_place_timing.rpt

.PHONY: place
place: $(B)/3_place.odb $(REPORT) $(PICTURE)

$(B)/3_place.odb: $(B)/3_4_detail.odb
	cp $< $@

# Placed timing is reported with the functional constraints.
$(B)/3_place_report.stamp: $(B)/3_place.odb FORCE
	$(call stamp,$(CONFIG_INPUTS) flow/scripts/report_place.tcl $(B)/3_place.odb)

$(REPORT): $(B)/3_place_report.stamp
	STAGE_INPUT=$(abspath $(B)/3_place.odb) REPORT=$(abspath $@).tmp SDC_FILE=$(FUNC_SDC_FILE) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/report_place.tcl \
	  > $(B)/logs/3_place_report.log 2>&1 || { tail -20 $(B)/logs/3_place_report.log; exit 1; }
	mv $@.tmp $@
	@grep -E '^(wns|tns|utilization|cells)' $@

$(B)/3_place_picture.stamp: $(B)/3_place.odb FORCE
	$(call stamp,flow/scripts/picture.tcl flow/scripts/picture.py $(B)/3_place.odb)

$(PICTURE): $(B)/3_place_picture.stamp
	@mkdir -p $(@D)
	STAGE_INPUT=$(abspath $(B)/3_place.odb) DEF_OUTPUT=$(abspath $(B)/3_place.def) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/picture.tcl \
	  > $(B)/logs/picture.log 2>&1 || { tail -20 $(B)/logs/picture.log; exit 1; }
	klayout -zz -r flow/scripts/picture.py -rd def_file=$(abspath $(B)/3_place.def) -rd width=900 \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(abspath $@) \
	  >> $(B)/logs/picture.log 2>&1 || { tail -20 $(B)/logs/picture.log; exit 1; }
	@ls -l $@

# ------------------------------------------------------------------------------
# Clock tree, global route
# ------------------------------------------------------------------------------

$(eval $(call stage_rules,cts,4_1_cts,flow/scripts/cts.tcl,$(B)/3_place.odb,flow/scripts/clock_padding.tcl))
$(eval $(call stage_rules,grt,5_1_grt,flow/scripts/global_route.tcl,$(B)/4_1_cts.odb))

# Each stage is reported at its corners from its own database, and a routed
# stage from its guides as well.
define stage_report_rules
$(B)/$(1)_report.stamp: $(B)/$(1).odb FORCE
	$$(call stamp,$(CONFIG_INPUTS) flow/scripts/report_stage.tcl $(B)/$(1).odb)

$(B)/reports/$(1).rpt: $(B)/$(1)_report.stamp
	STAGE_INPUT=$$(abspath $(B)/$(1).odb) GUIDE_FILE=$$(abspath $(B)/$(1).guide) REPORT=$$(abspath $$@).tmp \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/report_stage.tcl \
	  > $(B)/logs/$(1)_report.log 2>&1 || { tail -20 $(B)/logs/$(1)_report.log; exit 1; }
	mv $$@.tmp $$@
	@grep -E '^(setup|hold|skew|latency|arrivals|clock slew|overflow|cells)' $$@

$(2): $(B)/reports/$(1).rpt
endef
$(eval $(call stage_report_rules,4_1_cts,cts))
$(eval $(call stage_report_rules,5_1_grt,grt))

# ------------------------------------------------------------------------------
# Detailed route, final database, GDS
# ------------------------------------------------------------------------------

$(eval $(call stage_rules,route,5_2_route,flow/scripts/detail_route.tcl,$(B)/5_1_grt.odb,flow/scripts/trunk_route.tcl))

# The ECO repairs what extraction shows over the slew and capacitance limits,
# and copies the routed database when nothing is.
$(eval $(call stage_rules,eco,5_3_eco,flow/scripts/eco.tcl,$(B)/5_2_route.odb,flow/scripts/trunk_route.tcl))

FINAL_DB  = $(B)/6_final.odb
FINAL_DEF = $(B)/6_final.def
FINAL_V   = $(B)/6_final.v
FINAL_GDS = $(B)/6_final.gds

.PHONY: final gds
final: $(FINAL_DB)
gds: $(FINAL_GDS)

ifeq ($(ECO),)
FINAL_SOURCE = $(B)/5_3_eco.odb
else
FINAL_SOURCE = $(B)/6_1_eco.odb
endif

$(B)/6_final.stamp: $(FINAL_SOURCE) FORCE
	$(call stamp,$(CONFIG_INPUTS) flow/scripts/final.tcl $(FINAL_SOURCE))

$(FINAL_DB): export DEF_OUTPUT = $(abspath $(FINAL_DEF))
$(FINAL_DB): export NETLIST_OUTPUT = $(abspath $(FINAL_V))
$(FINAL_DB): $(B)/6_final.stamp
	$(call openroad_stage,flow/scripts/final.tcl,$(FINAL_SOURCE),$@)

# ------------------------------------------------------------------------------
# Functional ECO
# ------------------------------------------------------------------------------

# The patch logic is mapped alone and written as a cell list; the ECO stage
# binds it to the release's pins, places it in free sites and routes the nets
# that it touches.
ifneq ($(ECO),)
ECO_BIND_FILE = eco/$(LEVEL)_$(ECO).tcl
ECO_PATCH_V   = eco/$(LEVEL)_$(ECO)_patch.v
ECO_PATCH_TCL = $(B)/$(ECO)_patch.tcl
ECO_YOSYS     = read_verilog $(ECO_PATCH_V); synth -top $(LEVEL)_$(ECO)_patch -flatten; \
                abc -liberty $(SLOW_STDCELL_LIB) $(foreach cell,$(DONT_USE_CELLS),-dont_use $(cell)); \
                opt_clean -purge; stat -liberty $(SLOW_STDCELL_LIB); write_json $(B)/$(ECO)_patch.json

$(B)/$(ECO)_patch.stamp: FORCE
	$(call stamp,$(ECO_PATCH_V) scripts/eco/patch_cells.py $(SLOW_STDCELL_LIB))

$(ECO_PATCH_TCL): $(B)/$(ECO)_patch.stamp
	@mkdir -p $(B)/logs
	yosys -q -l $(B)/logs/$(ECO)_patch.log -p "$(ECO_YOSYS)" > /dev/null
	$(PYTHON) scripts/eco/patch_cells.py $(B)/$(ECO)_patch.json --top $(LEVEL)_$(ECO)_patch --output $@

$(B)/6_1_eco.stamp: $(BASE_B)/6_final.odb $(ECO_PATCH_TCL) FORCE
	$(call stamp,$(CONFIG_INPUTS) flow/scripts/eco_functional.tcl flow/scripts/trunk_route.tcl \
	  $(ECO_BIND_FILE) $(ECO_PATCH_TCL) $(BASE_B)/6_final.odb)

$(B)/6_1_eco.odb: export ECO_BINDING = $(abspath $(ECO_BIND_FILE))
$(B)/6_1_eco.odb: export ECO_PATCH = $(abspath $(ECO_PATCH_TCL))
$(B)/6_1_eco.odb: $(B)/6_1_eco.stamp
	$(call openroad_stage,flow/scripts/eco_functional.tcl,$(BASE_B)/6_final.odb,$@)
endif

# The platform's stream-out reads the DEF from its results folder, where its
# layer file finds the LEFs. It streams the level's own cells from the kit and
# leaves each block empty: the SRAMs in the partition, the partition at the top.
# The merge then fills each block from its own GDS, and keeps a cell that two
# files hold (the SRAMs' shared leaf cells, the kit's cells in the partition)
# once, where the platform's merge would draw its shapes twice.
ifeq ($(LEVEL),nishio_fm)
GDS_BLOCKS      = $(BUILD_DIR)/volume_matcher/6_final.gds
GDS_BLOCK_CELLS = volume_matcher
else
GDS_BLOCKS      = $(ADDITIONAL_GDS)
GDS_BLOCK_CELLS = $(SRAM_MACROS)
endif
nothing        :=
space          := $(nothing) $(nothing)
GDS_ALLOW_EMPTY = ^($(subst $(space),|,$(strip $(GDS_BLOCK_CELLS))))$$

$(B)/6_gds.stamp: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DEF) $(GDS_BLOCKS) scripts/handoff/merge_gds.py)

$(FINAL_GDS): $(B)/6_gds.stamp
	@mkdir -p $(ORFS_RESULTS)
	cp $(FINAL_DEF) $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds
	$(ORFS_MAKE) do-gds GDS_FILES="$(GDS_FILES)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  > $(B)/logs/6_gds.log 2>&1 || { tail -30 $(B)/logs/6_gds.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff/merge_gds.py $(ORFS_RESULTS)/6_final.gds $(GDS_BLOCKS) --top $(DESIGN_NAME) \
	  --output $@.tmp > $(B)/logs/6_gds_merge.log 2>&1 || { cat $(B)/logs/6_gds_merge.log; exit 1; }
	@cat $(B)/logs/6_gds_merge.log
	mv $@.tmp $@

ROUTED_PICTURE = runs/pictures/$(LEVEL)_routed.png

.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURE)

$(B)/6_picture.stamp: $(FINAL_DB) FORCE
	$(call stamp,flow/scripts/picture.py $(FINAL_DEF))

$(ROUTED_PICTURE): $(B)/6_picture.stamp
	@mkdir -p $(@D)
	klayout -zz -r flow/scripts/picture.py -rd def_file=$(abspath $(FINAL_DEF)) -rd width=900 \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd out=$(abspath $@) \
	  > $(B)/logs/routed_picture.log 2>&1 || { tail -20 $(B)/logs/routed_picture.log; exit 1; }
	@ls -l $@

CHIP_PICTURE = runs/pictures/nishio_fm_chip.png

.PHONY: chip-picture-draw
chip-picture-draw:
	@mkdir -p $(dir $(CHIP_PICTURE)) $(BUILD)/nishio_fm/logs
	klayout -zz -r flow/scripts/chip_picture.py -rd top_def=$(abspath $(BUILD)/nishio_fm/6_final.def) \
	  -rd partition_def=$(abspath $(BUILD)/volume_matcher/6_final.def) -rd width=1100 \
	  -rd lefs="$(SC_LEF) $(SRAM_LEFS) $(abspath $(BUILD)/volume_matcher/abstract/volume_matcher.lef)" \
	  -rd out=$(abspath $(CHIP_PICTURE)) > $(BUILD)/nishio_fm/logs/chip_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/nishio_fm/logs/chip_picture.log; exit 1; }
	@tail -1 $(BUILD)/nishio_fm/logs/chip_picture.log

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own, because with several corners
# loaded every view gets the slow corner's clock-to-output.
ABSTRACT_DIR  = $(B)/abstract
ABSTRACT_LEF  = $(ABSTRACT_DIR)/$(DESIGN_NAME).lef
# Sign-off times the top at the typical corner too, so the views add it.
ABSTRACT_CORNERS = $(CORNERS) typ
ABSTRACT_LIBS = $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib)

# The release models the routed level; CI, which stops at placement, models
# the placed one with a tree built for the model alone.
ABSTRACT_SOURCE ?= $(FINAL_DB)
export RCX_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules

.PHONY: abstract
abstract: $(ABSTRACT_LEF) $(ABSTRACT_LIBS)

$(ABSTRACT_DIR)/lef.stamp: $(ABSTRACT_SOURCE) FORCE
	$(call stamp,flow/scripts/abstract_lef.tcl $(ABSTRACT_SOURCE))

$(ABSTRACT_LEF): $(ABSTRACT_DIR)/lef.stamp
	STAGE_INPUT=$(abspath $(ABSTRACT_SOURCE)) LEF_OUTPUT=$(abspath $@) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/abstract_lef.tcl \
	  > $(B)/logs/abstract_lef.log 2>&1 || { tail -20 $(B)/logs/abstract_lef.log; exit 1; }

define abstract_lib_rules
$(ABSTRACT_DIR)/$(1).stamp: $(ABSTRACT_SOURCE) FORCE
	$$(call stamp,$(CONFIG_INPUTS) flow/scripts/abstract_lib.tcl $(ABSTRACT_SOURCE))

$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(1).lib: $(ABSTRACT_DIR)/$(1).stamp
	STAGE_INPUT=$$(abspath $(ABSTRACT_SOURCE)) LIB_OUTPUT=$$(abspath $$@) CORNERS=$(1) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/abstract_lib.tcl \
	  > $(B)/logs/abstract_$(1).log 2>&1 || { tail -20 $(B)/logs/abstract_$(1).log; exit 1; }
endef
$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call abstract_lib_rules,$(corner))))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# CI stops once the stitched chains and their port buffers are repaired and
# joined to the supplies.
.PHONY: ci check
ci: $(B)/3_3_resize.odb flow/scripts/ci_checks.tcl
	STAGE_INPUT=$(abspath $<) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/scripts/ci_checks.tcl \
	  2>&1 | tee $(B)/logs/ci_checks.log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|no valid objects)' $(B)/logs/ci_checks.log; then \
	  echo "ci: the SDC names objects that match nothing"; exit 1; fi
	@grep -q '^ci checks passed' $(B)/logs/ci_checks.log

# The partition is checked where CI stops, the top once it is legal.
CHECK_DB       ?= $(if $(filter nishio_fm,$(LEVEL)),$(B)/3_place.odb,$(B)/3_3_resize.odb)
CHECK_SETTINGS ?= $(LEVEL_SETTINGS)

CHECK_SCAN_LINKS ?= 0

CHECK_FLOORPLAN = $(if $(ECO),$(BASE_B),$(B))/2_1_floorplan.odb

check: $(CHECK_DB) $(CHECK_FLOORPLAN) $(B)/1_synth.v
	STAGE_INPUT=$(abspath $(CHECK_DB)) FLOORPLAN_DB=$(abspath $(CHECK_FLOORPLAN)) CHECK_SCAN_LINKS=$(CHECK_SCAN_LINKS) \
	SYNTH_NETLIST=$(abspath $(B)/1_synth.v) \
	CHECK_SETTINGS=$(abspath $(CHECK_SETTINGS)) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# The check must fail on a chain that ends on the reset synchronizer's first
# stage.
SYNC_CASE_DB = $(B)/cases/chain_on_sync.odb

.PHONY: check-sync-case
check-sync-case: $(CHECK_DB)
	@mkdir -p $(B)/cases
	STAGE_INPUT=$(abspath $(CHECK_DB)) STAGE_OUTPUT=$(abspath $(SYNC_CASE_DB)) \
	SYNC_FIRST_STAGE='u_reset_sync/stage1_n$$_DFF_P_' \
	$(OPENROAD) -no_init -exit tests/cases/floorplan/end_chain_on_sync.tcl > $(B)/logs/sync_case.log 2>&1 \
	  || { tail -20 $(B)/logs/sync_case.log; exit 1; }
	@if $(MAKE) LEVEL=$(LEVEL) check CHECK_DB=$(SYNC_CASE_DB) > $(B)/logs/sync_case_check.log 2>&1; then \
	  echo "ci: the floorplan check passed a chain that ends on a synchronizer first stage"; exit 1; fi
	@grep -E '^FAIL  chain .* ends on ' $(B)/logs/sync_case_check.log

# The chains are shifted in the placed netlist, with cell models from Liberty.
SCAN_INPUT ?= $(B)/3_place.odb
SCAN_DIR   ?= $(BUILD)/checks/$(LEVEL)

# TopMetal2 spacing on the GDS, and the clock trunks in the final database
LAYOUT_CHECK_DIR = $(BUILD_DIR)/layout_checks/$(LEVEL)

.PHONY: topmetal2-spacing clock-trunk-audit
topmetal2-spacing:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	klayout -b -r scripts/layout_checks/topmetal2_spacing.drc -rd gds=$(abspath $(FINAL_GDS)) \
	  -rd top=$(DESIGN_NAME) -rd report=$(LAYOUT_CHECK_DIR)/topmetal2_spacing.lyrdb \
	  -rd expect_topmetal2=$(if $(filter nishio_fm,$(LEVEL)),true,false)

clock-trunk-audit: $(FINAL_DB)
	scripts/layout_checks/clock_trunk_audit.sh $(abspath $(FINAL_DB)) \
	  $(LAYOUT_CHECK_DIR)/clock_trunk_audit.rpt "$(LIB_FILES)"

# ------------------------------------------------------------------------------
# Wire RC correlation
# ------------------------------------------------------------------------------

# The global route's estimate against sign-off's extraction, net by net at
# the slow corner, and the fit that writes the level's wire RC table from an
# extraction. Both read the level's sign-off run.
RC_DIR        = $(B)/rc
SIGNOFF_SPEF  = $(BUILD_DIR)/signoff/$(LEVEL)/parasitics
RC_FIT_SOURCE ?= the routed $(LEVEL) of the last release run
RC_SLEWS      = CORNERS=slow LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$(SDC_FILE)

.PHONY: rc-correlation rc-fit
rc-correlation: $(B)/5_1_grt.odb $(FINAL_DB)
	@mkdir -p $(RC_DIR)
	@test -s $(SIGNOFF_SPEF)/slow_1p08V_125C_eol.spef || { echo "rc: no sign-off extraction of $(LEVEL)"; exit 1; }
	$(RC_SLEWS) RC_SCRIPT=$(FLOW_SCRIPTS)/wire_rc.tcl STAGE_INPUT=$(abspath $(B)/5_1_grt.odb) SPEF_INPUT= \
	OUTPUT=$(abspath $(RC_DIR))/estimate.tsv $(OPENROAD) -no_init -threads $(NUM_CORES) -exit \
	  scripts/rc_correlation/net_slews.tcl > $(RC_DIR)/estimate.log 2>&1 || { tail -20 $(RC_DIR)/estimate.log; exit 1; }
	$(RC_SLEWS) RC_SCRIPT=$(FLOW_SCRIPTS)/wire_rc.tcl STAGE_INPUT=$(abspath $(FINAL_DB)) \
	SPEF_INPUT=$(SIGNOFF_SPEF)/slow_1p08V_125C_eol.spef OUTPUT=$(abspath $(RC_DIR))/extracted.tsv \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/rc_correlation/net_slews.tcl \
	  > $(RC_DIR)/extracted.log 2>&1 || { tail -20 $(RC_DIR)/extracted.log; exit 1; }
	$(PYTHON) scripts/rc_correlation/compare_slews.py --estimate $(RC_DIR)/estimate.tsv \
	  --extracted $(RC_DIR)/extracted.tsv --title "of $(LEVEL)" > $(RC_DIR)/rc_correlation.rpt
	@tail -1 $(RC_DIR)/rc_correlation.rpt
	$(RC_SLEWS) RC_SCRIPT=$(FLOW_SCRIPTS)/wire_rc.tcl RC_VIEW=slew STAGE_INPUT=$(abspath $(B)/5_1_grt.odb) SPEF_INPUT= \
	OUTPUT=$(abspath $(RC_DIR))/estimate_slew_view.tsv $(OPENROAD) -no_init -threads $(NUM_CORES) -exit \
	  scripts/rc_correlation/net_slews.tcl > $(RC_DIR)/estimate_slew_view.log 2>&1 \
	  || { tail -20 $(RC_DIR)/estimate_slew_view.log; exit 1; }
	$(PYTHON) scripts/rc_correlation/compare_slews.py --estimate $(RC_DIR)/estimate_slew_view.tsv \
	  --extracted $(RC_DIR)/extracted.tsv --title "of $(LEVEL), slew view" > $(RC_DIR)/rc_correlation_slew_view.rpt
	@tail -1 $(RC_DIR)/rc_correlation_slew_view.rpt

rc-fit: rc-correlation
	$(PYTHON) scripts/rc_correlation/fit_rc.py --def $(FINAL_DEF) --spef $(SIGNOFF_SPEF)/typ_1p20V_25C.spef \
	  --slews $(RC_DIR)/extracted.tsv --rules $(RCX_RULES) --tech-lef $(TECH_LEF) \
	  --source "$(RC_FIT_SOURCE)" --output $(LEVEL_FLOW)/wire_rc.tcl

.PHONY: check-scan
check-scan: $(SCAN_INPUT)
	scripts/scan_shift/run_scan_shift.sh $(LEVEL) $(SCAN_INPUT) $(SCAN_DIR) $(LEVEL_SETTINGS) \
	  $(TYP_STDCELL_LIB) "$(filter-out $(SLOW_STDCELL_LIB),$(SLOW_LIB_FILES))"

endif

# ==============================================================================
# Hand-off
# ==============================================================================

HANDOFF_ROOT = $(abspath $(BUILD))/handoff
HANDOFF_LEVELS = volume_matcher nishio_fm

ifeq ($(LEVEL),)

# The views are made from the final databases of both levels, the partition
# first, since the top's models and reports read the partition's models.
# A failed trunk audit is kept and listed. A missing or unreadable report
# fails the hand-off.
.PHONY: handoff handoff-grade handoff-trunks check-handoff-cases check-handoff-netlist-cases

handoff: check-handoff-cases gds-volume_matcher gds-nishio_fm abstract-volume_matcher
	$(MAKE) LEVEL=volume_matcher handoff-views
	$(MAKE) LEVEL=nishio_fm handoff-views
	$(MAKE) check-handoff-netlist-cases
	$(MAKE) handoff-grade
	$(MAKE) handoff-trunks
	$(PYTHON) scripts/handoff/write_manifest.py --handoff $(HANDOFF_ROOT) --levels $(HANDOFF_LEVELS) \
	  --output $(HANDOFF_ROOT)/manifest.txt
	@tail -7 $(HANDOFF_ROOT)/manifest.txt

# The GDS check must fail on an empty, unplaced or missing block, on a second
# top cell, on a doubled or twice defined cell and on a changed block.
check-handoff-cases:
	tests/cases/handoff/run_cases.sh $(HANDOFF_ROOT)/cases

# The netlist comparison must fail on a netlist with one cell changed and on
# a file that it cannot read. The cases are made from the partition's views.
check-handoff-netlist-cases:
	PYTHON=$(PYTHON) tests/cases/handoff/run_netlist_cases.sh $(HANDOFF_ROOT)/cases/netlist \
	  $(HANDOFF_ROOT)/volume_matcher/volume_matcher.v $(SIGNOFF_DIR)/volume_matcher

handoff-grade: grade
	@mkdir -p $(HANDOFF_ROOT)/grade
	cp $(GRADE_DIR)/*.lib $(GRADE_DIR)/grade.tcl $(HANDOFF_ROOT)/grade/
	$(PYTHON) scripts/grade/check_grade.py --out $(GRADE_DIR) > $(HANDOFF_ROOT)/grade/check_grade.txt 2>&1 \
	  || { tail -20 $(HANDOFF_ROOT)/grade/check_grade.txt; exit 1; }
	@tail -1 $(HANDOFF_ROOT)/grade/check_grade.txt

handoff-trunks:
	@for level in $(HANDOFF_LEVELS); do \
	  folder=$(HANDOFF_ROOT)/$$level; mkdir -p $$folder; \
	  rm -f $(BUILD)/layout_checks/$$level/clock_trunk_audit.rpt $(BUILD)/layout_checks/$$level/clock_trunk_audit.log; \
	  $(MAKE) LEVEL=$$level clock-trunk-audit > $$folder/clock_trunk_audit.out 2>&1; \
	  scripts/handoff/keep_trunk_audit.sh $(BUILD)/layout_checks/$$level $$level $$folder || exit 1; \
	done

else

HANDOFF_DIR     = $(HANDOFF_ROOT)/$(LEVEL)
HANDOFF_CORNERS = slow_1p08V_125C_eol typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift
HANDOFF_SPEFS   = $(foreach rc,max min nominal,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(rc).spef)
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME).$(mode).sdc)
HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow_1p08V_125C_eol fast_1p32V_m40C, \
                    $(HANDOFF_DIR)/timing/$(mode)_$(corner).rpt))
HANDOFF_VIEWS   = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/gds_check.txt $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
                  $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/netlist_check.txt $(HANDOFF_SPEFS) $(HANDOFF_LIBS) \
                  $(HANDOFF_SDCS) $(HANDOFF_REPORTS)

# Corners: RC corner of each, as sign-off pairs them
HANDOFF_RC_slow_1p08V_125C_eol = max
HANDOFF_RC_typ_1p20V_25C       = nominal
HANDOFF_RC_fast_1p32V_m40C     = min

# Liberty of each corner, with the partition's hand-off models at the top
PARTITION_HANDOFF = $(HANDOFF_ROOT)/volume_matcher
ifeq ($(LEVEL),nishio_fm)
HANDOFF_LIBS_slow_1p08V_125C_eol = $(SLOW_STDCELL_LIB) $(PARTITION_HANDOFF)/volume_matcher_slow_1p08V_125C_eol.lib
HANDOFF_LIBS_typ_1p20V_25C       = $(TYP_STDCELL_LIB) $(PARTITION_HANDOFF)/volume_matcher_typ_1p20V_25C.lib
HANDOFF_LIBS_fast_1p32V_m40C     = $(FAST_STDCELL_LIB) $(PARTITION_HANDOFF)/volume_matcher_fast_1p32V_m40C.lib
HANDOFF_BLOCKS = --block volume_matcher=$(BUILD_DIR)/volume_matcher/6_final.def --cell volume_matcher \
                 --block-gds volume_matcher=$(BUILD_DIR)/volume_matcher/6_final.gds
HANDOFF_TIMING_NOTE = estimate, the partitions are timed by their Liberty models (abstracts)
else
HANDOFF_LIBS_slow_1p08V_125C_eol = $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIBS)
HANDOFF_LIBS_typ_1p20V_25C       = $(TYP_STDCELL_LIB) $(TYP_SRAM_LIBS)
HANDOFF_LIBS_fast_1p32V_m40C     = $(FAST_STDCELL_LIB) $(FAST_SRAM_LIBS)
HANDOFF_BLOCKS = $(foreach macro,$(SRAM_MACROS),--block-gds $(macro)=$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
HANDOFF_TIMING_NOTE =
endif

# $(1) script, $(2) log, $(3) file that must not be empty. The rule exports
# the script's inputs.
define handoff_openroad
	@mkdir -p $(HANDOFF_DIR)/logs $(@D)
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
	@if grep '^\[ERROR' $(HANDOFF_DIR)/logs/$(2).log; then exit 1; fi
	@test -s $(3) || { echo "handoff: $(3) was not written"; exit 1; }
endef

.PHONY: handoff-views
handoff-views: $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# GDS and LEF
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gds_check.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).gds scripts/handoff/check_gds.py
	$(PYTHON_EXE) scripts/handoff/check_gds.py $< --top $(DESIGN_NAME) --def $(FINAL_DEF) $(HANDOFF_BLOCKS) \
	  $(foreach macro,$(SRAM_MACROS),--cell $(macro)) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

# The partition hands on the abstract that the top was built with.
ifeq ($(LEVEL),volume_matcher)
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(ABSTRACT_LEF)
	@mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: export STAGE_INPUT = $(abspath $(FINAL_DB))
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: export LEF_OUTPUT = $(abspath $@)
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(FINAL_DB) flow/scripts/abstract_lef.tcl
	$(call handoff_openroad,flow/scripts/abstract_lef.tcl,lef,$@)
endif

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(DESIGN_NAME).v: export STAGE_INPUT = $(abspath $(FINAL_DB))
$(HANDOFF_DIR)/$(DESIGN_NAME).v: export NETLIST_OUTPUT = $(abspath $@)
$(HANDOFF_DIR)/$(DESIGN_NAME).v: export POWER_NETLIST_OUTPUT = $(abspath $(@:.v=.pg.v))
$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(FINAL_DB) flow/scripts/handoff_netlist.tcl
	$(call handoff_openroad,flow/scripts/handoff_netlist.tcl,netlist,$(@:.v=.pg.v))

# The netlist must be the one that sign-off's gate simulation ran. Sign-off
# writes its own netlist from the final database, so the check runs on every
# hand-off.
$(HANDOFF_DIR)/netlist_check.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).v scripts/handoff/compare_netlist.py FORCE
	$(PYTHON) scripts/handoff/compare_netlist.py $< --signoff $(BUILD_DIR)/signoff/$(LEVEL) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: export STAGE_INPUT = $(abspath $(FINAL_DB))
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: export RC_CORNER = $*
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: export SPEF_OUTPUT = $(abspath $@)
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DB) flow/scripts/handoff_spef.tcl
	$(call handoff_openroad,flow/scripts/handoff_spef.tcl,spef_$*,$@)

# ------------------------------------------------------------------------------
# Liberty models, timing reports and constraints
# ------------------------------------------------------------------------------

# One session a corner, from the flow's constraints, which time both modes.
define handoff_lib_rules
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export STAGE_INPUT = $(abspath $(FINAL_DB))
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export LIB_FILES = $(HANDOFF_LIBS_$(1))
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export SPEF_INPUT = $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_RC_$(1)).spef
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export LIBRARY_NAME = $(DESIGN_NAME)_$(1)
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: export LIB_OUTPUT = $$(abspath $$@)
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib: $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_RC_$(1)).spef \
    $(HANDOFF_LIBS_$(1)) $(SDC_INPUTS) flow/scripts/handoff_lib.tcl
	$$(call handoff_openroad,flow/scripts/handoff_lib.tcl,lib_$(1),$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rules,$(corner))))

# $(1) mode, $(2) corner
define handoff_timing_rules
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export STAGE_INPUT = $(abspath $(FINAL_DB))
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export LIB_FILES = $(HANDOFF_LIBS_$(2))
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export SPEF_INPUT = $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_RC_$(2)).spef
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).$(1).sdc
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export MODE = $(1)
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export CORNER = $(2)
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export TIMING_NOTE = $(HANDOFF_TIMING_NOTE)
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export REPORT = $$(abspath $$@)
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: export SDC_OUTPUT = $(if $(filter slow%,$(2)),$(HANDOFF_DIR)/$(DESIGN_NAME).$(1).sdc)
$(HANDOFF_DIR)/timing/$(1)_$(2).rpt: $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_RC_$(2)).spef \
    $(HANDOFF_LIBS_$(2)) $(SDC_INPUTS) flow/scripts/handoff_timing.tcl
	$$(call handoff_openroad,flow/scripts/handoff_timing.tcl,timing_$(1)_$(2),$$@)
	@grep -E '^(worst slack|tns)' $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow_1p08V_125C_eol fast_1p32V_m40C, \
  $(eval $(call handoff_timing_rules,$(mode),$(corner)))))

# Each mode's constraints are written resolved in its slow session, where the
# port delays' reference pins are chosen.
$(HANDOFF_DIR)/$(DESIGN_NAME).%.sdc: $(HANDOFF_DIR)/timing/%_slow_1p08V_125C_eol.rpt
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

endif
