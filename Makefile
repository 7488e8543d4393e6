# Nizwa-TX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := nizwa_tx
BUILD ?= build/$(TOP)
RTL_LIST ?= rtl/files.f
THREADS ?= 4
export RTL_LIST THREADS
export BUILD_DIR := $(BUILD)

include tools/tools.mk

# The build folder is a link into a cache outside the checkout; a fresh machine lacks its far end
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi)

# Sources, read as synthesis reads them
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | while read -r f; do \
	[ -z "$$f" ] && continue; [ -e "$$f" ] && echo "$$f" || echo "$$(dirname $(RTL_LIST))/$$f"; done)
CONSTRAINTS = $(wildcard constraints/*.sdc)
SETTINGS = flow/settings.tcl flow/load.tcl

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) has new inputs"; fi
endef

.PHONY: FORCE all synth floorplan place ci-flow ci-checks eqcheck early floorplan-check picture clean \
	model-test cases cases-check bench mutants ci doc-picture
all: place

# Synthesis
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$@,$(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl,$(SYNTHESIS_VERSION))
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) 2>&1 | tee $(BUILD)/logs/synth.log
synth: $(BUILD)/synth.v

# Floorplan, scan swap and power grid
$(BUILD)/stamps/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$(BUILD)/synth.v $(CONSTRAINTS) $(SETTINGS) flow/floorplan.tcl,$(LAYOUT_VERSION))
$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def &: $(BUILD)/stamps/floorplan
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log
$(BUILD)/stamps/scan: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD)/1_floorplan.odb $(SETTINGS) flow/scan_swap.tcl,$(LAYOUT_VERSION))
$(BUILD)/2_scan.odb: $(BUILD)/stamps/scan
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/scan_swap.log
$(BUILD)/stamps/grid: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$(BUILD)/2_scan.odb $(SETTINGS) flow/grid.tcl,$(LAYOUT_VERSION))
$(BUILD)/3_grid.odb: $(BUILD)/stamps/grid
	$(LAYOUT) flow/grid.tcl 2>&1 | tee $(BUILD)/logs/grid.log
floorplan: $(BUILD)/3_grid.odb

# Placement
$(BUILD)/stamps/gplace: $(BUILD)/3_grid.odb FORCE
	$(call stamp,$@,$(BUILD)/3_grid.odb $(CONSTRAINTS) $(SETTINGS) flow/place_global.tcl,$(LAYOUT_VERSION))
$(BUILD)/4_gplace.odb $(BUILD)/4_gplace.def $(BUILD)/4_gplace.v &: $(BUILD)/stamps/gplace
	$(LAYOUT) flow/place_global.tcl 2>&1 | tee $(BUILD)/logs/place_global.log
$(BUILD)/stamps/dplace: $(BUILD)/4_gplace.odb FORCE
	$(call stamp,$@,$(BUILD)/4_gplace.odb $(CONSTRAINTS) $(SETTINGS) flow/place_detail.tcl,$(LAYOUT_VERSION))
$(BUILD)/5_dplace.odb $(BUILD)/5_dplace.def $(BUILD)/5_dplace.v &: $(BUILD)/stamps/dplace
	$(LAYOUT) flow/place_detail.tcl 2>&1 | tee $(BUILD)/logs/place_detail.log
$(BUILD)/stamps/picture: $(BUILD)/5_dplace.def FORCE
	$(call stamp,$@,$(BUILD)/5_dplace.def $(SETTINGS) flow/picture.tcl,)
$(BUILD)/placed.png: $(BUILD)/stamps/picture
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log
place: $(BUILD)/5_dplace.def $(BUILD)/placed.png
picture: $(BUILD)/placed.png

# Continuous integration: the flow through global placement and its checks
ci-checks: $(BUILD)/4_gplace.odb
	MODE=func $(LAYOUT) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_checks_func.log
	MODE=shift $(LAYOUT) flow/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_checks_shift.log
ci-flow: ci-checks

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_DIR = $(BUILD)/eqcheck
eqcheck: $(BUILD)/4_gplace.odb
	$(EQUIVALENCE_JOB) $(BUILD)/4_gplace.odb $(EQUIVALENCE_DIR) 2>&1 | tee $(BUILD)/logs/eqcheck_job.log
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) job.yaml 2>&1 | tee ../logs/eqcheck.log

# Sign-off's early checks on the placed design
EARLY_DEF ?= $(BUILD)/4_gplace.def
early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF)

# Floorplan targets
CHECK_FLOORPLAN = openroad -exit -no_splash scripts/check_floorplan.tcl
floorplan-check: $(BUILD)/1_floorplan.def $(BUILD)/5_dplace.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/1_floorplan.def $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/5_dplace.def $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/logs/check_placed.log

# Reference model and the bench's data
model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests
cases:
	python3 tests/cases/gen_cases.py
cases-check: cases
	git diff --stat --exit-code -- tests/cases

# Testbench, coverage and mutants through sign-off
SIGNOFF_JOBS ?= 6
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/bench
mutants:
	signoff run signoff/$(TOP).toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# The test command of continuous integration
ci: model-test cases-check bench mutants ci-flow eqcheck early floorplan-check
	@echo "ci: every check passed"

# The committed picture, reduced to a palette
doc-picture: $(BUILD)/placed.png
	convert $(BUILD)/placed.png -colors 64 PNG8:doc/placed.png

clean:
	rm -rf $(BUILD)
