# Nizwa-TX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := nizwa_tx
BUILD ?= build/$(TOP)
RTL_LIST ?= rtl/files.f
DESIGN ?= design.json
CLIP_PASSES ?= 1
THREADS ?= 4
export TOP RTL_LIST THREADS
unexport DESIGN CLIP_PASSES
export BUILD_DIR := $(BUILD)

include tools/tools.mk

# The build folder is a link into a cache outside the checkout; a fresh machine lacks its far end
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi)

# Sources, read as synthesis reads them
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | while read -r f; do \
	[ -z "$$f" ] && continue; [ -e "$$f" ] && echo "$$f" || echo "$$(dirname $(RTL_LIST))/$$f"; done)
CONSTRAINTS ?= constraints/nizwa_tx_crossings.sdc constraints/nizwa_tx_func.sdc constraints/nizwa_tx_shift.sdc
SETTINGS ?= flow/settings.tcl flow/load.tcl flow/frame.tcl

# Entries of the design description, such as "bench top"
read_design = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda item, key: item[key], \
	sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
BENCH_TOP = $(call read_design,bench top)
BENCH_FILES = $(call read_design,bench files)

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) has new inputs"; fi
endef

.PHONY: FORCE all synth floorplan prepare place ci-flow ci-checks equivalence early floorplan-check floorplan-check-fault congestion-map picture clean \
	model-test cases cases-check bench bench-checks mutants ci doc-picture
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
	$(call stamp,$@,$(BUILD)/synth.v $(CONSTRAINTS) $(SETTINGS) flow/floorplan.tcl,$(LAYOUT_VERSION) $(CORE_UTILIZATION))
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

# Pin diodes and spare cells
$(BUILD)/stamps/prepare: $(BUILD)/3_grid.odb FORCE
	$(call stamp,$@,$(BUILD)/3_grid.odb $(CONSTRAINTS) $(SETTINGS) flow/place_prepare.tcl,$(LAYOUT_VERSION))
$(BUILD)/3_prepare.odb: $(BUILD)/stamps/prepare
	$(LAYOUT) flow/place_prepare.tcl 2>&1 | tee $(BUILD)/logs/place_prepare.log
prepare: $(BUILD)/3_prepare.odb

# Placement
# PLACE_SEED gives the global placer another seed, for a second layout of the same RTL in its own BUILD.
$(BUILD)/stamps/gplace: $(BUILD)/3_prepare.odb FORCE
	$(call stamp,$@,$(BUILD)/3_prepare.odb $(CONSTRAINTS) $(SETTINGS) flow/place_global.tcl $(LAYOUT_HOOKS),$(LAYOUT_VERSION) $(PLACE_SEED))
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
EQUIVALENCE_DIR = $(BUILD)/equivalence
equivalence: $(BUILD)/4_gplace.odb
	$(EQUIVALENCE_JOB) $(BUILD)/4_gplace.odb $(EQUIVALENCE_DIR) 2>&1 | tee $(BUILD)/logs/equivalence_job.log
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) job.yaml 2>&1 | tee ../logs/equivalence.log

# Release 2.0 reference
# The released commit is exported and built with its own Makefile, so that later changes to the flow
# cannot reach the reference. Overrides of this make are cleared from the inner make for the same reason.
# The stamp holds the commit's hash, so the reference is built again only when RELEASE_REF names another commit.
.PHONY: reference
RELEASE_REF ?= 921c593
REFERENCE_DIR = $(BUILD)/ref
REFERENCE_SOURCE = $(REFERENCE_DIR)/source
REFERENCE_BUILD = $(abspath $(REFERENCE_DIR))/$(TOP)
REFERENCE_NETLIST = $(REFERENCE_BUILD)/synth.v
REFERENCE_FLOORPLAN = $(REFERENCE_BUILD)/1_floorplan.def
$(REFERENCE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify '$(RELEASE_REF)^{commit}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "reference: $(RELEASE_REF) is commit $$(cat $@)"; fi
$(REFERENCE_NETLIST) $(REFERENCE_FLOORPLAN) &: $(REFERENCE_DIR)/commit
	rm -rf $(REFERENCE_SOURCE) $(REFERENCE_BUILD)
	mkdir -p $(REFERENCE_SOURCE)
	git archive --format=tar $$(cat $<) | tar -x -C $(REFERENCE_SOURCE)
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u RTL_LIST -u BUILD_DIR -u LAYOUT_HOOKS -u CROSSTALK_HOOKS \
		$(MAKE) -C $(REFERENCE_SOURCE) BUILD=$(REFERENCE_BUILD) THREADS=$(THREADS) $(REFERENCE_NETLIST) $(REFERENCE_FLOORPLAN) \
		2>&1 | tee $(REFERENCE_DIR)/build.log
	@echo "reference: built $$(cat $<) into $(REFERENCE_BUILD)"
reference: $(REFERENCE_NETLIST) $(REFERENCE_FLOORPLAN)

# nizwa_tx's netlist against release 2.1's, byte for byte, for the releases that kept release 2.1's netlist
# (2.2 to 2.5). The fault run changes one cell of a copy.
.PHONY: netlist-release netlist-release-fault
RELEASE21_REF ?= 0f54718
RELEASE21_DIR = $(BUILD)/ref21
RELEASE21_BUILD = $(abspath $(RELEASE21_DIR))/$(TOP)
RELEASE21_NETLIST = $(RELEASE21_BUILD)/synth.v
NETLIST_COMPARE = python3 scripts/compare_netlists.py
$(RELEASE21_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify '$(RELEASE21_REF)^{commit}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.1: $(RELEASE21_REF) is commit $$(cat $@)"; fi
$(RELEASE21_NETLIST): $(RELEASE21_DIR)/commit
	rm -rf $(RELEASE21_DIR)/source $(RELEASE21_BUILD)
	mkdir -p $(RELEASE21_DIR)/source
	git archive --format=tar $$(cat $<) | tar -x -C $(RELEASE21_DIR)/source
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u RTL_LIST -u BUILD_DIR -u LAYOUT_HOOKS -u CROSSTALK_HOOKS \
		$(MAKE) -C $(RELEASE21_DIR)/source BUILD=$(RELEASE21_BUILD) THREADS=$(THREADS) $(RELEASE21_NETLIST) \
		2>&1 | tee $(RELEASE21_DIR)/build.log
netlist-release: $(BUILD)/synth.v $(RELEASE21_NETLIST)
	@mkdir -p $(BUILD)/logs
	$(NETLIST_COMPARE) $(RELEASE21_NETLIST) $(BUILD)/synth.v 2>&1 | tee $(BUILD)/logs/netlist_release.log
netlist-release-fault: $(BUILD)/synth.v
	@mkdir -p $(FAULTS_DIR)/netlist
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(BUILD)/synth.v > $(FAULTS_DIR)/netlist/synth.v
	! $(NETLIST_COMPARE) $(BUILD)/synth.v $(FAULTS_DIR)/netlist/synth.v > $(FAULTS_DIR)/netlist/check.log 2>&1
	grep -E '^netlist compare: FAIL, first difference at line [0-9]+: ' $(FAULTS_DIR)/netlist/check.log
	@echo "netlist-release-fault: the comparison failed on a netlist with one cell changed"

# Equivalence of the synthesized netlist with the release netlist, register by register
.PHONY: equivalence-release equivalence-release-fault
# The transmit reset tree below its synchronizer is cut out of both netlists, and its 47 leaves become inputs
# that both share. Its gated registers equal the ungated ones only in states reached from reset, which a proof
# that pairs registers from any state cannot use; the bound checks of the bench compare the tree with the
# ungated one at every edge that its gate stops.
RELEASE_EQUIVALENCE_DIR = $(BUILD)/equivalence_release
RELEASE_CUT = python3 scripts/cut_registers.py --prefix u_tx_reset. --keep u_tx_reset.u_sync. --expect 47
equivalence-release: $(BUILD)/synth.v $(REFERENCE_NETLIST)
	@mkdir -p $(BUILD)/logs $(RELEASE_EQUIVALENCE_DIR)_cut
	$(RELEASE_CUT) $(REFERENCE_NETLIST) $(RELEASE_EQUIVALENCE_DIR)_cut/golden.v 2>&1 | tee $(BUILD)/logs/equivalence_release.log
	$(RELEASE_CUT) $(BUILD)/synth.v $(RELEASE_EQUIVALENCE_DIR)_cut/candidate.v 2>&1 | tee -a $(BUILD)/logs/equivalence_release.log
	$(RELEASE_EQUIVALENCE) $(RELEASE_EQUIVALENCE_DIR)_cut/golden.v $(RELEASE_EQUIVALENCE_DIR)_cut/candidate.v \
		$(RELEASE_EQUIVALENCE_DIR) 2>&1 | tee -a $(BUILD)/logs/equivalence_release.log

# The proof must pass a copy of the release RTL whose MAC port word is clocked through a gate that mac_valid
# opens, and fail the same gate opened by the registered valid, a cycle late. The patches apply to the
# release's own sources, so they hold whatever the current RTL becomes.
RELEASE_FAULTS_DIR = $(FAULTS_DIR)/equivalence_release
equivalence-release-fault: $(REFERENCE_NETLIST)
	rm -rf $(RELEASE_FAULTS_DIR)
	for candidate in gate fault; do \
		folder=$(abspath $(RELEASE_FAULTS_DIR))/$$candidate; \
		mkdir -p $$folder/build; \
		cp -r $(REFERENCE_SOURCE)/rtl $$folder/rtl; \
		patch -d $$folder -p1 < tests/equivalence/mac_port_$$candidate.patch; \
		sed "s|^rtl/|$$folder/rtl/|" $(REFERENCE_SOURCE)/rtl/files.f > $$folder/files.f; \
		echo "equivalence-release-fault: synthesizing the $$candidate candidate"; \
		RTL_LIST=$$folder/files.f BUILD_DIR=$$folder/build $(SYNTHESIZE) > $$folder/synth.log 2>&1; \
	done
	$(RELEASE_CUT) $(REFERENCE_NETLIST) $(RELEASE_FAULTS_DIR)/golden.v > $(RELEASE_FAULTS_DIR)/cut.log 2>&1
	for candidate in gate fault; do \
		$(RELEASE_CUT) $(RELEASE_FAULTS_DIR)/$$candidate/build/synth.v $(RELEASE_FAULTS_DIR)/$$candidate/cut.v \
			>> $(RELEASE_FAULTS_DIR)/cut.log 2>&1; \
	done
	! python3 scripts/cut_registers.py --prefix u_tx_reset. --keep u_tx_reset.u_sync. --expect 46 $(REFERENCE_NETLIST) \
		$(RELEASE_FAULTS_DIR)/miscount.v > $(RELEASE_FAULTS_DIR)/miscount.log 2>&1
	grep -x 'register cut: FAIL, 47 ports, expected 46' $(RELEASE_FAULTS_DIR)/miscount.log
	$(RELEASE_EQUIVALENCE) $(RELEASE_FAULTS_DIR)/golden.v $(RELEASE_FAULTS_DIR)/gate/cut.v $(RELEASE_FAULTS_DIR)/gate/proof \
		> $(RELEASE_FAULTS_DIR)/gate.log 2>&1
	grep -x 'release equivalence: clock gate taken as an enable in the candidate: u_mac_if.u_port_gate.u_icg' \
		$(RELEASE_FAULTS_DIR)/gate.log
	grep -x 'release equivalence: PASS' $(RELEASE_FAULTS_DIR)/gate.log
	! $(RELEASE_EQUIVALENCE) $(RELEASE_FAULTS_DIR)/golden.v $(RELEASE_FAULTS_DIR)/fault/cut.v $(RELEASE_FAULTS_DIR)/fault/proof \
		> $(RELEASE_FAULTS_DIR)/fault.log 2>&1
	grep -m1 -E '^release equivalence: differs at u_mac_if.port_(tag|data)_q' $(RELEASE_FAULTS_DIR)/fault.log
	grep -x 'release equivalence: FAIL, not equivalent (exit 1)' $(RELEASE_FAULTS_DIR)/fault.log
	@echo "equivalence-release-fault: the proof passed the port gate on mac_valid and failed it on the registered valid"

# Sign-off's early checks on the placed design
EARLY_DEF ?= $(BUILD)/4_gplace.def
early: $(EARLY_DEF)
	signoff run signoff/$(TOP).toml --early $(EARLY_DEF)

# Cells by unit of the synthesized netlist, with the IFFT held to the specification's bound
UNIT_CELLS = python3 scripts/unit_cells.py --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(KIT_VIEWS)/sg13g2_sram/lef/*.lef \
	--liberty $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
IFFT_CELLS_MAX = 17500
.PHONY: unit-cells unit-cells-fault
unit-cells: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/reports
	$(UNIT_CELLS) --netlist $(BUILD)/synth.v --depth 2 --report $(BUILD)/reports/unit_cells_inner.txt > /dev/null
	$(UNIT_CELLS) --netlist $(BUILD)/synth.v --max u_ifft=$(IFFT_CELLS_MAX) --report $(BUILD)/reports/unit_cells.txt

# The count must fail on a bound that the IFFT is over
unit-cells-fault: $(BUILD)/synth.v
	@mkdir -p $(FAULTS_DIR)
	! $(UNIT_CELLS) --netlist $(BUILD)/synth.v --max u_ifft=1000 > $(FAULTS_DIR)/unit_cells.log 2>&1
	grep -E '^unit cells: u_ifft [0-9]+ cells, FAIL, over 1000$$' $(FAULTS_DIR)/unit_cells.log
	@echo "unit-cells-fault: the count failed on a bound under the IFFT's cells"

# Local density by region and congestion of the globally placed design
.PHONY: place-density
place-density: $(BUILD)/4_gplace.odb
	@mkdir -p $(BUILD)/reports
	STAGE_ODB=$(BUILD)/4_gplace.odb $(LAYOUT) scripts/place_density.tcl 2>&1 | tee $(BUILD)/reports/place_density.txt

# Floorplan targets
CHECK_FLOORPLAN = openroad -exit -no_splash scripts/check_floorplan.tcl
floorplan-check: $(BUILD)/1_floorplan.def $(BUILD)/5_dplace.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/1_floorplan.def $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/5_dplace.def $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/logs/check_placed.log

# The floorplan check must fail on a pin moved to another edge
FLOORPLAN_FAULT_DIR = $(BUILD)/faults/floorplan
floorplan-check-fault: $(BUILD)/1_floorplan.def
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	FAULT=pin FAULT_DEF=$(BUILD)/1_floorplan.def FAULT_OUT=$(FLOORPLAN_FAULT_DIR)/pin.def \
		openroad -exit -no_splash tests/checks/bad_floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/make.log 2>&1
	! CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/pin.def $(CHECK_FLOORPLAN) > $(FLOORPLAN_FAULT_DIR)/check.log 2>&1
	grep 'FAIL 1 pins off their edge or layer mac_valid$$' $(FLOORPLAN_FAULT_DIR)/check.log
	@echo "floorplan-check-fault: the check failed on mac_valid moved to another edge"

# Global route congestion by layer, as a table and a picture
# Each gcell shows the use of its busier edge along the layer's direction, from the route guides.
CONGESTION_DATA = $(BUILD)/reports/congestion_map.txt
congestion-map: $(BUILD)/8_groute.odb
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	CONGESTION_ODB=$(BUILD)/8_groute.odb CONGESTION_DATA=$(CONGESTION_DATA) $(LAYOUT) scripts/congestion_map.tcl \
		2>&1 | tee $(BUILD)/logs/congestion_map.log
	python3 scripts/congestion_picture.py $(CONGESTION_DATA) --label $(TOP) --picture $(BUILD)/congestion.png \
		2>&1 | tee -a $(BUILD)/logs/congestion_map.log

# Reference model and the bench's data
model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests
cases:
	python3 tests/cases/gen_cases.py
cases-check: cases
	git diff --stat --exit-code -- tests/cases

# The bench data of nizwa_tx_2pass, from the model with two clip passes
# The fault run sets clip levels that no sample reaches, so the edges run must find no clipping at a slot edge.
.PHONY: cases-2pass cases-check-2pass cases-edges-fault
cases-2pass:
	python3 tests/cases/gen_cases.py --passes 2 --out tests/cases/2pass
cases-check-2pass: cases-2pass
	git diff --stat --exit-code -- tests/cases/2pass
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases/2pass); \
	if [ -n "$$untracked" ]; then echo "cases-check-2pass: FAIL, files not committed: $$untracked"; exit 1; fi
cases-edges-fault:
	@mkdir -p $(FAULTS_DIR)/cases_edges
	! python3 tests/cases/gen_cases.py --passes 2 --edges-levels 4095 4095 --out $(FAULTS_DIR)/cases_edges edges \
		> $(FAULTS_DIR)/cases_edges/check.log 2>&1
	grep -E '^edges: 0 of [0-9]+ samples within 14 of a slot boundary clipped in pass 1 at level 4095, 0 in pass 2' \
		$(FAULTS_DIR)/cases_edges/check.log
	grep -x 'edges: FAIL, no sample within 14 of a slot boundary clipped in pass 1' $(FAULTS_DIR)/cases_edges/check.log
	@echo "cases-edges-fault: the generator failed on clip levels that clip nothing"

# Twiddle arithmetic of release 1.2 (Q14) against the model's (Q10), at the IFFT and the output port
# COMPARE_PLOT names a PNG of both output spectra (doc/twiddle_spectrum.png is made so). The fault run
# takes Q6 factors, whose IFFT error must break the bound.
.PHONY: compare-arithmetic compare-arithmetic-fault
COMPARE_ARITHMETIC = python3 scripts/compare_arithmetic.py --jobs $(THREADS)
COMPARE_PLOT ?=
compare-arithmetic:
	@mkdir -p $(BUILD)/logs
	$(COMPARE_ARITHMETIC) --build $(BUILD) $(if $(COMPARE_PLOT),--plot $(COMPARE_PLOT)) 2>&1 \
		| tee $(BUILD)/logs/compare_arithmetic.log
compare-arithmetic-fault:
	@mkdir -p $(FAULTS_DIR)/compare_arithmetic
	! $(COMPARE_ARITHMETIC) --bits 6 --build $(FAULTS_DIR)/compare_arithmetic \
		> $(FAULTS_DIR)/compare_arithmetic/check.log 2>&1
	grep -E '^compare arithmetic: Q6 IFFT error [0-9.]+ dB below the signal, under 60 dB$$' \
		$(FAULTS_DIR)/compare_arithmetic/check.log
	grep -E '^compare arithmetic: output-port difference [0-9.]+ dB below the signal, under 40 dB$$' \
		$(FAULTS_DIR)/compare_arithmetic/check.log
	grep -E '^compare arithmetic: FAIL, 2 of 3 figures outside their bounds$$' $(FAULTS_DIR)/compare_arithmetic/check.log
	@echo "compare-arithmetic-fault: the comparison failed on Q6 factors"

# Derived tops, from nizwa_tx's
# The check makes each again and compares it with the committed one, which DERIVED_DIR holds, and holds the source
# lists of the tops that only take another name to nizwa_tx's with the top replaced. The fault runs give the
# generator copies of nizwa_tx's top without its state memory size or its module line, which it must refuse, and
# the check a committed tall top that still names nizwa_tx.
.PHONY: top-2pass top-check top-check-fault
DERIVE_TOP = python3 scripts/derive_top.py
DERIVED_GRADES = 2pass 135 tall
RENAMED_GRADES = 135 tall
DERIVED_DIR ?= rtl
top-2pass:
	$(DERIVE_TOP) rtl/nizwa_tx.sv rtl/nizwa_tx_2pass.sv
top-check:
	@mkdir -p $(BUILD)/derived
	for grade in $(DERIVED_GRADES); do \
		$(DERIVE_TOP) --grade $$grade rtl/nizwa_tx.sv $(BUILD)/derived/nizwa_tx_$$grade.sv; \
		cmp $(DERIVED_DIR)/nizwa_tx_$$grade.sv $(BUILD)/derived/nizwa_tx_$$grade.sv; \
	done
	for grade in $(RENAMED_GRADES); do \
		sed "s|^rtl/nizwa_tx.sv$$|rtl/nizwa_tx_$$grade.sv|" rtl/files.f | cmp - $(DERIVED_DIR)/files_$$grade.f; \
	done
	@echo "top-check: the derived tops and source lists are what their generator makes"
top-check-fault:
	@rm -rf $(FAULTS_DIR)/top
	@mkdir -p $(FAULTS_DIR)/top/committed
	grep -v '^  localparam int STATE_WORDS = 64;$$' rtl/nizwa_tx.sv > $(FAULTS_DIR)/top/nizwa_tx.sv
	! $(DERIVE_TOP) $(FAULTS_DIR)/top/nizwa_tx.sv $(FAULTS_DIR)/top/nizwa_tx_2pass.sv > $(FAULTS_DIR)/top/check.log 2>&1
	grep -x "derive top: FAIL, 'localparam int STATE_WORDS = 64;' found 0 times in .*, expected once" \
		$(FAULTS_DIR)/top/check.log
	sed 's/^module nizwa_tx #($$/module nizwa_tx_spare #(/' rtl/nizwa_tx.sv > $(FAULTS_DIR)/top/renamed.sv
	! $(DERIVE_TOP) --grade tall $(FAULTS_DIR)/top/renamed.sv $(FAULTS_DIR)/top/nizwa_tx_tall.sv \
		> $(FAULTS_DIR)/top/renamed.log 2>&1
	grep -F -x "derive top: FAIL, 'module nizwa_tx #(\n  parameter int CLIP_PASSES = 1' found 0 times in $(FAULTS_DIR)/top/renamed.sv, expected once" \
		$(FAULTS_DIR)/top/renamed.log
	cp $(addprefix rtl/nizwa_tx_,$(addsuffix .sv,$(DERIVED_GRADES))) $(addprefix rtl/files_,$(addsuffix .f,$(RENAMED_GRADES))) \
		$(FAULTS_DIR)/top/committed/
	sed 's/^module nizwa_tx_tall #($$/module nizwa_tx #(/' rtl/nizwa_tx_tall.sv > $(FAULTS_DIR)/top/committed/nizwa_tx_tall.sv
	! $(MAKE) --no-print-directory top-check DERIVED_DIR=$(FAULTS_DIR)/top/committed > $(FAULTS_DIR)/top/committed.log 2>&1
	line=$$(grep -n -x 'module nizwa_tx_tall #(' rtl/nizwa_tx_tall.sv | cut -d: -f1); \
	grep -E "nizwa_tx_tall.sv differ: (byte|char) [0-9]+, line $$line$$" $(FAULTS_DIR)/top/committed.log
	@echo "top-check-fault: the generator refused a top without its state memory size or module line, and the check a stale tall top"

# The IFFT twiddle table, from the model
.PHONY: twiddle-rom
twiddle-rom:
	python3 scripts/twiddle_rom.py rtl/ifft_twiddle_rom.sv

# Testbench, coverage and mutants through sign-off
SIGNOFF_JOBS ?= 6
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/bench
mutants:
	signoff run signoff/$(TOP).toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# Every bench run on the RTL with the internal gating, reset and pacing checks bound in
# Sign-off's bench may not reach inside the design, so these checks run here instead. The recipe takes the design
# description, the simulator command, the log folder, the name that its lines begin with and the sign-off
# configuration, whose extra benches of the same bench add their runs.
define bench_checks
	@mkdir -p $(3)
	python3 scripts/bench_runs.py $(1) $(5) > $(3)/runs.txt
	@status=0; count=0; \
	while read -r run; do \
		count=$$((count + 1)); \
		log=$(3)/run$$count.log; \
		if $(2) $$run > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "$(4): $$run pass"; \
		else \
			echo "$(4): $$run FAIL, see $$log"; \
			grep -m 3 '^ERROR' $$log || true; \
			status=1; \
		fi; \
	done < $(3)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "$(4): FAIL, $(1) lists no run"; status=1; fi; \
	exit $$status
endef
BENCH_CHECKS_DIR = $(BUILD)/bench_checks
BENCH_CHECKS_FILE ?= tb/nizwa_tx_checks.sv
bench-checks:
	$(call bench_checks,$(DESIGN),$(BENCH_CHECKS),$(BENCH_CHECKS_DIR),bench-checks,signoff/$(TOP).toml)

# The tree-gate check must fail on a reset tree whose gate closes one edge early
TREE_FAULT_DIR = $(BUILD)/faults/tree_gate
.PHONY: bench-checks-fault
bench-checks-fault:
	@rm -rf $(TREE_FAULT_DIR)
	@mkdir -p $(TREE_FAULT_DIR)
	sed "s/assign tree_en = !(sync_n \&\& count_q\[LEVELS - 1\]);/assign tree_en = !(sync_n \&\& count_q[LEVELS - 2]);/" \
		rtl/reset_tree.sv > $(TREE_FAULT_DIR)/reset_tree.sv
	! cmp -s rtl/reset_tree.sv $(TREE_FAULT_DIR)/reset_tree.sv
	sed "s|^rtl/reset_tree.sv$$|$(TREE_FAULT_DIR)/reset_tree.sv|" $(RTL_LIST) > $(TREE_FAULT_DIR)/files.f
	grep -qx '$(TREE_FAULT_DIR)/reset_tree.sv' $(TREE_FAULT_DIR)/files.f
	! $(MAKE) --no-print-directory bench-checks RTL_LIST=$(TREE_FAULT_DIR)/files.f BENCH_CHECKS_DIR=$(TREE_FAULT_DIR) \
		> $(TREE_FAULT_DIR)/check.log 2>&1
	grep -m 1 'reset tree gate closed while leaf 0 changes' $(TREE_FAULT_DIR)/*.log
	@echo "bench-checks-fault: the tree-gate check failed on the early-closing gate"

# The two-pass derivative's testbench, coverage and mutants through sign-off
# make bench-checks-2pass runs the derivative's bench with the internal checks bound in, as bench-checks does for
# nizwa_tx, with the extra edges run of its sign-off configuration.
BUILD_2PASS ?= build/nizwa_tx_2pass
.PHONY: bench-2pass mutants-2pass bench-checks-2pass-fault bench-2pass-source bench-2pass-source-fault \
	bench-2pass-slots-fault
bench-2pass:
	signoff run signoff/nizwa_tx_2pass.toml --only lock,design,bench --out build/signoff/bench_2pass
mutants-2pass:
	signoff run signoff/nizwa_tx_2pass.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_2pass

# The pacing check must fail on the derivative when its checks are given the one-pass figures
PACING_FAULT_DIR = $(BUILD_2PASS)/faults/pacing
bench-checks-2pass-fault:
	@rm -rf $(PACING_FAULT_DIR)
	@mkdir -p $(PACING_FAULT_DIR)
	sed 's/^  \.CLIP_PASSES (CLIP_PASSES)$$/  .CLIP_PASSES (1)/' tb/nizwa_tx_checks.sv \
		> $(PACING_FAULT_DIR)/nizwa_tx_checks.sv
	! cmp -s tb/nizwa_tx_checks.sv $(PACING_FAULT_DIR)/nizwa_tx_checks.sv
	! $(MAKE) --no-print-directory bench-checks-2pass BENCH_CHECKS_FILE=$(PACING_FAULT_DIR)/nizwa_tx_checks.sv \
		BENCH_CHECKS_DIR=$(PACING_FAULT_DIR) > $(PACING_FAULT_DIR)/check.log 2>&1
	grep -m 1 'first input of a run 27 back-end cycles after the last restored history pair, not 7' \
		$(PACING_FAULT_DIR)/*.log
	@echo "bench-checks-2pass-fault: the pacing check failed with the one-pass figure"

# The derivative's bench and DFE model, made from the locked ones
# The check makes them again and compares them with the committed ones. The fault run gives the generator a
# locked bench without its deferral, which it must refuse.
BENCH_SOURCE_DIR = $(BUILD_2PASS)/bench_source
bench-2pass-source:
	@mkdir -p $(BENCH_SOURCE_DIR)
	python3 tb/gen_2pass_bench.py --out $(BENCH_SOURCE_DIR)
	cmp tb/dfe_model_2pass.sv $(BENCH_SOURCE_DIR)/tb/dfe_model_2pass.sv
	cmp tb/nizwa_tx_2pass_tb.sv $(BENCH_SOURCE_DIR)/tb/nizwa_tx_2pass_tb.sv
	@echo "bench-2pass-source: the derivative's bench is what its generator makes"
BENCH_SOURCE_FAULT_DIR = $(BUILD_2PASS)/faults/bench_source
bench-2pass-source-fault:
	@rm -rf $(BENCH_SOURCE_FAULT_DIR)
	@mkdir -p $(BENCH_SOURCE_FAULT_DIR)/tb
	cp tb/dfe_model.sv $(BENCH_SOURCE_FAULT_DIR)/tb/
	grep -v '^  localparam int DEFERRED = 7;$$' tb/nizwa_tx_tb.sv > $(BENCH_SOURCE_FAULT_DIR)/tb/nizwa_tx_tb.sv
	! python3 tb/gen_2pass_bench.py --source $(BENCH_SOURCE_FAULT_DIR) --out $(BENCH_SOURCE_FAULT_DIR)/out \
		> $(BENCH_SOURCE_FAULT_DIR)/check.log 2>&1
	grep -x "gen_2pass_bench: FAIL, tb/nizwa_tx_tb.sv: 0 matches instead of one for '  localparam int DEFERRED = 7;'" \
		$(BENCH_SOURCE_FAULT_DIR)/check.log
	@echo "bench-2pass-source-fault: the generator refused a locked bench without its deferral"

# The DFE model's slot count must fail on nizwa_tx's one-pass RTL, whose first slot sends 633 samples
# The one-pass expected data match every sample that it sends, so only the count can fail.
SLOTS_FAULT_DIR = $(BUILD_2PASS)/faults/slots
bench-2pass-slots-fault: TOP = nizwa_tx_2pass
bench-2pass-slots-fault: DESIGN = design_2pass.json
bench-2pass-slots-fault: RTL_LIST = $(SLOTS_FAULT_DIR)/files.f
bench-2pass-slots-fault:
	@rm -rf $(SLOTS_FAULT_DIR)
	@mkdir -p $(SLOTS_FAULT_DIR)
	sed 's/^module nizwa_tx #($$/module nizwa_tx_2pass #(/' rtl/nizwa_tx.sv > $(SLOTS_FAULT_DIR)/nizwa_tx_2pass.sv
	grep -qx 'module nizwa_tx_2pass #(' $(SLOTS_FAULT_DIR)/nizwa_tx_2pass.sv
	sed "s|^rtl/nizwa_tx.sv$$|$(SLOTS_FAULT_DIR)/nizwa_tx_2pass.sv|" rtl/files.f > $(SLOTS_FAULT_DIR)/files.f
	$(BENCH_CHECKS) +test=single +cases=tests/cases > $(SLOTS_FAULT_DIR)/single.log 2>&1 || true
	! grep -qx 'BENCH PASS' $(SLOTS_FAULT_DIR)/single.log
	grep -m 1 '^ERROR: cycle [0-9]*: channel 5 slot 0 sent more than 626 samples' $(SLOTS_FAULT_DIR)/single.log
	@echo "bench-2pass-slots-fault: the slot count failed on the one-pass RTL"

# Unit benches
# A bench passes when it ends without error and prints its pass line. Vectors are made into the build
# folder, except the scheduler's, which its bench reads from the repository: they must equal what their
# generator makes. The twiddle bench also makes the twiddle table again, which must equal the committed one.
UNIT_BENCHES = clip_pass fe ifft interp mac_if out_stage reorder reset_tree ring sched state_arb twiddle window
UNIT_DIR = $(BUILD)/unit
UNIT_TIMEOUT ?= 300
unit_vectors = $(UNIT_DIR)/vectors/$(1)
UNIT_CASES_clip_pass = python3 tb/unit/clip_pass_cases.py $(call unit_vectors,clip_pass)
UNIT_CASES_fe = python3 tb/unit/fe_vectors.py $(call unit_vectors,fe)
UNIT_CASES_ifft = python3 tb/unit/ifft_vectors.py $(call unit_vectors,ifft)
UNIT_CASES_interp = python3 tb/unit/interp_cases.py $(call unit_vectors,interp)
UNIT_CASES_window = python3 tb/unit/window_cases.py $(call unit_vectors,window)
UNIT_CASES_sched = python3 tb/unit/sched_cases.py $(call unit_vectors,sched)/sched_cases.hex \
	&& cmp tb/unit/sched_cases.hex $(call unit_vectors,sched)/sched_cases.hex
UNIT_CASES_twiddle = python3 scripts/twiddle_rom.py $(call unit_vectors,twiddle)/ifft_twiddle_rom.sv \
	&& cmp rtl/ifft_twiddle_rom.sv $(call unit_vectors,twiddle)/ifft_twiddle_rom.sv \
	&& python3 tb/unit/twiddle_vectors.py $(call unit_vectors,twiddle)
UNIT_ARGS_clip_pass = +cases=$(call unit_vectors,clip_pass)
UNIT_ARGS_fe = +vectors=$(call unit_vectors,fe)
UNIT_ARGS_ifft = +vectors=$(call unit_vectors,ifft)
UNIT_ARGS_interp = +cases=$(call unit_vectors,interp)
UNIT_ARGS_twiddle = +vectors=$(call unit_vectors,twiddle)
UNIT_ARGS_window = +cases=$(call unit_vectors,window)

# One bench, from its file list tb/unit/NAME_tb.f
.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@rm -rf $(UNIT_DIR)/$*.log $(UNIT_DIR)/$*_cases.log $(UNIT_DIR)/$*.result $(call unit_vectors,$*)
	@mkdir -p $(UNIT_DIR)
	@start=$$(date +%s%N); result=pass; log=$(UNIT_DIR)/$*.log; \
	if ! { $(or $(UNIT_CASES_$*),true); } > $(UNIT_DIR)/$*_cases.log 2>&1; then \
		result="FAIL, its vectors could not be made or differ from the committed ones"; log=$(UNIT_DIR)/$*_cases.log; \
	else \
		code=0; \
		timeout -k 10 $(UNIT_TIMEOUT) $(call UNIT_BENCH,$*_tb,tb/unit/$*_tb.f) $(UNIT_ARGS_$*) > $$log 2>&1 || code=$$?; \
		if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then result="FAIL, timed out after $(UNIT_TIMEOUT) s"; \
		elif [ $$code -ne 0 ]; then result="FAIL, exit $$code"; \
		elif ! grep -qx 'UNIT PASS' $$log; then result="FAIL, no pass line"; \
		elif grep -q 'UNIT FAIL' $$log; then result="FAIL, a fail line"; fi; \
	fi; \
	[ -s $(UNIT_DIR)/$*_cases.log ] || rm -f $(UNIT_DIR)/$*_cases.log; \
	took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	printf 'unit: %-10s %s, %d.%d s\n' $* "$$result" $$((took / 1000)) $$((took % 1000 / 100)) | tee $(UNIT_DIR)/$*.result; \
	if [ "$$result" != pass ]; then \
		grep -m 3 -E 'ERROR|FATAL|[Ee]rror|differ' $$log || true; \
		echo "unit: see $$log"; \
		exit 1; \
	fi

# Every bench, each run to its end
unit:
	@rm -rf $(UNIT_DIR)
	@status=0; start=$$(date +%s); \
	for bench in $(UNIT_BENCHES); do \
		$(MAKE) --no-print-directory unit-$$bench || status=1; \
	done; \
	failed=$$(for bench in $(UNIT_BENCHES); do grep -q '^unit: [a-z_]* *pass,' $(UNIT_DIR)/$$bench.result 2>/dev/null \
		|| echo $$bench; done); \
	echo "unit: $$(( $(words $(UNIT_BENCHES)) - $$(echo $$failed | wc -w) )) of $(words $(UNIT_BENCHES)) benches pass in $$(( $$(date +%s) - start )) s$${failed:+, failed: }$$(echo $$failed)"; \
	[ -z "$$failed" ] && [ $$status -eq 0 ]

# The twiddle bench must fail when one digit select of one factor is flipped
.PHONY: unit-twiddle-fault
unit-twiddle-fault: unit-twiddle
	@mkdir -p $(UNIT_DIR)/faults
	! $(call UNIT_BENCH,twiddle_tb,tb/unit/twiddle_tb.f) $(UNIT_ARGS_twiddle) +fault > $(UNIT_DIR)/faults/twiddle.log 2>&1
	grep -m1 'twiddle_tb: ERROR stage 3 position [0-9]*, xr .*: sum .* k2 ' $(UNIT_DIR)/faults/twiddle.log
	grep -x 'twiddle_tb: [0-9]* checks, [1-9][0-9]* errors' $(UNIT_DIR)/faults/twiddle.log
	@echo "unit-twiddle-fault: the bench failed on the flipped digit"

# The STF and pilots of the frame in the expected samples, which the bench compares with the RTL's, against the
# standard's tones, fourth-symbol negation and pilot sets
.PHONY: frame-check frame-check-fault
FRAME_CHECK = python3 scripts/frame_check.py
FRAME_CASES ?= tests/cases
frame-check:
	$(FRAME_CHECK) --stf $(FRAME_CASES)/stf/single_samples.hex --pilots $(FRAME_CASES)/pilots/single_samples.hex

# The check must fail on an STF whose fourth slot repeats the third and on two PSDU slots sent in the wrong order
FRAME_FAULT_DIR = $(FAULTS_DIR)/frame
frame-check-fault:
	@rm -rf $(FRAME_FAULT_DIR)
	@mkdir -p $(FRAME_FAULT_DIR)
	awk '{ line[NR] = $$0 } NR >= 1922 && NR <= 2561 { print line[NR - 640]; next } { print }' \
		$(FRAME_CASES)/stf/single_samples.hex > $(FRAME_FAULT_DIR)/stf.hex
	! $(FRAME_CHECK) --stf $(FRAME_FAULT_DIR)/stf.hex > $(FRAME_FAULT_DIR)/stf.log 2>&1
	grep -x 'frame check: fourth STF slot is not the third negated in its second half' $(FRAME_FAULT_DIR)/stf.log
	awk 'NR >= 7042 && NR < 7682 { later[NR] = $$0; next } NR >= 7682 && NR < 8322 { print; if (NR == 8321) for (n = 7042; n < 7682; n++) print later[n]; next } { print }' \
		$(FRAME_CASES)/pilots/single_samples.hex > $(FRAME_FAULT_DIR)/pilots.hex
	! $(FRAME_CHECK) --pilots $(FRAME_FAULT_DIR)/pilots.hex > $(FRAME_FAULT_DIR)/pilots.log 2>&1
	grep -x 'frame check: slot 12 takes set 6 after set 7' $(FRAME_FAULT_DIR)/pilots.log
	@echo "frame-check-fault: the check failed on a repeated fourth STF slot and on two swapped PSDU slots"

# nizwa_tx's checks in continuous integration
# The netlist and floorplan are compared with the released checksums (see released-check).
CI_MAIN = model-test frame-check frame-check-fault top-check top-check-fault compare-arithmetic compare-arithmetic-fault ci-unit bench bench-checks \
	bench-checks-fault mutants ci-flow equivalence early floorplan-check floorplan-check-fault unit-cells unit-cells-fault \
	antenna-deck-fault

# Every unit bench, then the twiddle bench's fault run, which makes its vectors again in the same folder
.PHONY: ci-unit
ci-unit:
	+$(MAKE) --no-print-directory unit
	+$(MAKE) --no-print-directory unit-twiddle-fault

# The committed picture, reduced in size and to a palette
DOC_PICTURE ?= doc/routed.png
doc-picture: $(BUILD)/routed.png
	convert $(BUILD)/routed.png -resize 720x -colors 64 PNG8:$(DOC_PICTURE)

clean:
	rm -rf $(BUILD)

# Project checks of the placed design
# CHECK_ODB can name a later stage, such as the routed design, to check that instead.
.PHONY: fanout stage-depth fanout-stage clip-latency xcheck xcheck-rtl xcheck-netlist project-checks check-faults
CHECK_ODB ?= $(BUILD)/5_dplace.odb

# The load limit counts every flop's chain link, and stitching shares out the loads of a flop at the limit, so the
# fanout check reads the stitched layout in place of the detailed placement, which has no chains.
FANOUT_CHECK_ODB = $(if $(filter $(BUILD)/5_dplace.odb,$(CHECK_ODB)),$(BUILD)/6_stitch.odb,$(CHECK_ODB))
fanout: $(FANOUT_CHECK_ODB)
	@mkdir -p $(BUILD)/logs
	FANOUT_ODB=$(FANOUT_CHECK_ODB) $(LAYOUT) scripts/fanout.tcl 2>&1 | tee $(BUILD)/logs/fanout.log
stage-depth: $(CHECK_ODB)
	@mkdir -p $(BUILD)/logs
	STAGE_ODB=$(CHECK_ODB) $(LAYOUT) scripts/stage_depth.tcl 2>&1 | tee $(BUILD)/logs/stage_depth.log
clip-latency: $(CHECK_ODB)
	@mkdir -p $(BUILD)/logs
	LATENCY_ODB=$(CHECK_ODB) $(LAYOUT) scripts/clip_latency.tcl 2>&1 | tee $(BUILD)/logs/clip_latency.log

# Setup endpoints by unit and the SRAMs' read paths, a report with no limit
# ENDPOINTS_PROPAGATED=1 times a stage after the clock tree against it.
.PHONY: endpoints
endpoints: $(CHECK_ODB)
	@mkdir -p $(BUILD)/logs
	ENDPOINTS_ODB=$(CHECK_ODB) $(LAYOUT) scripts/endpoints_by_unit.tcl 2>&1 | tee $(BUILD)/logs/endpoints.log

# Run both layout targets and report both figures before failing
fanout-stage: $(CHECK_ODB)
	@status=0; \
	$(MAKE) --no-print-directory fanout || status=1; \
	$(MAKE) --no-print-directory stage-depth || status=1; \
	grep -h -E '^(fanout|stage depth): (PASS|FAIL)' $(BUILD)/logs/fanout.log $(BUILD)/logs/stage_depth.log; \
	exit $$status

# Four-state reset check
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v
RTL_CELL_MODELS = tb/cells/sg13g2_slgcp_1.sv
SRAM_MODELS = $(addprefix $(KIT_VIEWS)/sg13g2_sram/verilog/,$(addsuffix .v,$(call read_design,macros)) \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
XCHECK_ARGS ?= +check_data
XCHECK_NETLIST_FILE ?= $(BUILD)/synth.v
xcheck-rtl:
	@mkdir -p $(BUILD)/logs
	$(XCHECK_RTL) $(XCHECK_ARGS) 2>&1 | tee $(BUILD)/logs/xcheck_rtl.log
xcheck-netlist: $(XCHECK_NETLIST_FILE)
	@mkdir -p $(BUILD)/logs
	$(XCHECK_NETLIST) $(XCHECK_ARGS) 2>&1 | tee $(BUILD)/logs/xcheck_netlist.log
xcheck: xcheck-rtl xcheck-netlist

# Every project check, each run to its end
project-checks: $(CHECK_ODB) $(BUILD)/synth.v
	@status=0; \
	for check in fanout stage-depth clip-latency xcheck-rtl xcheck-netlist; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Each project check must fail on a faulty copy of its input and name the fault
# The split fault gives the clip level register 24 loads on Q and its chain link on Q_N, so no single output is
# over the limit. The latency fault pads the chain to one cycle over its limit of 4 + 22 P cycles, from its 2 + 14 P.
# Before its RTL freeze a design has no die goal, and the die check says so instead of failing on it.
FAULTS_DIR = $(BUILD)/faults
LATENCY_FAULT_REGISTERS = $(shell echo $$((3 + 8 * $(CLIP_PASSES))))
LATENCY_FAULT_CYCLES = $(shell echo $$((5 + 22 * $(CLIP_PASSES))))
check-faults: $(BUILD)/1_floorplan.def $(BUILD)/5_dplace.odb $(BUILD)/synth.v
	@mkdir -p $(FAULTS_DIR)
	for fault in fanout fanout_split stage latency; do \
		FAULT=$$fault FAULT_ODB=$(BUILD)/5_dplace.odb FAULT_OUT=$(FAULTS_DIR)/$$fault.odb FAULT_REGISTERS=$(LATENCY_FAULT_REGISTERS) \
			$(LAYOUT) tests/checks/bad_layout.tcl; \
	done
	! FANOUT_ODB=$(FAULTS_DIR)/fanout.odb $(LAYOUT) scripts/fanout.tcl > $(FAULTS_DIR)/fanout.log 2>&1
	grep 'residue_q\[15\].*OVER' $(FAULTS_DIR)/fanout.log
	! FANOUT_ODB=$(FAULTS_DIR)/fanout_split.odb $(LAYOUT) scripts/fanout.tcl > $(FAULTS_DIR)/fanout_split.log 2>&1
	grep -E '^fanout: +25 +[0-9]+  u_ring\.gen_level\[0\]\.one_level_q\[0\].*: Q 24, Q_N 1  OVER$$' $(FAULTS_DIR)/fanout_split.log
	grep -E '^fanout: FAIL, .* worst 25 at u_ring\.gen_level\[0\]\.one_level_q\[0\]' $(FAULTS_DIR)/fanout_split.log
	! STAGE_ODB=$(FAULTS_DIR)/stage.odb $(LAYOUT) scripts/stage_depth.tcl > $(FAULTS_DIR)/stage.log 2>&1
	grep 'butterfly 7 .*SHORT' $(FAULTS_DIR)/stage.log
	! LATENCY_ODB=$(FAULTS_DIR)/latency.odb $(LAYOUT) scripts/clip_latency.tcl > $(FAULTS_DIR)/latency.log 2>&1
	grep 'FAIL, $(LATENCY_FAULT_CYCLES) cycles' $(FAULTS_DIR)/latency.log
	! $(XCHECK_RTL) +ring_in_unknown > $(FAULTS_DIR)/xcheck_rtl.log 2>&1
	grep -m1 'ring_out x' $(FAULTS_DIR)/xcheck_rtl.log
	! $(XCHECK_NETLIST) +tx_reset_cycles=0 > $(FAULTS_DIR)/xcheck_netlist.log 2>&1
	grep -m1 'dfe_valid x' $(FAULTS_DIR)/xcheck_netlist.log
	for fault in macro die pin; do \
		FAULT=$$fault FAULT_DEF=$(BUILD)/1_floorplan.def FAULT_OUT=$(FAULTS_DIR)/floorplan_$$fault.def \
			openroad -exit -no_splash tests/checks/bad_floorplan.tcl; \
	done
	! CHECK_STAGE=floorplan CHECK_DEF=$(FAULTS_DIR)/floorplan_macro.def $(CHECK_FLOORPLAN) > $(FAULTS_DIR)/floorplan_macro.log 2>&1
	grep -E 'FAIL u_state FIRM [A-Z0-9]+ at .*, planned [A-Z0-9]+ at' $(FAULTS_DIR)/floorplan_macro.log
	! CHECK_STAGE=floorplan CHECK_DEF=$(FAULTS_DIR)/floorplan_die.def $(CHECK_FLOORPLAN) > $(FAULTS_DIR)/floorplan_die.log 2>&1
	grep 'FAIL die 0.00 0.00 .* um, planned 0.00 0.00' $(FAULTS_DIR)/floorplan_die.log
	grep -E 'FAIL die area [0-9]* um2 against the release goal|die area [0-9]* um2, with no limit or goal before the outline' \
		$(FAULTS_DIR)/floorplan_die.log
	! CHECK_STAGE=floorplan CHECK_DEF=$(FAULTS_DIR)/floorplan_pin.def $(CHECK_FLOORPLAN) > $(FAULTS_DIR)/floorplan_pin.log 2>&1
	grep 'FAIL 1 pins off their edge or layer mac_valid$$' $(FAULTS_DIR)/floorplan_pin.log
	@echo "check-faults: every check failed on its faulty input"

# Pin diodes and spare cells of the routed design
# Before the clock tree the clock ports' diodes still wait by their pins, so only the final database is checked.
# SPARES_USED names a list of the spares that an ECO uses, one instance a line; they may leave their ties.
.PHONY: spares spares-fault spares-used-fault
SPARES_ODB ?= $(BUILD)/final.odb
SPARES_USED ?=
spares: $(SPARES_ODB)
	@mkdir -p $(BUILD)/logs
	SPARES_ODB=$(SPARES_ODB) SPARES_USED=$(SPARES_USED) $(LAYOUT) scripts/check_spares.tcl 2>&1 | tee $(BUILD)/logs/spares.log

# The check must fail on a copy without one pin's diode and on one with a spare input open
spares-fault: $(BUILD)/final.odb
	@mkdir -p $(FAULTS_DIR)
	for fault in diode spare; do \
		FAULT=$$fault FAULT_ODB=$(BUILD)/final.odb FAULT_OUT=$(FAULTS_DIR)/$$fault.odb $(LAYOUT) tests/checks/bad_layout.tcl; \
	done
	! SPARES_ODB=$(FAULTS_DIR)/diode.odb $(LAYOUT) scripts/check_spares.tcl > $(FAULTS_DIR)/spares_diode.log 2>&1
	grep 'FAIL mac_data\[0\] has 0 diodes' $(FAULTS_DIR)/spares_diode.log
	! SPARES_ODB=$(FAULTS_DIR)/spare.odb $(LAYOUT) scripts/check_spares.tcl > $(FAULTS_DIR)/spares_spare.log 2>&1
	grep 'FAIL spare_.*_nand2_1_0/B is not tied' $(FAULTS_DIR)/spares_spare.log
	@echo "spares-fault: the check failed on each faulty copy"

# A copy where a spare inverter drives a register must fail without the used list and pass with it, and a
# list naming a cell that is not a spare, or no cell at all, must fail
SPARES_USED_DIR = $(FAULTS_DIR)/spares_used
spares-used-fault: $(SPARES_ODB)
	rm -rf $(SPARES_USED_DIR)
	mkdir -p $(SPARES_USED_DIR)
	FAULT=used FAULT_ODB=$(SPARES_ODB) FAULT_OUT=$(SPARES_USED_DIR)/used.odb $(LAYOUT) tests/checks/bad_layout.tcl \
		| tee $(SPARES_USED_DIR)/used.log
	spare=$$(sed -n 's/^bad layout: \(spare_[^/]*\)\/A moved .*/\1/p' $(SPARES_USED_DIR)/used.log); \
	register=$$(sed -n 's/.* its Y drives \(.*\)\/D$$/\1/p' $(SPARES_USED_DIR)/used.log); \
	printf '# Spares in use\n%s  # constant low\n' "$$spare" > $(SPARES_USED_DIR)/list.txt; \
	printf '%s\n' "$$register" > $(SPARES_USED_DIR)/not_spare.txt; \
	printf '%s\nspare_core_99_inv_2_0\n' "$$spare" > $(SPARES_USED_DIR)/missing.txt
	@run() { SPARES_ODB=$(SPARES_USED_DIR)/used.odb SPARES_USED=$$1 $(LAYOUT) scripts/check_spares.tcl > $$2 2>&1; }; \
	if run "" $(SPARES_USED_DIR)/no_list.log; then \
		echo "spares-used-fault: FAIL, the check passed a spare that drives a register with no used list"; exit 1; fi; \
	if ! run $(SPARES_USED_DIR)/list.txt $(SPARES_USED_DIR)/list.log; then \
		echo "spares-used-fault: FAIL, the check failed the spare on the used list"; exit 1; fi; \
	if run $(SPARES_USED_DIR)/not_spare.txt $(SPARES_USED_DIR)/not_spare.log; then \
		echo "spares-used-fault: FAIL, the check passed a used list naming a register"; exit 1; fi; \
	if run $(SPARES_USED_DIR)/missing.txt $(SPARES_USED_DIR)/missing.log; then \
		echo "spares-used-fault: FAIL, the check passed a used list naming a missing cell"; exit 1; fi
	grep 'FAIL spare_.*_inv_2_0/Y drives 1 loads and is not on the used list' $(SPARES_USED_DIR)/no_list.log
	grep -E '^spares: used spare_.*_inv_2_0 \(sg13g2_inv_2\): A from .*/L_HI; Y drives 1: u_out.dfe_i.*/D$$' \
		$(SPARES_USED_DIR)/list.log
	grep -x 'spares: PASS' $(SPARES_USED_DIR)/list.log
	grep 'FAIL u_out.dfe_i.* on the used list is not a spare cell (sg13g2_sdfrbpq_1)' $(SPARES_USED_DIR)/not_spare.log
	grep 'FAIL spare_.*_inv_2_0/Y drives 1 loads and is not on the used list' $(SPARES_USED_DIR)/not_spare.log
	grep 'FAIL spare_core_99_inv_2_0 on the used list is not found' $(SPARES_USED_DIR)/missing.log
	@echo "spares-used-fault: the check failed without the used list and on a wrong list, and passed the listed spare"

# Layout after placement
.PHONY: stitch cts groute route eco final gds routed-picture layout
LAYOUT_SETTINGS = $(SETTINGS) flow/load_corners.tcl $(LAYOUT_HOOKS)

# Scan stitching and detailed placement
$(BUILD)/stamps/stitch: $(BUILD)/4_gplace.odb FORCE
	$(call stamp,$@,$(BUILD)/4_gplace.odb $(CONSTRAINTS) $(SETTINGS) flow/scan_stitch.tcl flow/load_corners.tcl $(LAYOUT_HOOKS),$(LAYOUT_VERSION))
$(BUILD)/6_stitch.odb $(BUILD)/6_stitch.def $(BUILD)/6_stitch.v $(BUILD)/scan_chains.txt &: $(BUILD)/stamps/stitch
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/scan_stitch.log
stitch: $(BUILD)/6_stitch.odb

# Clock tree and timing repair
$(BUILD)/stamps/cts: $(BUILD)/6_stitch.odb FORCE
	$(call stamp,$@,$(BUILD)/6_stitch.odb $(CONSTRAINTS) $(LAYOUT_SETTINGS) flow/cts.tcl flow/cts_early.tcl,$(LAYOUT_VERSION))
$(BUILD)/7_cts.odb $(BUILD)/7_cts.def $(BUILD)/7_cts.v &: $(BUILD)/stamps/cts
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
cts: $(BUILD)/7_cts.odb

# Global routing and antenna repair
$(BUILD)/stamps/groute: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$@,$(BUILD)/7_cts.odb $(CONSTRAINTS) $(LAYOUT_SETTINGS) flow/route_global.tcl flow/glitch_nets.tcl,$(LAYOUT_VERSION))
$(BUILD)/8_groute.odb: $(BUILD)/stamps/groute
	$(LAYOUT) flow/route_global.tcl 2>&1 | tee $(BUILD)/logs/route_global.log
groute: $(BUILD)/8_groute.odb

# Fill and detailed routing
$(BUILD)/stamps/route: $(BUILD)/8_groute.odb FORCE
	$(call stamp,$@,$(BUILD)/8_groute.odb $(CONSTRAINTS) $(LAYOUT_SETTINGS) flow/route_detail.tcl,$(LAYOUT_VERSION))
$(BUILD)/9_route.odb: $(BUILD)/stamps/route
	$(LAYOUT) flow/route_detail.tcl 2>&1 | tee $(BUILD)/logs/route_detail.log
route: $(BUILD)/9_route.odb

# Post-route repair, which runs even when it finds nothing to repair
$(BUILD)/stamps/eco: $(BUILD)/9_route.odb FORCE
	$(call stamp,$@,$(BUILD)/9_route.odb $(CONSTRAINTS) $(LAYOUT_SETTINGS) flow/eco.tcl flow/glitch_nets.tcl,$(LAYOUT_VERSION))
$(BUILD)/10_eco.odb: $(BUILD)/stamps/eco
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log
eco: $(BUILD)/10_eco.odb

# Final views, extracted timing and the layout stream
$(BUILD)/stamps/final: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$@,$(BUILD)/10_eco.odb $(CONSTRAINTS) $(LAYOUT_SETTINGS) flow/final.tcl,$(LAYOUT_VERSION))
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/stamps/final
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log
final: $(BUILD)/final.def

# The stream is merged into merged.gds and filled into final.gds. fill.gds and fill_shapes.txt hold the fill
# alone (as a layout, and as rectangles in um by layer), so that later extraction can take it in.
$(BUILD)/stamps/gds: $(BUILD)/final.def FORCE
	$(call stamp,$@,$(BUILD)/final.def flow/settings.tcl flow/gds.tcl flow/gds_merge.py flow/gds_fill.py,$(shell klayout -v 2>/dev/null))
$(BUILD)/final.gds $(BUILD)/fill.gds $(BUILD)/fill_shapes.txt &: $(BUILD)/stamps/gds
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	PYTHON_EXE=$(PYTHON_EXE) tclsh flow/gds.tcl 2>&1 | tee $(BUILD)/logs/gds.log
gds: $(BUILD)/final.gds

# The fill must fail on a density miss and on a layout that already holds fill
.PHONY: gds-fill-fault
gds-fill-fault: $(BUILD)/final.gds
	@mkdir -p $(FAULTS_DIR)/fill_sparse $(FAULTS_DIR)/fill_filled
	! FAULT=sparse FAULT_OUT=$(FAULTS_DIR)/fill_sparse PYTHON_EXE=$(PYTHON_EXE) tclsh tests/checks/bad_fill.tcl \
		> $(FAULTS_DIR)/fill_sparse.log 2>&1
	grep -E '^gds fill: FAIL, density missed: Metal2 M2.j [0-9.]+%, Metal2 M2Fil.h [0-9.]+%$$' $(FAULTS_DIR)/fill_sparse.log
	! FAULT=filled FAULT_OUT=$(FAULTS_DIR)/fill_filled PYTHON_EXE=$(PYTHON_EXE) tclsh tests/checks/bad_fill.tcl \
		> $(FAULTS_DIR)/fill_filled.log 2>&1
	grep -E '^gds fill: FAIL, .*final.gds already holds fill on' $(FAULTS_DIR)/fill_filled.log
	@echo "gds-fill-fault: the fill failed on each faulty run"

# Layer XOR of a metal-only change against the released layout
# Every layer below Metal1, fill included, must be equal, and so must the placement of every cell that holds
# one. The changed metal and via layers are listed. GDS_XOR_NEW names the changed layout, built first.
.PHONY: gds-xor gds-xor-fault
GDS_XOR_OLD ?= $(BUILD)/final.gds
GDS_XOR_NEW ?=
GDS_XOR_TOP ?= $(TOP)
GDS_XOR_REPORT ?= $(BUILD)/reports/gds-xor.txt
LAYER_PROPERTIES = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/sg13g2.lyp
GDS_XOR = $(PYTHON_EXE) scripts/gds_xor.py --top $(GDS_XOR_TOP) --layer-properties $(LAYER_PROPERTIES) \
	--layer-map $(LAYER_MAP) --threads $(THREADS)
gds-xor:
	@if [ -z "$(GDS_XOR_NEW)" ]; then echo "gds xor: FAIL, GDS_XOR_NEW names no changed layout"; exit 1; fi
	@mkdir -p $(dir $(GDS_XOR_REPORT))
	$(GDS_XOR) --old $(GDS_XOR_OLD) --new $(GDS_XOR_NEW) --report $(GDS_XOR_REPORT) 2>&1 \
		| tee $(basename $(GDS_XOR_REPORT)).log

# The XOR must fail on a copy of the old layout with one inverter moved by a site and pass a copy with one
# Metal2 box added, listing Metal2 as changed by one shape. It must also fail on a layer that the kit does not
# name, a missing file and a missing top cell.
GDS_XOR_FAULTS_DIR = $(BUILD)/faults/gds_xor
BAD_GDS = $(PYTHON_EXE) tests/checks/bad_gds.py --gds $(GDS_XOR_OLD) --top $(GDS_XOR_TOP) \
	--cell-lef $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
gds-xor-fault:
	rm -rf $(GDS_XOR_FAULTS_DIR)
	mkdir -p $(GDS_XOR_FAULTS_DIR)
	$(BAD_GDS) --fault moved --output $(GDS_XOR_FAULTS_DIR)/moved.gds
	@if $(GDS_XOR) --old $(GDS_XOR_OLD) --new $(GDS_XOR_FAULTS_DIR)/moved.gds --report $(GDS_XOR_FAULTS_DIR)/moved.txt \
		> $(GDS_XOR_FAULTS_DIR)/moved.log 2>&1; then \
		echo "gds-xor-fault: FAIL, the XOR passed a layout with a cell moved, see $(GDS_XOR_FAULTS_DIR)/moved.log"; \
		exit 1; \
	fi
	grep -E '^gds xor: FAIL base layer Activ.drawing 1/0 differs: [1-9][0-9]* shapes' $(GDS_XOR_FAULTS_DIR)/moved.log
	grep -E '^gds xor: FAIL base layer GatPoly.drawing 5/0 differs' $(GDS_XOR_FAULTS_DIR)/moved.log
	grep -E '^gds xor: only in .*moved.gds: sg13g2_inv_' $(GDS_XOR_FAULTS_DIR)/moved.log
	grep -E '^gds xor: FAIL, base layers differ: .*; placements differ: 1 only in the old layout, 1 only in the new in [0-9]+ s$$' \
		$(GDS_XOR_FAULTS_DIR)/moved.log
	$(BAD_GDS) --fault metal2 --output $(GDS_XOR_FAULTS_DIR)/metal2.gds
	@if ! $(GDS_XOR) --old $(GDS_XOR_OLD) --new $(GDS_XOR_FAULTS_DIR)/metal2.gds --report $(GDS_XOR_FAULTS_DIR)/metal2.txt \
		> $(GDS_XOR_FAULTS_DIR)/metal2.log 2>&1; then \
		echo "gds-xor-fault: FAIL, the XOR failed a layout with only a Metal2 box added, see $(GDS_XOR_FAULTS_DIR)/metal2.log"; \
		exit 1; \
	fi
	grep -E '^gds xor: changed Metal2.drawing 10/0: 1 shapes in the XOR, [0-9]+ and [0-9]+ shapes$$' $(GDS_XOR_FAULTS_DIR)/metal2.log \
		| awk '{print} $$(NF - 1) != $$(NF - 3) + 1 {print "gds-xor-fault: FAIL, Metal2 did not gain one shape"; exit 1}'
	grep -E '^gds xor: PASS, base layers and placements equal, 1 metal, via and text layers changed' \
		$(GDS_XOR_FAULTS_DIR)/metal2.log
	$(BAD_GDS) --fault unnamed --output $(GDS_XOR_FAULTS_DIR)/unnamed.gds
	! $(GDS_XOR) --old $(GDS_XOR_OLD) --new $(GDS_XOR_FAULTS_DIR)/unnamed.gds --report $(GDS_XOR_FAULTS_DIR)/unnamed.txt \
		> $(GDS_XOR_FAULTS_DIR)/unread.log 2>&1
	! $(GDS_XOR) --old $(GDS_XOR_OLD) --new $(GDS_XOR_FAULTS_DIR)/missing.gds --report $(GDS_XOR_FAULTS_DIR)/missing.txt \
		>> $(GDS_XOR_FAULTS_DIR)/unread.log 2>&1
	! $(GDS_XOR) --old $(GDS_XOR_OLD) --new $(GDS_XOR_FAULTS_DIR)/metal2.gds --top missing_top \
		--report $(GDS_XOR_FAULTS_DIR)/top.txt >> $(GDS_XOR_FAULTS_DIR)/unread.log 2>&1
	grep -x 'gds xor: FAIL, layers not in sg13g2.lyp: 240/7' $(GDS_XOR_FAULTS_DIR)/unread.log
	grep -x 'gds xor: FAIL, $(GDS_XOR_FAULTS_DIR)/missing.gds does not exist' $(GDS_XOR_FAULTS_DIR)/unread.log
	grep -x 'gds xor: FAIL, $(GDS_XOR_OLD) has no cell missing_top' $(GDS_XOR_FAULTS_DIR)/unread.log
	@echo "gds-xor-fault: the XOR failed on a moved cell, an unnamed layer, a missing file and top, and passed a Metal2 box"

# Routed layout picture
$(BUILD)/stamps/routed-picture: $(BUILD)/final.def FORCE
	$(call stamp,$@,$(BUILD)/final.def flow/settings.tcl flow/picture_routed.tcl,)
$(BUILD)/routed.png: $(BUILD)/stamps/routed-picture
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture_routed.tcl 2>&1 | tee $(BUILD)/logs/picture_routed.log
routed-picture: $(BUILD)/routed.png

layout: $(BUILD)/final.gds $(BUILD)/routed.png

# Idle power against the sustained run, on the final views when they exist, else the placed ones
# Release 2.1 also bounds the idle standard-cell power itself, at half of release 2.0's.
.PHONY: idle-power idle-power-fault
IDLE_POWER = POWER_SIMULATOR="$(POWER_SIMULATOR)" python3 scripts/idle_power --build $(BUILD) --design $(DESIGN)
IDLE_MAX_MW ?= 1.50
idle-power: $(BUILD)/5_dplace.def
	@mkdir -p $(BUILD)/logs
	$(IDLE_POWER) --max-idle-mw $(IDLE_MAX_MW) 2>&1 | tee $(BUILD)/logs/idle_power.log

# Load share of every register in its unit's busy cycles, over the workload's power window
.PHONY: register-activity register-activity-fault
REGISTER_ACTIVITY = POWER_SIMULATOR="$(POWER_SIMULATOR)" python3 scripts/register_activity.py --rtl-list $(RTL_LIST) \
	--top $(TOP) --passes $(CLIP_PASSES) --design $(DESIGN)
register-activity:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(REGISTER_ACTIVITY) --work $(BUILD)/register_activity --report $(BUILD)/reports/register_activity.txt 2>&1 \
		| tee $(BUILD)/logs/register_activity.log

# The count must fail on a recording that lacks one of its counters
register-activity-fault: register-activity
	@mkdir -p $(FAULTS_DIR)
	sed '0,/^ *(activity_load_/{/^ *(activity_load_/d}' $(BUILD)/register_activity/workload.saif \
		> $(FAULTS_DIR)/register_activity.saif
	! $(REGISTER_ACTIVITY) --work $(FAULTS_DIR)/register_activity --saif $(FAULTS_DIR)/register_activity.saif \
		> $(FAULTS_DIR)/register_activity.log 2>&1
	grep -E '^register activity: FAIL, .* holds no count for 1 of [0-9]+ counters, such as activity_load_[0-9]+$$' \
		$(FAULTS_DIR)/register_activity.log
	@echo "register-activity-fault: the count failed on a recording without one counter"

# The same after the clock tree, where clock buffers first count, with the 11.5% at which idle power is cut
.PHONY: idle-power-cts
idle-power-cts: $(BUILD)/7_cts.def
	@mkdir -p $(BUILD)/logs
	$(IDLE_POWER) --stage 7_cts --work $(BUILD)/power_cts --limit 0.115 2>&1 | tee $(BUILD)/logs/idle_power_cts.log

# The bound must fail on release 2.0's final layout, whose build folder REFERENCE_LAYOUT names
.PHONY: idle-power-bound-fault
idle-power-bound-fault:
	@test -n "$(REFERENCE_LAYOUT)" || { echo "idle-power-bound-fault: FAIL, set REFERENCE_LAYOUT to 2.0's build folder"; exit 1; }
	@mkdir -p $(BUILD)/logs
	! POWER_SIMULATOR="$(POWER_SIMULATOR)" python3 scripts/idle_power --build $(REFERENCE_LAYOUT) --design $(DESIGN) \
		--work $(BUILD)/power_bound_fault --max-idle-mw $(IDLE_MAX_MW) > $(BUILD)/logs/idle_power_bound_fault.log 2>&1
	grep -E '^idle power: idle [0-9.]+ mW against a bound of $(IDLE_MAX_MW)0* mW' $(BUILD)/logs/idle_power_bound_fault.log
	grep -x 'idle power: idle power above its bound' $(BUILD)/logs/idle_power_bound_fault.log
	grep -x 'idle power: FAIL' $(BUILD)/logs/idle_power_bound_fault.log

# The check must fail when the root clock gate never stops the clock
idle-power-fault: $(BUILD)/5_dplace.def
	@mkdir -p $(BUILD)/logs
	! $(IDLE_POWER) --work $(BUILD)/power_fault --root-gate-on > $(BUILD)/logs/idle_power_fault.log 2>&1
	grep -E '^idle power: idle .*, ratio [0-9.]+%' $(BUILD)/logs/idle_power_fault.log
	grep -x 'idle power: FAIL' $(BUILD)/logs/idle_power_fault.log

# Power by clock domain and by unit, from the activity that the idle power runs recorded
# BREAKDOWN_STAGE=7_cts with BREAKDOWN_ACTIVITY=$(BUILD)/power_cts reads the layout after the clock tree.
.PHONY: power-breakdown power-breakdown-fault
BREAKDOWN_STAGE ?= final
BREAKDOWN_ACTIVITY ?= $(BUILD)/power
BREAKDOWN_WORK ?= $(BUILD)/power_breakdown_$(BREAKDOWN_STAGE)
POWER_BREAKDOWN = openroad -exit -no_splash -threads $(THREADS) scripts/power_breakdown.tcl
power-breakdown:
	@mkdir -p $(BREAKDOWN_WORK)
	BREAKDOWN_LAYOUT=$(BUILD)/$(BREAKDOWN_STAGE) BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY) BREAKDOWN_WORK=$(BREAKDOWN_WORK) \
		$(POWER_BREAKDOWN) 2>&1 | tee $(BREAKDOWN_WORK)/breakdown.log
	grep -qx 'power breakdown: PASS' $(BREAKDOWN_WORK)/breakdown.log

# The breakdown must fail without an activity file and when its rows leave out a unit
BREAKDOWN_FAULT = $(BREAKDOWN_WORK)_fault
power-breakdown-fault:
	@mkdir -p $(BREAKDOWN_FAULT)/activity
	cp $(BREAKDOWN_ACTIVITY)/idle.saif $(BREAKDOWN_FAULT)/activity/
	! BREAKDOWN_LAYOUT=$(BUILD)/$(BREAKDOWN_STAGE) BREAKDOWN_ACTIVITY=$(BREAKDOWN_FAULT)/activity \
		BREAKDOWN_WORK=$(BREAKDOWN_FAULT) $(POWER_BREAKDOWN) > $(BREAKDOWN_FAULT)/missing.log 2>&1
	grep -x 'power breakdown: FAIL, .*/workload.saif is missing' $(BREAKDOWN_FAULT)/missing.log
	! BREAKDOWN_LAYOUT=$(BUILD)/$(BREAKDOWN_STAGE) BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY) \
		BREAKDOWN_WORK=$(BREAKDOWN_FAULT) BREAKDOWN_DROP='u_ring.*' $(POWER_BREAKDOWN) > $(BREAKDOWN_FAULT)/sum.log 2>&1
	grep -x "power breakdown: FAIL, the rows do not add up to the design's standard-cell power" $(BREAKDOWN_FAULT)/sum.log
	@echo "power-breakdown-fault: the breakdown failed without the workload activity and with u_ring left out"

# Scan shift flush through every chain, on the final netlist unless SCAN_NETLIST names another
.PHONY: scan-flush scan-flush-fault
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_WORK ?= $(BUILD)/scan_flush
SCAN_FLUSH = python3 scripts/scan_flush --simulator "$(SCAN_SIMULATOR)" --threads $(THREADS) --chains $(SCAN_CHAINS) --top $(TOP)
scan-flush: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_WORK)
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) 2>&1 | tee $(SCAN_WORK)/scan_flush.log

# The flush must fail on copies with a link of chain 3 cut or skipped, or one scan enable tied low, and on a
# copy with one link inverted
scan-flush-fault: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_WORK)/faults
	for fault in cut skip enable; do \
		python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK)/faults/$$fault.v --fault $$fault; \
		! $(SCAN_FLUSH) --netlist $(SCAN_WORK)/faults/$$fault.v --work $(SCAN_WORK)/faults/$$fault \
			> $(SCAN_WORK)/faults/$$fault.log 2>&1; \
		grep 'scan flush: FAIL, 1 of 9 chains failed' $(SCAN_WORK)/faults/$$fault.log; \
	done
	length=$$(grep -c '^3 ' $(SCAN_CHAINS)); \
	echo "scan-flush-fault: chain 3 has $$length flops, broken at flop $$((length / 2 + 1))"; \
	grep -E "^ +3 .* none +FAIL, trace broken after $$((length - length / 2)) flops: tied to" $(SCAN_WORK)/faults/cut.log; \
	grep -E "^ +3 .* $$((length - 1)) +FAIL, .*shifts through $$((length - 1)) flops, $$length listed" $(SCAN_WORK)/faults/skip.log; \
	grep -E "^ +3 .* $$length +none +FAIL, the output never repeats the input$$" $(SCAN_WORK)/faults/enable.log
	python3 tests/scan/break_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK)/faults/invert.v --fault invert
	! $(SCAN_FLUSH) --netlist $(SCAN_WORK)/faults/invert.v --work $(SCAN_WORK)/faults/invert > $(SCAN_WORK)/faults/invert.log 2>&1
	grep -E '^ +[0-9] .*FAIL, the chain inverts' $(SCAN_WORK)/faults/invert.log
	grep 'scan flush: FAIL, 1 of 9 chains failed' $(SCAN_WORK)/faults/invert.log
	@echo "scan-flush-fault: the flush failed on every faulty copy"

# Hand-off views
# Every view is written from the final database into one folder, then read once by the tool that takes it.
.PHONY: views views-load views-fault
VIEWS_DIR = $(BUILD)/views
VIEWS_SCRIPTS = flow/views.tcl flow/views_antenna.tcl flow/views_model.tcl flow/views_sdc.tcl
VIEW_NAMES = $(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib \
	$(TOP).v $(TOP)_physical.v $(TOP)_slow.spef $(TOP)_fast.spef $(TOP)_func.sdc $(TOP)_shift.sdc
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
$(BUILD)/stamps/views: $(BUILD)/final.odb $(BUILD)/final.gds FORCE
	$(call stamp,$@,$(BUILD)/final.odb $(BUILD)/final.gds $(CONSTRAINTS) $(LAYOUT_SETTINGS) $(VIEWS_SCRIPTS),$(LAYOUT_VERSION))
$(VIEW_FILES) &: $(BUILD)/stamps/views
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	cp $(BUILD)/final.gds $(VIEWS_DIR)/$(TOP).gds
	$(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views.log
	$(LAYOUT) flow/views_antenna.tcl 2>&1 | tee $(BUILD)/logs/views_antenna.log
	for mode in func shift; do \
		for corner in slow fast; do \
			VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(LAYOUT) flow/views_model.tcl 2>&1 \
				| tee $(BUILD)/logs/views_model_$${mode}_$$corner.log; \
		done; \
	done
	for mode in func shift; do \
		VIEWS_MODE=$$mode $(LAYOUT) flow/views_sdc.tcl 2>&1 | tee $(BUILD)/logs/views_sdc_$$mode.log; \
	done

# Load every view and write the summary, each load run to its end
VIEWS_LOGS ?= $(BUILD)/logs/views_check
VIEWS_TIMING = sta -no_splash -exit flow/views_timing.tcl
define views_check
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	VIEWS_DIR=$(1) $(LAYOUT) flow/views_check.tcl > $(VIEWS_LOGS)/models.log 2>&1 || status=1; \
	for corner in slow fast; do \
		for mode in func shift; do \
			VIEWS_DIR=$(1) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(VIEWS_TIMING) \
				> $(VIEWS_LOGS)/timing_$${corner}_$$mode.log 2>&1 || status=1; \
		done; \
	done; \
	VIEWS_DIR=$(1) VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_NETLIST=$(1)/$(TOP)_physical.v $(VIEWS_TIMING) \
		> $(VIEWS_LOGS)/timing_physical.log 2>&1 || status=1; \
	grep -h '^views: .*\(loaded\|FAIL\)' $(VIEWS_LOGS)/*.log || status=1; \
	tclsh flow/views_summary.tcl $(1) $(TOP) "$(VIEW_NAMES)" $(VIEWS_LOGS)/*.log || status=1; \
	exit $$status
endef
views: $(VIEW_FILES)
	$(call views_check,$(VIEWS_DIR))

# The load check alone, on views in another folder
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)
views-load:
	$(call views_check,$(VIEWS_CHECK_DIR))

# The load check must fail on a cut abstract, a cut parasitics file, a constraint that names a missing pin and a
# slow model under a fast model's name. The antenna step must fail on port cells without antenna figures, and the
# load check on an abstract pin without its gate area.
VIEWS_FAULTS_DIR = $(BUILD)/faults/views
VIEWS_ANTENNA_FAULTS_DIR = $(BUILD)/faults/views_antenna
VIEWS_ANTENNA_FAULT = sed '/^  PIN mac_valid$$/,/^  END mac_valid$$/{/ANTENNAGATEAREA/d}' $(VIEWS_DIR)/$(TOP).lef
views-fault: $(VIEW_FILES)
	rm -rf $(VIEWS_FAULTS_DIR) $(VIEWS_ANTENNA_FAULTS_DIR)
	mkdir -p $(VIEWS_FAULTS_DIR) $(VIEWS_ANTENNA_FAULTS_DIR)
	cp -l $(VIEW_FILES) $(VIEWS_FAULTS_DIR)/
	rm $(addprefix $(VIEWS_FAULTS_DIR)/$(TOP),.lef _fast.spef _shift.sdc _shift_fast.lib)
	head -n 1000 $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_FAULTS_DIR)/$(TOP).lef
	head -c 30000000 $(VIEWS_DIR)/$(TOP)_fast.spef > $(VIEWS_FAULTS_DIR)/$(TOP)_fast.spef
	{ cat $(VIEWS_DIR)/$(TOP)_shift.sdc; echo 'set_false_path -to [get_pins u_ring/missing_q/D]'; } > $(VIEWS_FAULTS_DIR)/$(TOP)_shift.sdc
	cp $(VIEWS_DIR)/$(TOP)_shift_slow.lib $(VIEWS_FAULTS_DIR)/$(TOP)_shift_fast.lib
	! $(MAKE) --no-print-directory views-load VIEWS_CHECK_DIR=$(VIEWS_FAULTS_DIR) VIEWS_LOGS=$(VIEWS_FAULTS_DIR)/logs \
		> $(VIEWS_FAULTS_DIR)/check.log 2>&1
	grep -x 'views: $(TOP).lef FAIL' $(VIEWS_FAULTS_DIR)/check.log
	grep -x 'views: $(TOP)_slow.lib loaded' $(VIEWS_FAULTS_DIR)/check.log
	grep -x 'views: FAIL $(TOP)_shift_fast.lib: library $(TOP)_shift_slow_[^,]*, not $(TOP)_shift_fast_\*' $(VIEWS_FAULTS_DIR)/check.log
	grep -x 'views: $(TOP)_shift_fast.lib FAIL' $(VIEWS_FAULTS_DIR)/check.log
	grep -x 'views: $(TOP)_fast.spef FAIL' $(VIEWS_FAULTS_DIR)/check.log
	grep -x 'views: $(TOP)_shift.sdc FAIL' $(VIEWS_FAULTS_DIR)/check.log
	grep -x 'views: $(TOP)_slow.spef loaded' $(VIEWS_FAULTS_DIR)/check.log
	cp -l $(VIEWS_DIR)/$(TOP).gds $(filter %.lib,$(VIEW_FILES)) $(VIEWS_ANTENNA_FAULTS_DIR)/
	$(VIEWS_ANTENNA_FAULT) > $(VIEWS_ANTENNA_FAULTS_DIR)/$(TOP).lef
	FAULT_OUT=$(VIEWS_ANTENNA_FAULTS_DIR)/final.odb $(LAYOUT) tests/checks/bad_pin_antenna.tcl \
		> $(VIEWS_ANTENNA_FAULTS_DIR)/bad_antenna.log 2>&1
	! VIEWS_ODB=$(VIEWS_ANTENNA_FAULTS_DIR)/final.odb VIEWS_DIR=$(VIEWS_ANTENNA_FAULTS_DIR) $(LAYOUT) flow/views_antenna.tcl \
		> $(VIEWS_ANTENNA_FAULTS_DIR)/antenna.log 2>&1
	grep -x 'views: FAIL $(TOP).lef: mac_valid: gate .*/A (sg13g2_[a-z0-9_]*_bare) has no ANTENNAGATEAREA' $(VIEWS_ANTENNA_FAULTS_DIR)/antenna.log
	grep -x 'views: FAIL $(TOP).lef: dfe_valid: driver .*/X (sg13g2_[a-z0-9_]*_bare) has no ANTENNADIFFAREA' $(VIEWS_ANTENNA_FAULTS_DIR)/antenna.log
	$(VIEWS_ANTENNA_FAULT) | cmp - $(VIEWS_ANTENNA_FAULTS_DIR)/$(TOP).lef
	! VIEWS_DIR=$(VIEWS_ANTENNA_FAULTS_DIR) $(LAYOUT) flow/views_check.tcl > $(VIEWS_ANTENNA_FAULTS_DIR)/check.log 2>&1
	grep -x 'views: FAIL $(TOP).lef: pin mac_valid has ANTENNAGATEAREA none, not one on Metal[34]' $(VIEWS_ANTENNA_FAULTS_DIR)/check.log
	grep -x 'views: FAIL 1 faults in $(TOP).lef' $(VIEWS_ANTENNA_FAULTS_DIR)/check.log
	@echo "views-fault: the load check failed on each faulty view, and the antenna step on cells without figures"

# Liberty port arcs against release 2.0's views, whose folder REFERENCE_VIEWS names
# REFERENCE_TOP names the earlier views' top where it differs, as for the 135 MHz grade against nizwa_tx's views
# built in the same tree. Every arc must be there in both. A new layout moves the delays, which the table reports for each pin and
# sign-off holds to the port budgets, so the release comparison sets no limit on them.
.PHONY: arcs-release arcs-release-fault
ARCS_COMPARE = python3 scripts/compare_arcs.py --ports '*' --unclocked scan_en test_mode
arcs-release: $(VIEW_FILES)
	@test -n "$(REFERENCE_VIEWS)" || { echo "arcs-release: FAIL, set REFERENCE_VIEWS to 2.0's views folder"; exit 1; }
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ARCS_COMPARE) --limit 0 --before $(REFERENCE_VIEWS) --after $(VIEWS_DIR) --top $(TOP) \
		$(if $(REFERENCE_TOP),--before-top $(REFERENCE_TOP)) \
		--report $(BUILD)/reports/arcs-release.txt 2>&1 | tee $(BUILD)/logs/arcs_release.log

# The comparison must fail on views with one arc dropped, and with its default limit of 0.1 ns on one delay table
# moved by 0.2 ns
ARCS_FAULT_DIR = $(FAULTS_DIR)/arcs
arcs-release-fault: $(VIEW_FILES)
	rm -rf $(ARCS_FAULT_DIR)
	python3 tests/checks/bad_arcs.py --views $(VIEWS_DIR) --output $(ARCS_FAULT_DIR)/views --top $(TOP)
	! $(ARCS_COMPARE) --before $(VIEWS_DIR) --after $(ARCS_FAULT_DIR)/views --top $(TOP) > $(ARCS_FAULT_DIR)/check.log 2>&1
	grep -E "^arcs: FAIL slow: dfe_q\[5\] has arcs " $(ARCS_FAULT_DIR)/check.log
	grep -E '^arcs: FAIL fast: dfe_i\[0\] cell_rise changes by \+0\.2[0-9]+ ns, over 0.1 ns$$' $(ARCS_FAULT_DIR)/check.log
	@echo "arcs-release-fault: the comparison failed on the faulty views"

# Strict antenna deck on the final GDS
# The kit's own deck passes a net whose driver only a higher metal joins, so a stricter copy of it is made at
# run time and must find no marker.
.PHONY: antenna-deck antenna-deck-fault
ANTENNA_DECK = python3 scripts/antenna_deck.py --threads $(THREADS)
antenna-deck: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ANTENNA_DECK) --gds $(BUILD)/final.gds --top $(TOP) --work $(BUILD)/antenna_deck \
		--report $(BUILD)/reports/antenna-deck.txt 2>&1 | tee $(BUILD)/logs/antenna_deck.log

# The deck must fail on an inverter whose input carries a long wire and no diode
antenna-deck-fault:
	@mkdir -p $(FAULTS_DIR)/antenna
	$(PYTHON_EXE) tests/checks/bad_antenna.py $(PLATFORM_GDS) $(FAULTS_DIR)/antenna/antenna_fault.gds
	! $(ANTENNA_DECK) --gds $(FAULTS_DIR)/antenna/antenna_fault.gds --top antenna_fault \
		--work $(FAULTS_DIR)/antenna/work > $(FAULTS_DIR)/antenna/check.log 2>&1
	grep -E '^antenna deck: Ant.b_Metal1 2 markers, worst ratio [0-9.]+$$' $(FAULTS_DIR)/antenna/check.log
	grep -E '^antenna deck: FAIL, [0-9]+ markers' $(FAULTS_DIR)/antenna/check.log
	@echo "antenna-deck-fault: the deck failed on the faulty layout"

# Integration figures
# Each reads what the build folder holds and writes its table to $(BUILD)/reports.
.PHONY: spectrum spectrum-fault metal-density clock-report
spectrum:
	@mkdir -p $(BUILD)/logs
	python3 scripts/spectrum.py --build $(BUILD) --jobs $(THREADS) 2>&1 | tee $(BUILD)/logs/spectrum.log
# The fault run puts the compared clip level at zero, where the largest excess over it cannot be read
spectrum-fault:
	@mkdir -p $(FAULTS_DIR)/spectrum
	! python3 scripts/spectrum.py --case single --above-rms -100 --build $(FAULTS_DIR)/spectrum --jobs $(THREADS) \
		> $(FAULTS_DIR)/spectrum/check.log 2>&1
	grep -E '^spectrum: unclipped output rms [0-9.]+ over [0-9]+ samples, clip level 0 100 dB below it$$' \
		$(FAULTS_DIR)/spectrum/check.log
	grep -E '^spectrum: FAIL, largest excess over clip level 0 at rms-100dB with one pass cannot be read' \
		$(FAULTS_DIR)/spectrum/check.log
	@echo "spectrum-fault: the spectrum failed on a clip level of zero"
metal-density:
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/metal_density.py --gds $(BUILD)/final.gds --top $(TOP) --threads $(THREADS) \
		--report $(BUILD)/reports/metal-density.txt --kit-run $(BUILD)/metal_density 2>&1 | tee $(BUILD)/logs/metal_density.log
clock-report:
	@mkdir -p $(BUILD)/logs
	rm -f $(BUILD)/reports/clock-report.txt
	for corner in slow fast; do \
		CLOCK_CORNER=$$corner $(LAYOUT) scripts/clock_report.tcl > $(BUILD)/logs/clock_report_$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/logs/clock_report_$$corner.log; echo "clock report: FAIL at $$corner"; exit 1; }; \
	done
	cat $(BUILD)/reports/clock-report.txt
	@grep -q . $(BUILD)/reports/clock-report.txt && echo "clock report: PASS"

# The report must fail on a copy of the final layout whose tx_clk port is cut from its tree
CLOCK_FAULT_DIR = $(FAULTS_DIR)/clock_report
.PHONY: clock-report-fault
clock-report-fault: $(BUILD)/final.odb $(BUILD)/final.spef
	rm -rf $(CLOCK_FAULT_DIR)
	mkdir -p $(CLOCK_FAULT_DIR)
	FAULT=clock FAULT_ODB=$(BUILD)/final.odb FAULT_OUT=$(CLOCK_FAULT_DIR)/final.odb $(LAYOUT) tests/checks/bad_layout.tcl \
		> $(CLOCK_FAULT_DIR)/bad_layout.log 2>&1
	! CLOCK_CORNER=slow CLOCK_ODB=$(CLOCK_FAULT_DIR)/final.odb CLOCK_SPEF=$(BUILD)/final.spef \
		CLOCK_TABLE=$(CLOCK_FAULT_DIR)/clock-report.txt $(LAYOUT) scripts/clock_report.tcl > $(CLOCK_FAULT_DIR)/check.log 2>&1
	grep -x 'clock report: FAIL, no setup skew for tx_clk in report_clock_skew:' $(CLOCK_FAULT_DIR)/check.log
	@echo "clock-report-fault: the report failed on a layout whose tx_clk port is cut from its tree"

# Current density of the supply grid and the signal nets
# Sign-off's IR check leaves a current file for each supply net in SIGNOFF_ANALYSIS, with the instance powers that
# it was solved with and the workload's activity. The widths and cuts come from the final database, and the power
# at each corner from the final DEF with that activity and sign-off's typical parasitics.
.PHONY: current-density current-density-fault
SIGNOFF_ANALYSIS ?= build/signoff/analysis_$(TOP)
DENSITY_DIR = $(BUILD)/current_density
DENSITY_CORNERS = slow typ fast
DENSITY_SPEF ?= $(SIGNOFF_ANALYSIS)/parasitics/typ_1p20V_25C.spef
CURRENT_DENSITY = python3 scripts/current_density.py --lef $(PLATFORM_LEF)/sg13g2_tech.lef
current-density:
	@mkdir -p $(DENSITY_DIR) $(BUILD)/logs $(BUILD)/reports
	rm -f $(BUILD)/reports/current-density.txt $(DENSITY_DIR)/*.tsv
	@for file in $(SIGNOFF_ANALYSIS)/ir/VDD.current.csv $(SIGNOFF_ANALYSIS)/ir/VSS.current.csv $(DENSITY_SPEF) \
		$(SIGNOFF_ANALYSIS)/activity/activity.tcl $(BUILD)/final.odb $(BUILD)/final.def; do \
		test -s $$file || { echo "current density: FAIL, $$file is missing"; exit 1; }; \
	done
	DENSITY_ODB=$(BUILD)/final.odb DENSITY_GEOMETRY=$(DENSITY_DIR)/geometry.tsv $(LAYOUT) scripts/current_density.tcl 2>&1 \
		| tee $(BUILD)/logs/current_density_geometry.log
	for corner in $(DENSITY_CORNERS); do \
		CORNER_NAME=$$corner CORNER_DEF=$(BUILD)/final.def CORNER_SPEF=$(DENSITY_SPEF) \
			CORNER_ACTIVITY=$(SIGNOFF_ANALYSIS)/activity/activity.tcl CORNER_TABLE=$(DENSITY_DIR)/corner_$$corner.tsv \
			openroad -exit -no_splash -threads $(THREADS) scripts/corner_power.tcl > $(BUILD)/logs/corner_power_$$corner.log 2>&1 \
			|| { tail -n 20 $(BUILD)/logs/corner_power_$$corner.log; echo "current density: FAIL at the $$corner corner"; exit 1; }; \
		grep '^corner power: ' $(BUILD)/logs/corner_power_$$corner.log; \
	done
	$(CURRENT_DENSITY) --geometry $(DENSITY_DIR)/geometry.tsv --ir $(SIGNOFF_ANALYSIS)/ir \
		--corners $(foreach corner,$(DENSITY_CORNERS),$(DENSITY_DIR)/corner_$(corner).tsv) --top $(TOP) \
		--layout $(BUILD)/final.odb --report $(BUILD)/reports/current-density.txt 2>&1 | tee $(BUILD)/logs/current_density.log

# The check must fail on a small case whose Metal5 stripe carries more than its limit, and on the same case with a
# segment moved off the stripe
DENSITY_CASE = tests/cases/current_density
DENSITY_FAULT_DIR = $(FAULTS_DIR)/current_density
DENSITY_CASE_CHECK = $(CURRENT_DENSITY) --geometry $(DENSITY_CASE)/geometry.tsv --top density_case --layout $(DENSITY_CASE) \
	--corners $(foreach corner,$(DENSITY_CORNERS),$(DENSITY_CASE)/corner_$(corner).tsv)
current-density-fault:
	rm -rf $(DENSITY_FAULT_DIR)
	mkdir -p $(DENSITY_FAULT_DIR)/moved
	! $(DENSITY_CASE_CHECK) --ir $(DENSITY_CASE) > $(DENSITY_FAULT_DIR)/over.log 2>&1
	grep -x 'current density: OVER, VDD Metal5 wire in grid 1.4583 mA against 1.000 mA at 0.50 um wide at (1.10, 9.25)' \
		$(DENSITY_FAULT_DIR)/over.log
	grep -x 'current density: FAIL, 1 segment is over the limit' $(DENSITY_FAULT_DIR)/over.log
	cp $(DENSITY_CASE)/VDD.tcl $(DENSITY_FAULT_DIR)/moved/
	sed 's/^Metal5,1.1000,9.2500,Metal5,19.0000,9.2500,/Metal5,1.1000,9.2500,Metal5,19.0000,12.2500,/' \
		$(DENSITY_CASE)/VDD.current.csv > $(DENSITY_FAULT_DIR)/moved/VDD.current.csv
	! cmp -s $(DENSITY_CASE)/VDD.current.csv $(DENSITY_FAULT_DIR)/moved/VDD.current.csv
	! $(DENSITY_CASE_CHECK) --ir $(DENSITY_FAULT_DIR)/moved > $(DENSITY_FAULT_DIR)/moved.log 2>&1
	grep -x 'current density: FAIL, VDD: no Metal5 of the net under the segment (1.10, 9.25) to (19.00, 12.25)' \
		$(DENSITY_FAULT_DIR)/moved.log
	@echo "current-density-fault: the check failed on a stripe over its limit and on a segment off the stripe"

# Timing with metal fill
# FILL_SHAPES is the fill as a GDS on the layer map's fill datatypes (the fill alone or the filled layout), or
# as the rectangle list that scripts/fill_rectangles.py writes. The small extraction test runs first, since
# the model rests on it.
.PHONY: fill-timing fill-timing-fault
LAYER_MAP = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/sg13g2.map
FILL_SHAPES ?= $(BUILD)/fill.gds
FILL_WORK = $(BUILD)/fill_timing
FILL_RECTANGLES = $(if $(filter %.gds %.GDS,$(FILL_SHAPES)),$(FILL_WORK)/fill_rectangles.txt,$(FILL_SHAPES))
FILL_EXTRACTION_TEST = $(LAYOUT) tests/fill/fill_extraction.tcl
fill-timing: $(FILL_SHAPES)
	@mkdir -p $(BUILD)/logs $(FILL_WORK)
	rm -rf $(FILL_WORK)/results $(FILL_WORK)/reports $(BUILD)/reports/fill-timing.txt
	date +%s > $(FILL_WORK)/started
	$(FILL_EXTRACTION_TEST) 2>&1 | tee $(BUILD)/logs/fill_extraction.log
	$(if $(filter %.gds %.GDS,$(FILL_SHAPES)),$(PYTHON_EXE) scripts/fill_rectangles.py --gds $(FILL_SHAPES) --top $(TOP) \
		--layer-map $(LAYER_MAP) --output $(FILL_RECTANGLES) 2>&1 | tee $(BUILD)/logs/fill_rectangles.log)
	FILL_RECTANGLES=$(FILL_RECTANGLES) $(LAYOUT) flow/fill_extract.tcl 2>&1 | tee $(BUILD)/logs/fill_extract.log
	for mode in func shift; do \
		for corner in slow fast; do \
			for state in bare filled; do \
				FILL_TIMING_MODE=$$mode FILL_TIMING_CORNER=$$corner FILL_TIMING_STATE=$$state $(LAYOUT) flow/fill_timing.tcl \
					2>&1 | tee $(BUILD)/logs/fill_timing_$${mode}_$${corner}_$$state.log; \
			done; \
		done; \
	done
	FILL_RECTANGLES=$(FILL_RECTANGLES) FILL_SHAPES=$(FILL_SHAPES) tclsh flow/fill_table.tcl 2>&1 | tee $(BUILD)/logs/fill_table.log

# The model and the extraction checks must fail on a neighbour off its place, on a fill that touches no wire
# and on a cut list, and the table on a negative slack with fill
FILL_FAULTS_DIR = $(BUILD)/faults/fill
fill-timing-fault: $(FILL_SHAPES)
	rm -rf $(FILL_FAULTS_DIR)
	mkdir -p $(FILL_FAULTS_DIR)
	! FILL_TEST_FAULT=far FILL_TIMING_WORK=$(FILL_FAULTS_DIR)/far $(FILL_EXTRACTION_TEST) > $(FILL_FAULTS_DIR)/far.log 2>&1
	grep 'fill extraction: FAIL, n1 beside VSS differs from n1 beside a signal net' $(FILL_FAULTS_DIR)/far.log
	$(if $(filter %.gds %.GDS,$(FILL_SHAPES)),$(PYTHON_EXE) scripts/fill_rectangles.py --gds $(FILL_SHAPES) --top $(TOP) \
		--layer-map $(LAYER_MAP) --output $(FILL_RECTANGLES) > $(FILL_FAULTS_DIR)/rectangles.log 2>&1)
	printf 'units 1000\nlayer Metal1 1 4.0\nMetal1 600 600 2600 2600\n' > $(FILL_FAULTS_DIR)/corner.txt
	! FILL_RECTANGLES=$(FILL_FAULTS_DIR)/corner.txt FILL_TIMING_WORK=$(FILL_FAULTS_DIR)/corner $(LAYOUT) flow/fill_extract.tcl \
		> $(FILL_FAULTS_DIR)/corner.log 2>&1
	grep 'fill timing: FAIL, the fill adds .* so extraction did not see it' $(FILL_FAULTS_DIR)/corner.log
	head -n -100 $(FILL_RECTANGLES) > $(FILL_FAULTS_DIR)/cut.txt
	! FILL_RECTANGLES=$(FILL_FAULTS_DIR)/cut.txt FILL_TIMING_WORK=$(FILL_FAULTS_DIR)/cut $(LAYOUT) flow/fill_extract.tcl \
		> $(FILL_FAULTS_DIR)/cut.log 2>&1
	grep 'fill timing: [A-Za-z0-9]* has .* rectangles of .* um2, its header' $(FILL_FAULTS_DIR)/cut.log
	mkdir -p $(FILL_FAULTS_DIR)/negative
	cp -r $(FILL_WORK)/results $(FILL_WORK)/extraction_test $(FILL_WORK)/capacitance.txt $(FILL_FAULTS_DIR)/negative/
	awk '{$$4 = -0.010; print}' $(FILL_WORK)/results/func_slow_filled.txt > $(FILL_FAULTS_DIR)/negative/results/func_slow_filled.txt
	! FILL_TIMING_WORK=$(FILL_FAULTS_DIR)/negative FILL_TIMING_TABLE=$(FILL_FAULTS_DIR)/negative/table.txt \
		FILL_RECTANGLES=$(FILL_RECTANGLES) FILL_SHAPES=$(FILL_SHAPES) tclsh flow/fill_table.tcl > $(FILL_FAULTS_DIR)/negative.log 2>&1
	grep -x 'fill timing: FAIL, negative slack with fill in func slow' $(FILL_FAULTS_DIR)/negative.log
	@echo "fill-timing-fault: the checks failed on each faulty input"

# Glitch noise on the nets where a glitch is a fault
# The nets come from the final database and the couplings from the extraction without fill, which gives the
# larger coupling shares. The limit table is committed, so the check runs no circuit simulation; make
# noise-limits simulates again the receiving inputs of every level's nets. The target is no net over its limit;
# a level that misses it is held to its stated figure (scripts/stated_figures.txt): more nets over at either
# corner fail, as many or fewer give HELD and name the missed target.
.PHONY: noise noise-nets noise-fault noise-limits
CROSSTALK_SPEF_DIR ?= $(BUILD)/crosstalk/extraction
NOISE_ODB ?= $(BUILD)/final.odb
NOISE_WORK = $(BUILD)/noise
NOISE_LIMITS ?= scripts/noise_limits.txt
NOISE_LIBRARIES = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
NOISE_SDC = $(filter-out constraints/nizwa_tx_shift.sdc,$(CONSTRAINTS))
STATED_FIGURES ?= scripts/stated_figures.txt
NOISE_TABLE = python3 scripts/noise_table.py --top $(TOP) --stated $(STATED_FIGURES) --slews $(NOISE_WORK)/slews_fast.txt \
	--limits $(NOISE_LIMITS) --liberty-slow $(NOISE_LIBRARIES)/sg13g2_stdcell_slow_1p08V_125C.lib \
	--liberty-fast $(NOISE_LIBRARIES)/sg13g2_stdcell_fast_1p32V_m40C.lib --sdc $(NOISE_SDC)
noise-nets:
	@mkdir -p $(BUILD)/logs
	NOISE_ODB=$(NOISE_ODB) NOISE_WORK=$(NOISE_WORK) $(LAYOUT) scripts/noise_nets.tcl 2>&1 | tee $(BUILD)/logs/noise_nets.log
	@grep -qx 'noise nets: PASS' $(BUILD)/logs/noise_nets.log
noise: noise-nets
	NOISE_ODB=$(NOISE_ODB) NOISE_SPEF=$(CROSSTALK_SPEF_DIR)/bare_fast.spef NOISE_SLEWS=$(NOISE_WORK)/slews_fast.txt \
		$(LAYOUT) scripts/noise_slews.tcl 2>&1 | tee $(BUILD)/logs/noise_slews.log
	@grep -qx 'noise slews: PASS' $(BUILD)/logs/noise_slews.log
	$(NOISE_TABLE) --nets $(NOISE_WORK)/nets.txt --spef-slow $(CROSSTALK_SPEF_DIR)/bare_slow.spef \
		--spef-fast $(CROSSTALK_SPEF_DIR)/bare_fast.spef --report $(BUILD)/reports/noise.txt --rows $(NOISE_WORK)/rows.txt \
		2>&1 | tee $(BUILD)/logs/noise.log

# The table must fail on a missing extraction, on a line that it cannot read, on a net list without the
# synchronizers' first stages, and on an extraction whose most comfortable first-stage net has one coupling
# raised past its limit. The clean run's rows pick that net, so make noise runs first, pass or fail.
NOISE_FAULTS_DIR = $(FAULTS_DIR)/noise
noise-fault:
	rm -rf $(NOISE_FAULTS_DIR)
	mkdir -p $(NOISE_FAULTS_DIR)
	-$(MAKE) --no-print-directory noise > $(NOISE_FAULTS_DIR)/clean.log 2>&1
	test -s $(NOISE_WORK)/rows.txt
	! $(NOISE_TABLE) --nets $(NOISE_WORK)/nets.txt --spef-slow $(NOISE_FAULTS_DIR)/missing.spef \
		--spef-fast $(CROSSTALK_SPEF_DIR)/bare_fast.spef --report $(NOISE_FAULTS_DIR)/missing.txt > $(NOISE_FAULTS_DIR)/missing.log 2>&1
	grep -x 'noise: FAIL, $(NOISE_FAULTS_DIR)/missing.spef does not exist' $(NOISE_FAULTS_DIR)/missing.log
	sed '0,/^\*CAP$$/s//*CAP\n1 2 3 4 5/' $(CROSSTALK_SPEF_DIR)/bare_slow.spef > $(NOISE_FAULTS_DIR)/garbled.spef
	! $(NOISE_TABLE) --nets $(NOISE_WORK)/nets.txt --spef-slow $(NOISE_FAULTS_DIR)/garbled.spef \
		--spef-fast $(CROSSTALK_SPEF_DIR)/bare_fast.spef --report $(NOISE_FAULTS_DIR)/garbled.txt > $(NOISE_FAULTS_DIR)/garbled.log 2>&1
	grep -E '^noise: FAIL, .*garbled.spef line [0-9]+ cannot be read: 1 2 3 4 5$$' $(NOISE_FAULTS_DIR)/garbled.log
	awk -F '\t' '$$1 == "net" && $$2 == "first stage" {cut[$$3] = 1; next} !($$1 == "load" && $$2 in cut)' \
		$(NOISE_WORK)/nets.txt > $(NOISE_FAULTS_DIR)/nets.txt
	! $(NOISE_TABLE) --nets $(NOISE_FAULTS_DIR)/nets.txt --spef-slow $(CROSSTALK_SPEF_DIR)/bare_slow.spef \
		--spef-fast $(CROSSTALK_SPEF_DIR)/bare_fast.spef --report $(NOISE_FAULTS_DIR)/category.txt \
		> $(NOISE_FAULTS_DIR)/category.log 2>&1
	grep -x 'noise: FAIL, no net in the category first stage in $(NOISE_FAULTS_DIR)/nets.txt' $(NOISE_FAULTS_DIR)/category.log
	python3 tests/checks/bad_noise_spef.py --rows $(NOISE_WORK)/rows.txt --slews $(NOISE_WORK)/slews_fast.txt \
		--spef $(CROSSTALK_SPEF_DIR)/bare_slow.spef --output $(NOISE_FAULTS_DIR)/raised.spef | tee $(NOISE_FAULTS_DIR)/raised.txt
	slow=$$(awk -F '\t' '$$12 == "OVER" && $$3 == "slow" {print $$2}' $(NOISE_WORK)/rows.txt | sort -u | wc -l); \
	fast=$$(awk -F '\t' '$$12 == "OVER" && $$3 == "fast" {print $$2}' $(NOISE_WORK)/rows.txt | sort -u | wc -l); \
	! $(NOISE_TABLE) --nets $(NOISE_WORK)/nets.txt --spef-slow $(NOISE_FAULTS_DIR)/raised.spef \
		--spef-fast $(CROSSTALK_SPEF_DIR)/bare_fast.spef --report $(NOISE_FAULTS_DIR)/raised_report.txt --stated-over $$slow $$fast \
		> $(NOISE_FAULTS_DIR)/raised.log 2>&1 && \
	victim=$$(sed -n 's/^bad noise spef: victim //p' $(NOISE_FAULTS_DIR)/raised.txt) && \
	grep -F "noise: over the limit: first stage $$victim at slow, first-order" $(NOISE_FAULTS_DIR)/raised.log && \
	grep -x "noise: FAIL, $$((slow + 1)) nets over their limits at slow and $$fast at fast, more than the stated $$slow and $$fast" \
		$(NOISE_FAULTS_DIR)/raised.log
	grep -v -E '^$(TOP) +noise_over_fast ' $(STATED_FIGURES) > $(NOISE_FAULTS_DIR)/stated.txt
	! $(NOISE_TABLE) --nets $(NOISE_WORK)/nets.txt --spef-slow $(CROSSTALK_SPEF_DIR)/bare_slow.spef \
		--spef-fast $(CROSSTALK_SPEF_DIR)/bare_fast.spef --report $(NOISE_FAULTS_DIR)/stated_report.txt \
		--stated $(NOISE_FAULTS_DIR)/stated.txt > $(NOISE_FAULTS_DIR)/stated.log 2>&1
	grep -x 'noise: FAIL, $(NOISE_FAULTS_DIR)/stated.txt states no noise_over_fast of $(TOP)' $(NOISE_FAULTS_DIR)/stated.log
	@echo "noise-fault: the table failed on each faulty input"

# Simulate the receiving inputs of every level's glitch-sensitive nets
# NOISE_OTHER_NETS adds the net lists of other layouts, such as the released ones, so that the table covers both.
NOISE_LEVEL_NETS = $(foreach level,nizwa_tx nizwa_tx_2pass nizwa_tx_135 nizwa_tx_tall,build/$(level)/noise/nets.txt)
NOISE_OTHER_NETS ?=
noise-limits:
	+$(OWN_MAKE) noise-nets noise-nets-2pass noise-nets-135 noise-nets-tall
	python3 scripts/noise_limit.py --nets $(NOISE_LEVEL_NETS) $(NOISE_OTHER_NETS) --output $(NOISE_LIMITS) \
		--work build/noise_limits --jobs $(THREADS) 2>&1 | tee build/noise_limits.log


# Crosstalk of the final layout
# Couplings are extracted by net pair from the final database, without fill and with the fill as ground wires,
# and each mode is timed at both corners with the crosstalk window model and with the estimate. Each endpoint's
# crosstalk slack is sign-off's slack less its delta, so sign-off's timing facts of the same layout are read from
# SIGNOFF_ANALYSIS, which make signoff-analysis writes. The glitch noise check on the same extraction follows.
.PHONY: signoff-analysis crosstalk-extraction crosstalk-timing crosstalk crosstalk-fault
SIGNOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
CROSSTALK_WORK = $(BUILD)/crosstalk
CROSSTALK_JOBS ?= 4
CROSSTALK_TABLE = python3 scripts/crosstalk_table.py --corner-names $(SIGNOFF_CORNERS) --top $(TOP)
CROSSTALK_STATED = --stated $(STATED_FIGURES)
signoff-analysis: $(BUILD)/final.gds
	signoff run signoff/$(TOP).toml --only slack,ir --out $(SIGNOFF_ANALYSIS)
crosstalk-extraction: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/logs $(CROSSTALK_WORK)
	rm -rf $(CROSSTALK_WORK)/extraction $(CROSSTALK_WORK)/timing
	$(PYTHON_EXE) scripts/fill_rectangles.py --gds $(BUILD)/fill.gds --top $(TOP) --layer-map $(LAYER_MAP) \
		--output $(CROSSTALK_WORK)/fill_rectangles.txt 2>&1 | tee $(BUILD)/logs/crosstalk_fill.log
	CROSSTALK_WORK=$(CROSSTALK_WORK) FILL_RECTANGLES=$(CROSSTALK_WORK)/fill_rectangles.txt $(LAYOUT) \
		flow/crosstalk_extract.tcl 2>&1 | tee $(BUILD)/logs/crosstalk_extract.log
crosstalk-timing: crosstalk-extraction
	for model in window estimate; do for mode in func shift; do for corner in slow fast; do for state in bare filled; do \
		echo "$$model $$mode $$corner $$state"; \
	done; done; done; done | xargs -P $(CROSSTALK_JOBS) -L 1 bash -c 'CROSSTALK_WORK=$(CROSSTALK_WORK) CROSSTALK_MODEL=$$0 \
		CROSSTALK_MODE=$$1 CROSSTALK_CORNER=$$2 CROSSTALK_STATE=$$3 THREADS=2 $(LAYOUT) scripts/crosstalk_timing.tcl \
		> $(BUILD)/logs/crosstalk_$$0_$$1_$$2_$$3.log 2>&1 || { tail -n 5 $(BUILD)/logs/crosstalk_$$0_$$1_$$2_$$3.log; exit 255; }'
	grep -h "crosstalk timing: .* with crosstalk" $(BUILD)/logs/crosstalk_*.log
crosstalk: crosstalk-timing
	@test -d $(SIGNOFF_ANALYSIS)/timing || { echo "crosstalk: FAIL, no sign-off timing in $(SIGNOFF_ANALYSIS): run make signoff-analysis"; exit 1; }
	status=0; \
	$(CROSSTALK_TABLE) $(CROSSTALK_STATED) --work $(CROSSTALK_WORK) --signoff $(SIGNOFF_ANALYSIS)/timing \
		--report $(BUILD)/reports/crosstalk.txt > $(BUILD)/logs/crosstalk_table.log || status=1; \
	grep -E "^(model|window|estimate) |^  (func|shift) |^crosstalk: " $(BUILD)/reports/crosstalk.txt; \
	$(MAKE) --no-print-directory noise || status=1; \
	exit $$status

# The table must pass on sessions whose crosstalk changes nothing, and fail on one window slack turned under the
# level's stated figure, on a missing session and on a stated file without the level's figure
CROSSTALK_FAULT_DIR = $(FAULTS_DIR)/crosstalk
crosstalk-fault:
	rm -rf $(CROSSTALK_FAULT_DIR)
	mkdir -p $(CROSSTALK_FAULT_DIR)
	cp -r $(CROSSTALK_WORK)/timing $(CROSSTALK_FAULT_DIR)/timing
	for folder in $(CROSSTALK_FAULT_DIR)/timing/*; do \
		for table in max min sinks; do cp $$folder/off_$$table.tsv $$folder/on_$$table.tsv; done; \
	done
	$(CROSSTALK_TABLE) $(CROSSTALK_STATED) --work $(CROSSTALK_FAULT_DIR) --signoff $(SIGNOFF_ANALYSIS)/timing \
		--report $(CROSSTALK_FAULT_DIR)/quiet.txt > $(CROSSTALK_FAULT_DIR)/quiet.log 2>&1
	cp $(CROSSTALK_FAULT_DIR)/timing/window_func_slow_bare/on_max.tsv $(CROSSTALK_FAULT_DIR)/quiet_on_max.tsv
	awk -F '\t' -v OFS='\t' 'NR == 1 {$$2 = $$2 - 20} {print}' $(CROSSTALK_FAULT_DIR)/quiet_on_max.tsv \
		> $(CROSSTALK_FAULT_DIR)/timing/window_func_slow_bare/on_max.tsv
	! $(CROSSTALK_TABLE) $(CROSSTALK_STATED) --work $(CROSSTALK_FAULT_DIR) --signoff $(SIGNOFF_ANALYSIS)/timing \
		--report $(CROSSTALK_FAULT_DIR)/negative.txt > $(CROSSTALK_FAULT_DIR)/negative.log 2>&1
	grep -E '^crosstalk: FAIL, window slack -[0-9.]+ ns under the stated (target|[-+][0-9.]+ ns), func slow setup$$' \
		$(CROSSTALK_FAULT_DIR)/negative.txt
	rm $(CROSSTALK_FAULT_DIR)/timing/window_shift_fast_filled/on_min.tsv
	! $(CROSSTALK_TABLE) $(CROSSTALK_STATED) --work $(CROSSTALK_FAULT_DIR) --signoff $(SIGNOFF_ANALYSIS)/timing \
		--report $(CROSSTALK_FAULT_DIR)/missing.txt > $(CROSSTALK_FAULT_DIR)/missing.log 2>&1
	grep -E '^crosstalk: FAIL, .*window_shift_fast_filled/on_min.tsv does not exist$$' $(CROSSTALK_FAULT_DIR)/missing.txt
	grep -v -E '^$(TOP) +window_fast_hold ' $(STATED_FIGURES) > $(CROSSTALK_FAULT_DIR)/stated.txt
	! $(CROSSTALK_TABLE) --stated $(CROSSTALK_FAULT_DIR)/stated.txt --work $(CROSSTALK_WORK) --signoff $(SIGNOFF_ANALYSIS)/timing \
		--report $(CROSSTALK_FAULT_DIR)/stated_report.txt > $(CROSSTALK_FAULT_DIR)/stated.log 2>&1
	grep -x 'crosstalk: FAIL, $(CROSSTALK_FAULT_DIR)/stated.txt states no window_fast_hold of $(TOP)' \
		$(CROSSTALK_FAULT_DIR)/stated_report.txt
	@echo "crosstalk-fault: the table passed on quiet sessions and failed on a window slack under the stated figure, on a missing session and on a missing stated figure"


# Whole sign-off: rebuild to the GDS, then the sign-off command, every project check and the hand-off views
# The frozen footprint check reads the release 2.0 floorplan, so the reference is built first. The checks
# against releases 2.0 and 2.1 are nizwa_tx's alone, and the two-pass derivative's sign-off leaves them out.
# Each step runs to its end, so that one report holds every miss. The project checks, their fault tests, the
# idle power after the clock tree and the strict antenna deck read only built files, so they run beside the
# sign-off command.
.PHONY: signoff final-checks check-faults-all
# The checks run side by side once the layout is built, so each make below takes the layout as it stands
# rather than checking its stages' stamps at the same time as the others. The detailed placement that some
# fault tests start from is not on the way to the GDS, so make signoff builds it first.
LAYOUT_DONE = $(addprefix -o $(BUILD)/,synth.v 1_floorplan.odb 1_floorplan.def 2_scan.odb 3_grid.odb 3_prepare.odb \
	4_gplace.odb 4_gplace.def 4_gplace.v 5_dplace.odb 5_dplace.def 5_dplace.v 6_stitch.odb 6_stitch.def 6_stitch.v \
	scan_chains.txt 7_cts.odb 7_cts.def 7_cts.v 8_groute.odb 9_route.odb 10_eco.odb final.odb final.def final.v \
	final.spef final.gds fill.gds fill_shapes.txt routed.png)
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_ARGS ?=
CHECK_THREADS ?= 4
SIGNOFF_REFERENCE ?= $(REFERENCE_FLOORPLAN)
# Release 2.6 changed the frame and the clip noise, so no earlier netlist matches nizwa_tx's or the two-pass
# derivative's, and the comparisons with releases 2.0, 2.1 and 2.2 are left out of sign-off. runs/released.sha256
# holds each release's netlist.
RELEASE_CHECKS ?=
RELEASE_CHECK_FAULTS ?=
FINAL_CHECKS = fanout stage-depth clip-latency xcheck scan-flush idle-power spares fill-timing views metal-density \
	clock-report $(RELEASE_CHECKS)
final-checks: $(BUILD)/final.gds $(BUILD)/routed.png
	@status=0; \
	for check in $(FINAL_CHECKS); do \
		$(MAKE) --no-print-directory $(LAYOUT_DONE) $$check CHECK_ODB=$(BUILD)/final.odb XCHECK_NETLIST_FILE=$(BUILD)/final.v \
			|| status=1; \
	done; \
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/final.def $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/logs/check_floorplan_final.log \
		|| status=1; \
	exit $$status

# Each check of the final layout must fail on its faulty input
LAYOUT_FAULTS = check-faults spares-fault spares-used-fault gds-xor-fault gds-fill-fault views-fault scan-flush-fault \
	idle-power-fault fill-timing-fault antenna-deck-fault clock-report-fault $(RELEASE_CHECK_FAULTS)
check-faults-all: $(BUILD)/final.gds $(BUILD)/5_dplace.odb
	@status=0; \
	for fault in $(LAYOUT_FAULTS); do \
		$(MAKE) --no-print-directory $(LAYOUT_DONE) $$fault || status=1; \
	done; \
	exit $$status

signoff: $(SIGNOFF_REFERENCE) $(BUILD)/final.gds $(BUILD)/routed.png $(BUILD)/5_dplace.odb $(BUILD)/5_dplace.def
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory $(LAYOUT_DONE) antenna-deck THREADS=$(CHECK_THREADS) \
		> $(BUILD)/logs/antenna_deck_make.log 2>&1 & antenna=$$!; \
	$(MAKE) --no-print-directory $(LAYOUT_DONE) idle-power-cts > $(BUILD)/logs/idle_power_cts_make.log 2>&1 & idle_cts=$$!; \
	{ checks_status=0; \
		$(MAKE) --no-print-directory $(LAYOUT_DONE) final-checks THREADS=$(CHECK_THREADS) > $(BUILD)/logs/final_checks.log 2>&1 \
			|| checks_status=1; \
		$(MAKE) --no-print-directory $(LAYOUT_DONE) check-faults-all THREADS=$(CHECK_THREADS) > $(BUILD)/logs/check_faults.log 2>&1 \
			&& [ $$checks_status -eq 0 ]; } & checks=$$!; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	wait $$antenna || status=1; \
	wait $$idle_cts || status=1; \
	grep -h -E '^[a-z][a-z -]*: (PASS|FAIL)' $(BUILD)/logs/final_checks.log || status=1; \
	grep -h -E '^idle power: (PASS|FAIL)' $(BUILD)/logs/idle_power_cts_make.log || status=1; \
	grep '^antenna deck: ' $(BUILD)/logs/antenna_deck_make.log || status=1; \
	grep -h -E '^[a-z-]+-fault: ' $(BUILD)/logs/check_faults.log || status=1; \
	exit $$status

# Two-pass derivative
# Each target has a twin with the suffix -2pass, which builds or checks nizwa_tx_2pass in its own folder from its
# own source list, description and settings. The checks against releases 2.0 and 2.1 are left out.
TWO_PASS = TOP=nizwa_tx_2pass BUILD=build/nizwa_tx_2pass RTL_LIST=rtl/files_2pass.f DESIGN=design_2pass.json \
	CLIP_PASSES=2 SIGNOFF_REFERENCE= RELEASE_CHECKS= RELEASE_CHECK_FAULTS= DOC_PICTURE=doc/routed_2pass.png
%-2pass: FORCE
	+$(MAKE) --no-print-directory $* $(TWO_PASS)

# A make of another commit or level, without the values that a twin sets
# A twin's values reach every make below it through the make flags and the environment, so they are cleared.
twin_variables = $(foreach word,$(1),$(if $(findstring =,$(word)),$(firstword $(subst =, ,$(word)))))
OWN_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u BUILD_DIR -u LAYOUT_HOOKS -u CROSSTALK_HOOKS \
	$(addprefix -u ,$(sort $(call twin_variables,$(TWO_PASS) $(GRADE_135) $(TALL)))) $(MAKE) --no-print-directory

# nizwa_tx_2pass's netlist against the one that release 2.2's commit builds with its own Makefile, byte for byte,
# for the releases that kept it (2.3 to 2.5). The fault run changes one cell of a copy.
.PHONY: netlist-release-2pass netlist-release-2pass-fault
RELEASE22_REF ?= a886be2
RELEASE22_DIR = $(BUILD_2PASS)/ref22
RELEASE22_NETLIST = $(RELEASE22_DIR)/source/build/nizwa_tx_2pass/synth.v
$(RELEASE22_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify '$(RELEASE22_REF)^{commit}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.2: $(RELEASE22_REF) is commit $$(cat $@)"; fi
$(RELEASE22_NETLIST): $(RELEASE22_DIR)/commit
	rm -rf $(RELEASE22_DIR)/source
	mkdir -p $(RELEASE22_DIR)/source
	git archive --format=tar $$(cat $<) | tar -x -C $(RELEASE22_DIR)/source
	$(OWN_MAKE) -C $(RELEASE22_DIR)/source THREADS=$(THREADS) synth-2pass 2>&1 | tee $(RELEASE22_DIR)/build.log
netlist-release-2pass: synth-2pass $(RELEASE22_NETLIST)
	@mkdir -p $(BUILD_2PASS)/logs
	$(NETLIST_COMPARE) $(RELEASE22_NETLIST) $(BUILD_2PASS)/synth.v 2>&1 | tee $(BUILD_2PASS)/logs/netlist_release.log

# The comparison must fail at the changed line, the first cell of its kind
NETLIST_2PASS_FAULT_DIR = $(BUILD_2PASS)/faults/netlist
netlist-release-2pass-fault: synth-2pass $(RELEASE22_NETLIST)
	@mkdir -p $(NETLIST_2PASS_FAULT_DIR)
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(BUILD_2PASS)/synth.v > $(NETLIST_2PASS_FAULT_DIR)/synth.v
	! $(NETLIST_COMPARE) $(RELEASE22_NETLIST) $(NETLIST_2PASS_FAULT_DIR)/synth.v > $(NETLIST_2PASS_FAULT_DIR)/check.log 2>&1
	line=$$(grep -n -m 1 'sg13g2_nand2_1 ' $(BUILD_2PASS)/synth.v | cut -d: -f1); \
	grep -E "^netlist compare: FAIL, first difference at line $$line: 'sg13g2_nand2_1 .* against 'sg13g2_nand2_2 " \
		$(NETLIST_2PASS_FAULT_DIR)/check.log
	@echo "netlist-release-2pass-fault: the comparison failed on the derivative's netlist with one cell changed"

# 135 MHz grade
# Each target has a twin with the suffix -135, which builds or checks nizwa_tx_135 in its own folder from its own
# source list, description, constraints and settings. The checks against releases 2.0 and 2.1 are left out. The
# grade's sign-off reads nizwa_tx's floorplan as the start of its frozen ports and pin order, so it builds that
# first. The idle power bound is release 2.1's 1.50 mW scaled by the clock, 8.51 / 7.40, since the always-on tree
# and registers switch that much faster.
GRADE_135 = TOP=nizwa_tx_135 BUILD=build/nizwa_tx_135 RTL_LIST=rtl/files_135.f DESIGN=design_135.json \
	CONSTRAINTS="constraints/nizwa_tx_135_crossings.sdc constraints/nizwa_tx_135_func.sdc constraints/nizwa_tx_shift.sdc" \
	SETTINGS="flow/settings.tcl flow/load.tcl flow/frame.tcl flow/settings_135.tcl" \
	SIGNOFF_REFERENCE=frozen-start-135 RELEASE_CHECKS= RELEASE_CHECK_FAULTS= DOC_PICTURE=doc/routed_135.png \
	IDLE_MAX_MW=1.725
%-135: FORCE
	+$(MAKE) --no-print-directory $* $(GRADE_135)

# nizwa_tx's floorplan as the start of the grade's frozen ports and pin order
# It is built with nizwa_tx's own values from any twin. Sign-off reads the start under the grade's top module,
# so the copy takes that name in its DESIGN line and is otherwise nizwa_tx's.
BUILD_135 ?= build/nizwa_tx_135
FROZEN_START_135 = $(BUILD_135)/nizwa_tx_floorplan.def
.PHONY: frozen-start-135
frozen-start-135:
	+$(OWN_MAKE) build/nizwa_tx/1_floorplan.def
	@mkdir -p $(BUILD_135)
	sed '0,/^DESIGN nizwa_tx ;$$/s//DESIGN nizwa_tx_135 ;/' build/nizwa_tx/1_floorplan.def > $(FROZEN_START_135)
	grep -qx 'DESIGN nizwa_tx_135 ;' $(FROZEN_START_135)

# The grade's testbench, coverage and mutants through sign-off
.PHONY: bench-135 mutants-135 bench-135-source bench-135-source-fault
bench-135:
	signoff run signoff/nizwa_tx_135.toml --only lock,design,bench --out build/signoff/bench_135
mutants-135:
	signoff run signoff/nizwa_tx_135.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_135

# The grade's bench, made from the locked one
# The check makes it again and compares it with the committed one, which BENCH_135_COMMITTED names.
BENCH_135_SOURCE_DIR = $(BUILD_135)/bench_source
BENCH_135_COMMITTED ?= tb/nizwa_tx_135_tb.sv
bench-135-source:
	@mkdir -p $(BENCH_135_SOURCE_DIR)
	python3 tb/gen_135_bench.py --out $(BENCH_135_SOURCE_DIR)
	cmp $(BENCH_135_COMMITTED) $(BENCH_135_SOURCE_DIR)/tb/nizwa_tx_135_tb.sv
	@echo "bench-135-source: the grade's bench is what its generator makes"

# The generator must refuse a locked bench that instantiates no nizwa_tx, and the check must fail on a committed
# bench that still instantiates nizwa_tx
BENCH_135_FAULT_DIR = $(BUILD_135)/faults/bench_source
bench-135-source-fault:
	@rm -rf $(BENCH_135_FAULT_DIR)
	@mkdir -p $(BENCH_135_FAULT_DIR)/tb
	sed 's/^  nizwa_tx dut ($$/  nizwa_tx_2pass dut (/' tb/nizwa_tx_tb.sv > $(BENCH_135_FAULT_DIR)/tb/nizwa_tx_tb.sv
	! python3 tb/gen_135_bench.py --source $(BENCH_135_FAULT_DIR) --out $(BENCH_135_FAULT_DIR)/out \
		> $(BENCH_135_FAULT_DIR)/generate.log 2>&1
	grep -x "gen_135_bench: FAIL, tb/nizwa_tx_tb.sv: 0 matches instead of one for 'nizwa_tx dut ('" \
		$(BENCH_135_FAULT_DIR)/generate.log
	sed 's/^  nizwa_tx_135 dut ($$/  nizwa_tx dut (/' tb/nizwa_tx_135_tb.sv > $(BENCH_135_FAULT_DIR)/nizwa_tx_135_tb.sv
	! $(MAKE) --no-print-directory bench-135-source BENCH_135_COMMITTED=$(BENCH_135_FAULT_DIR)/nizwa_tx_135_tb.sv \
		> $(BENCH_135_FAULT_DIR)/check.log 2>&1
	line=$$(grep -n -x '  nizwa_tx_135 dut (' tb/nizwa_tx_135_tb.sv | cut -d: -f1); \
	grep -E "nizwa_tx_135_tb.sv differ: (byte|char) [0-9]+, line $$line$$" $(BENCH_135_FAULT_DIR)/check.log
	@echo "bench-135-source-fault: the generator and the check failed on each faulty bench"

# Tall derivative
# Each target has a twin with the suffix -tall, which builds or checks nizwa_tx_tall in its own folder from its own
# source list, description and settings, with nizwa_tx's constraints. Its netlist must equal nizwa_tx's but for the
# top module's name, which takes the place of the checks against releases 2.0 and 2.1. Its sign-off reads
# nizwa_tx's floorplan as the start of its frozen ports, and its port arcs are compared with nizwa_tx's views.
TALL = TOP=nizwa_tx_tall BUILD=build/nizwa_tx_tall RTL_LIST=rtl/files_tall.f DESIGN=design_tall.json \
	SETTINGS="flow/settings.tcl flow/load.tcl flow/frame.tcl flow/settings_tall.tcl" SIGNOFF_REFERENCE=frozen-start-tall \
	RELEASE_CHECKS=netlist-tall RELEASE_CHECK_FAULTS=netlist-tall-fault DOC_PICTURE=doc/routed_tall.png IDLE_MAX_MW=1.50 \
	REFERENCE_VIEWS=build/nizwa_tx/views REFERENCE_TOP=nizwa_tx
%-tall: FORCE
	+$(MAKE) --no-print-directory $* $(TALL)

# Port arcs against nizwa_tx's views, built in the same tree, whose layout is release 2.1's
.PHONY: arcs-release-tall
arcs-release-tall: FORCE
	+$(OWN_MAKE) build/nizwa_tx/views/nizwa_tx.lef
	+$(MAKE) --no-print-directory arcs-release $(TALL)

# nizwa_tx's floorplan as the start of the derivative's frozen ports
# It is built with nizwa_tx's own values from any twin, and takes the derivative's module name in its DESIGN line.
BUILD_TALL ?= build/nizwa_tx_tall
FROZEN_START_TALL = $(BUILD_TALL)/nizwa_tx_floorplan.def
.PHONY: frozen-start-tall
frozen-start-tall:
	+$(OWN_MAKE) build/nizwa_tx/1_floorplan.def
	@mkdir -p $(BUILD_TALL)
	sed '0,/^DESIGN nizwa_tx ;$$/s//DESIGN nizwa_tx_tall ;/' build/nizwa_tx/1_floorplan.def > $(FROZEN_START_TALL)
	grep -qx 'DESIGN nizwa_tx_tall ;' $(FROZEN_START_TALL)

# The derivative's testbench, coverage and mutants through sign-off
.PHONY: bench-tall mutants-tall bench-tall-source bench-tall-source-fault
bench-tall:
	signoff run signoff/nizwa_tx_tall.toml --only lock,design,bench --out build/signoff/bench_tall
mutants-tall:
	signoff run signoff/nizwa_tx_tall.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_tall

# The derivative's bench, made from the locked one
# The check makes it again and compares it with the committed one, which BENCH_TALL_COMMITTED names.
BENCH_TALL_SOURCE_DIR = $(BUILD_TALL)/bench_source
BENCH_TALL_COMMITTED ?= tb/nizwa_tx_tall_tb.sv
bench-tall-source:
	@mkdir -p $(BENCH_TALL_SOURCE_DIR)
	python3 tb/gen_135_bench.py --level tall --out $(BENCH_TALL_SOURCE_DIR)
	cmp $(BENCH_TALL_COMMITTED) $(BENCH_TALL_SOURCE_DIR)/tb/nizwa_tx_tall_tb.sv
	@echo "bench-tall-source: the derivative's bench is what its generator makes"

# The generator must refuse a locked bench that instantiates no nizwa_tx, and the check must fail on a committed
# bench that still instantiates nizwa_tx
BENCH_TALL_FAULT_DIR = $(BUILD_TALL)/faults/bench_source
bench-tall-source-fault:
	@rm -rf $(BENCH_TALL_FAULT_DIR)
	@mkdir -p $(BENCH_TALL_FAULT_DIR)/tb
	sed 's/^  nizwa_tx dut ($$/  nizwa_tx_2pass dut (/' tb/nizwa_tx_tb.sv > $(BENCH_TALL_FAULT_DIR)/tb/nizwa_tx_tb.sv
	! python3 tb/gen_135_bench.py --level tall --source $(BENCH_TALL_FAULT_DIR) --out $(BENCH_TALL_FAULT_DIR)/out \
		> $(BENCH_TALL_FAULT_DIR)/generate.log 2>&1
	grep -x "gen_135_bench: FAIL, tb/nizwa_tx_tb.sv: 0 matches instead of one for 'nizwa_tx dut ('" \
		$(BENCH_TALL_FAULT_DIR)/generate.log
	sed 's/^  nizwa_tx_tall dut ($$/  nizwa_tx dut (/' tb/nizwa_tx_tall_tb.sv > $(BENCH_TALL_FAULT_DIR)/nizwa_tx_tall_tb.sv
	! $(MAKE) --no-print-directory bench-tall-source BENCH_TALL_COMMITTED=$(BENCH_TALL_FAULT_DIR)/nizwa_tx_tall_tb.sv \
		> $(BENCH_TALL_FAULT_DIR)/check.log 2>&1
	line=$$(grep -n -x '  nizwa_tx_tall dut (' tb/nizwa_tx_tall_tb.sv | cut -d: -f1); \
	grep -E "nizwa_tx_tall_tb.sv differ: (byte|char) [0-9]+, line $$line$$" $(BENCH_TALL_FAULT_DIR)/check.log
	@echo "bench-tall-source-fault: the generator and the check failed on each faulty bench"

# The derivative's netlist against nizwa_tx's
# Both are synthesized in this tree, each with its own values, and must be equal byte for byte once nizwa_tx's top
# module takes the derivative's name. The fault runs change one cell of a copy, which must fail at its line, and
# compare without the renaming, which must fail at the module line.
.PHONY: netlist-tall netlist-tall-inputs netlist-tall-fault
NETLIST_TALL_DIR = $(BUILD_TALL)/netlist
NETLIST_TALL = $(NETLIST_COMPARE) --module nizwa_tx=nizwa_tx_tall build/nizwa_tx/synth.v
netlist-tall-inputs:
	+$(OWN_MAKE) build/nizwa_tx/synth.v
	+$(OWN_MAKE) synth $(TALL)
netlist-tall: netlist-tall-inputs
	@mkdir -p $(NETLIST_TALL_DIR)
	$(NETLIST_TALL) $(BUILD_TALL)/synth.v 2>&1 | tee $(NETLIST_TALL_DIR)/check.log
netlist-tall-fault: netlist-tall-inputs
	@rm -rf $(NETLIST_TALL_DIR)/faults
	@mkdir -p $(NETLIST_TALL_DIR)/faults
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(BUILD_TALL)/synth.v > $(NETLIST_TALL_DIR)/faults/cell.v
	! $(NETLIST_TALL) $(NETLIST_TALL_DIR)/faults/cell.v > $(NETLIST_TALL_DIR)/faults/cell.log 2>&1
	line=$$(grep -n -m 1 'sg13g2_nand2_1 ' $(BUILD_TALL)/synth.v | cut -d: -f1); \
	grep -E "^netlist compare: FAIL, first difference at line $$line: 'sg13g2_nand2_1 .* against 'sg13g2_nand2_2 " \
		$(NETLIST_TALL_DIR)/faults/cell.log
	! $(NETLIST_COMPARE) build/nizwa_tx/synth.v $(BUILD_TALL)/synth.v > $(NETLIST_TALL_DIR)/faults/name.log 2>&1
	grep -E "^netlist compare: FAIL, first difference at line 2: 'module nizwa_tx\(.* against 'module nizwa_tx_tall\(" \
		$(NETLIST_TALL_DIR)/faults/name.log
	@echo "netlist-tall-fault: the comparison failed on a changed cell and without the module's new name"

# Released macros against their checksums
# runs/released.sha256 holds the checksums of each released macro's netlist, floorplan, final DEF and GDS, the GDS
# without its date stamps. Continuous integration compares the netlists and floorplans, which it builds anyway;
# make release-compare compares all four once the layouts are built.
.PHONY: released-inputs released-check released-check-fault release-compare gds-digest-fault
RELEASED_LIST = runs/released.sha256
RELEASED_TOPS = nizwa_tx nizwa_tx_2pass nizwa_tx_135 nizwa_tx_tall
RELEASED_FILES ?= synth.v 1_floorplan.def
RELEASED_CHECK = python3 scripts/check_released.py --checksums $(RELEASED_LIST)
released-inputs:
	+$(OWN_MAKE) $(addprefix build/nizwa_tx/,$(RELEASED_FILES))
	+$(OWN_MAKE) $(addprefix build/nizwa_tx_2pass/,$(RELEASED_FILES)) $(TWO_PASS)
	+$(OWN_MAKE) $(addprefix build/nizwa_tx_135/,$(RELEASED_FILES)) $(GRADE_135)
	+$(OWN_MAKE) $(addprefix build/nizwa_tx_tall/,$(RELEASED_FILES)) $(TALL)
released-check: released-inputs
	@mkdir -p build/released
	$(RELEASED_CHECK) --build build --files $(RELEASED_FILES) 2>&1 | tee build/released/check.log
release-compare:
	+$(MAKE) --no-print-directory released-check RELEASED_FILES="synth.v 1_floorplan.def final.def final.gds"

# The check must fail on a floorplan with one row moved, naming that file alone, and on a build folder without it
RELEASED_FAULT_DIR = build/released/faults
released-check-fault: released-inputs
	rm -rf $(RELEASED_FAULT_DIR)
	mkdir -p $(addprefix $(RELEASED_FAULT_DIR)/build/,$(RELEASED_TOPS)) $(RELEASED_FAULT_DIR)/missing/nizwa_tx
	for top in $(RELEASED_TOPS); do \
		cp build/$$top/synth.v build/$$top/1_floorplan.def $(RELEASED_FAULT_DIR)/build/$$top/; \
	done
	sed '0,/^ROW \([^ ]*\) CoreSite [0-9]* /s//ROW \1 CoreSite 0 /' build/nizwa_tx_135/1_floorplan.def \
		> $(RELEASED_FAULT_DIR)/build/nizwa_tx_135/1_floorplan.def
	! cmp -s build/nizwa_tx_135/1_floorplan.def $(RELEASED_FAULT_DIR)/build/nizwa_tx_135/1_floorplan.def
	! $(RELEASED_CHECK) --build $(RELEASED_FAULT_DIR)/build --files synth.v 1_floorplan.def \
		> $(RELEASED_FAULT_DIR)/row.log 2>&1
	grep -E '^released check: nizwa_tx_135/1_floorplan.def FAIL, [0-9a-f]{16} against the release' $(RELEASED_FAULT_DIR)/row.log
	grep -x 'released check: FAIL, 1 of 8 files differ from their release' $(RELEASED_FAULT_DIR)/row.log
	! $(RELEASED_CHECK) --build $(RELEASED_FAULT_DIR)/missing --files synth.v > $(RELEASED_FAULT_DIR)/missing.log 2>&1
	grep -x 'released check: FAIL, 4 of 4 files differ from their release' $(RELEASED_FAULT_DIR)/missing.log
	@echo "released-check-fault: the check failed on a moved row and on missing netlists"

# The digest must be equal for one layout written twice, seconds apart, whose date stamps differ, and for the same
# layout with its boxes written in the other order, and must differ for one with a box moved
GDS_DIGEST_FAULT_DIR = $(FAULTS_DIR)/gds_digest
gds-digest-fault:
	rm -rf $(GDS_DIGEST_FAULT_DIR)
	mkdir -p $(GDS_DIGEST_FAULT_DIR)
	$(PYTHON_EXE) tests/checks/small_gds.py $(GDS_DIGEST_FAULT_DIR)/first.gds
	sleep 2
	$(PYTHON_EXE) tests/checks/small_gds.py $(GDS_DIGEST_FAULT_DIR)/second.gds
	$(PYTHON_EXE) tests/checks/small_gds.py $(GDS_DIGEST_FAULT_DIR)/reversed.gds --reverse
	$(PYTHON_EXE) tests/checks/small_gds.py $(GDS_DIGEST_FAULT_DIR)/moved.gds --move
	! cmp -s $(GDS_DIGEST_FAULT_DIR)/first.gds $(GDS_DIGEST_FAULT_DIR)/second.gds
	cd $(GDS_DIGEST_FAULT_DIR) && python3 $(CURDIR)/scripts/gds_digest.py first.gds second.gds reversed.gds moved.gds \
		> digests.txt
	cat $(GDS_DIGEST_FAULT_DIR)/digests.txt
	test "$$(head -n 3 $(GDS_DIGEST_FAULT_DIR)/digests.txt | cut -c1-64 | sort -u | wc -l)" = 1
	test "$$(cut -c1-64 $(GDS_DIGEST_FAULT_DIR)/digests.txt | sort -u | wc -l)" = 2
	! python3 scripts/gds_digest.py $(GDS_DIGEST_FAULT_DIR)/digests.txt > $(GDS_DIGEST_FAULT_DIR)/unread.log 2>&1
	grep -E '^gds digest: FAIL, .*digests.txt: ' $(GDS_DIGEST_FAULT_DIR)/unread.log
	@echo "gds-digest-fault: one layout written twice and in another order gave one digest, a moved box another, and a text file none"

# Released levels in continuous integration
# Their flows, equivalence and mutants ran at their releases and stay out. CI builds their netlists and
# floorplans for the checksum comparison, and runs sign-off's lock with the design check, since a run that judges
# nothing fails where no locked copy lies beside the checkout, and its early check on the synthesized netlist.
.PHONY: lock-design ci-released ci-released-2pass ci-released-135 ci-level
lock-design:
	signoff run signoff/$(TOP).toml --only lock,design --out build/signoff/lock_$(TOP)
ci-released: lock-design $(BUILD)/synth.v $(BUILD)/1_floorplan.def early
ci-released-2pass: FORCE
	+$(MAKE) --no-print-directory ci-released $(TWO_PASS) EARLY_DEF=build/nizwa_tx_2pass/synth.v
ci-released-135: FORCE
	+$(MAKE) --no-print-directory ci-released $(GRADE_135) EARLY_DEF=build/nizwa_tx_135/synth.v

# A level that CI places, through global placement with its checks, equivalence and the floorplan check
ci-level: ci-flow equivalence early floorplan-check floorplan-check-fault

# The test command of continuous integration
# The model's data are made first, since the benches read them. Each level then runs in a make of its own, side by
# side, so that no two makes build in one folder, and the comparisons across levels follow, one at a time.
# CI_JOBS make jobs of up to THREADS threads each, with sign-off's mutants on SIGNOFF_JOBS, fill about 15 cores.
CI_JOBS ?= 4
CI_SOURCES = cases-check cases-check-2pass cases-edges-fault
CI_LEVELS = $(CI_MAIN) bench-tall bench-tall-source bench-tall-source-fault ci-level-tall \
	bench-2pass-source bench-2pass-source-fault bench-135-source bench-135-source-fault ci-released-2pass ci-released-135 \
	gds-digest-fault current-density-fault
CI_ACROSS = netlist-tall netlist-tall-fault released-check released-check-fault
.PHONY: ci-levels
ci-levels: $(CI_LEVELS)
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_SOURCES) && \
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-levels && \
	$(MAKE) --no-print-directory -j 1 $(CI_ACROSS) && \
	echo "ci: every check passed in $$(( ($$(date +%s) - start) / 60 )) min"
