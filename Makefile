# ----------------------------------------------------------------------------
# Makefile
# MSRX build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := synth

include tools/tools.mk

BUILD        := build
PLATFORM_DIR := $(BUILD)/platform/asap7
STAMP        = $(PYTHON) flow/inputs.py stamp
export PLATFORM_DIR THREADS

# Release 1.2's final DEF files and LEFs (run R18), whose LEFs every grade
# keeps
RELEASE_1_2_SUMS := runs/release_1.2.md5

# Speed grades. The main grade (1.0 GHz) builds in $(BUILD) from the
# constraints in flow/constraints. GRADE=g1100 builds the 1.1 GHz grade in
# $(BUILD)/g1100, from the same files read behind flow/constraints/g1100,
# and signs it off under signoff/msrx_*_g1100.toml.
GRADES         := g1100
GRADE          ?=
LEVEL_BUILD    := $(if $(GRADE),$(BUILD)/$(GRADE),$(BUILD))
SDC_DIR        := flow/constraints$(if $(GRADE),/$(GRADE))
SIGNOFF_SUFFIX := $(if $(GRADE),_$(GRADE))
PORT_DIR       := $(LEVEL_BUILD)/port
PORT_14_DIR    := $(LEVEL_BUILD)/port_1.4
TOP_DIR        := $(LEVEL_BUILD)/top
PORT_SDC       := $(SDC_DIR)/msrx_port_func.sdc
TOP_SDC        := $(SDC_DIR)/msrx_top_func.sdc
TOP_SHIFT_SDC  := $(SDC_DIR)/msrx_top_shift.sdc
export GRADE

# Both levels of each grade are laid out afresh inside release 1.2's
# outlines, ports and pins, the partition taking its pins from release
# 1.2's shape (flow/shapes). Hold is repaired in both modes, and both levels
# add a slew and hold repair on the routed, extracted layout at SS and FF in
# both modes, since release 1.2's thinnest hold (SS, shift mode) came from
# the gap between the global route's estimate and the routed wires.
# Hand-off views come from the finished layout.
PORT_VIEW_STAGE := 5_finish
PORT_SHIFT_SDC  := $(SDC_DIR)/msrx_port_shift.sdc
PORT_PIN_DEF    := flow/shapes/msrx_port_1.2.def
ROUTE_ECO       := 1
PORT_SETTINGS   := flow/port/settings$(if $(GRADE),_$(GRADE)).tcl
TOP_SETTINGS    := flow/top/settings$(if $(GRADE),_$(GRADE)).tcl

-include flow/flow.mk
include checks/checks.mk

.PHONY: FORCE
FORCE:

# Each stage's stamp holds a hash of its inputs and is rewritten only when
# that hash changes, so a new date alone redoes nothing.

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

PLATFORM_STAMP := $(BUILD)/platform/inputs.stamp

$(PLATFORM_STAMP): FORCE
	@$(STAMP) $@ flow/setup_platform.py --value "$(FLOW_HOME)"

$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	$(PYTHON) flow/setup_platform.py --out $(PLATFORM_DIR)
	touch $@

.PHONY: setup
setup: $(PLATFORM_DIR)/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

PORT_FILES     := $(shell $(PYTHON) flow/inputs.py files designs/msrx_port.json)
TOP_FILES      := $(shell $(PYTHON) flow/inputs.py files design.json)
PORT_SDC_FILES := $(wildcard flow/constraints/common.sdc flow/constraints/msrx_port*.sdc \
                  $(if $(GRADE),$(SDC_DIR)/grade.sdc $(SDC_DIR)/msrx_port*.sdc))
TOP_SDC_FILES  := $(wildcard flow/constraints/common.sdc flow/constraints/msrx_top*.sdc \
                  $(if $(GRADE),$(SDC_DIR)/grade.sdc $(SDC_DIR)/msrx_top*.sdc))

PORT_SYNTH     := $(LEVEL_BUILD)/port/synth
TOP_SYNTH      := $(LEVEL_BUILD)/top/synth

# synthesize(folder, top, files, functional sdc, black boxes, resets, views)
define synthesize
	mkdir -p $(1)
	SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOX="$(5)" \
	SYNTH_RESETS="$(6)" SYNTH_VIEWS="$(7)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    $(SYNTH_RUN) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	printf 'source %s\n' $(abspath $(4)) > $(1)/$(2).sdc
	$(SYNTH_SUMMARY) $(1)/synth.log
endef

$(PORT_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ $(PORT_FILES) $(PORT_SDC_FILES) $(SYNTH_SCRIPT) --value "$(SYNTH) $(SYNTH_PARAMETERS)"

$(PORT_SYNTH)/msrx_port.v: $(PORT_SYNTH)/inputs.stamp $(PLATFORM_DIR)/config.mk
	$(call synthesize,$(PORT_SYNTH),msrx_port,$(PORT_FILES),$(PORT_SDC),,rst_n)

# The partition stays a black box, timed by the slow view of the partition
# without its clock entry once one exists (flow/flow.mk, PORT_14_DIR)
PORT_SLOW_VIEW := $(wildcard $(PORT_14_DIR)/views/msrx_port_SS.lib)

$(TOP_SYNTH)/inputs.stamp: FORCE
	@$(STAMP) $@ $(TOP_FILES) $(TOP_SDC_FILES) $(SYNTH_SCRIPT) $(PORT_SLOW_VIEW) --value "$(SYNTH)"

$(TOP_SYNTH)/msrx_top.v: $(TOP_SYNTH)/inputs.stamp $(PLATFORM_DIR)/config.mk
	$(call synthesize,$(TOP_SYNTH),msrx_top,$(TOP_FILES),$(TOP_SDC),msrx_port,rst_n ahb_hresetn,$(PORT_SLOW_VIEW))

.PHONY: synth synth-port synth-top
synth: synth-port synth-top
synth-port: $(PORT_SYNTH)/msrx_port.v
synth-top: $(TOP_SYNTH)/msrx_top.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR   := $(LEVEL_BUILD)/equiv
EQUIV_PORT  = $(EQUIV_RUN) --top msrx_port --clock clk --constant scan_en=0 --constant scan_mode=0 \
              --libraries $(PORT_SYNTH)/libraries.txt --stages $(PORT_SYNTH)/stages
PLACED_PORT  = $(PORT_DIR)/2_place

$(EQUIV_DIR)/port/passed: $(PORT_SYNTH)/msrx_port.v
	$(EQUIV_PORT) --work $(EQUIV_DIR)/port --netlist $< $(PORT_FILES)
	touch $@

# The placed netlist has its chains stitched, so the scan outputs are
# compared in neither design and the tap cells are dropped.
$(EQUIV_DIR)/placed/msrx_port.v: $(PLACED_PORT)/2_place.odb
	mkdir -p $(@D)
	DEF=$(PLACED_PORT)/2_place.def NETLIST=$@ $(PNR) $(PNR_FLAGS) $(PNR_NETLIST) > $(@D)/netlist.log 2>&1 \
	    || (tail -20 $(@D)/netlist.log; exit 1)

$(EQUIV_DIR)/port_placed/passed: $(EQUIV_DIR)/placed/msrx_port.v $(PORT_SYNTH)/msrx_port.v
	$(EQUIV_PORT) --work $(EQUIV_DIR)/port_placed --netlist $< --remove-port scan_out \
	    --ignore-cell TAPCELL_ASAP7_75t_R $(PORT_FILES)
	touch $@

.PHONY: equiv-port equiv-port-placed
equiv-port: $(EQUIV_DIR)/port/passed
equiv-port-placed: $(EQUIV_DIR)/port_placed/passed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF    := signoff
PORT_FINAL := $(PORT_DIR)/final/msrx_port.def $(PORT_DIR)/final/msrx_port.gds
TOP_FINAL  := $(TOP_DIR)/final/msrx_top.def $(TOP_DIR)/final/msrx_top.gds

.PHONY: signoff port-corner-views signoff-grade signoff-grade-port signoff-grade-top space-check space-check-bad

# Space for a whole release run (make release), measured on run R22: its
# build folder held 12.0 GB after make signoff and both hand-offs (du -s),
# and its four sign-off folders, which the release checks repeat in folders
# of their own, 7.9 GB of that. 12.0 + 7.9 = 19.9 GB, and a quarter more for
# the runs' temporary files: 25 GB.
SPACE_NEEDED_GB ?= 25

space-check:
	@mkdir -p $(BUILD)/
	@free=$$(df --output=avail -B1G $(BUILD)/ | tail -n 1 | tr -d ' '); \
	if [ "$$free" -lt $(SPACE_NEEDED_GB) ]; then \
	    echo "space-check: FAIL: $$free GB free under $(BUILD)/, a whole run needs $(SPACE_NEEDED_GB) GB (run R22)"; \
	    exit 1; \
	fi; \
	echo "space-check: $$free GB free under $(BUILD)/, a whole run needs $(SPACE_NEEDED_GB) GB (run R22)"

# The check on a demand that no disk meets
space-check-bad:
	@mkdir -p $(BUILD)/
	@if $(MAKE) --no-print-directory space-check SPACE_NEEDED_GB=1000000 > $(BUILD)/space_check_bad.log 2>&1; then \
	    cat $(BUILD)/space_check_bad.log; echo "space-check passed a bad case"; exit 1; \
	elif ! grep -q "space-check: FAIL: .* a whole run needs 1000000 GB" $(BUILD)/space_check_bad.log; then \
	    cat $(BUILD)/space_check_bad.log; echo "space-check failed, but not on the planted demand"; exit 1; \
	else \
	    cat $(BUILD)/space_check_bad.log; echo "space-check rejected the bad case, as it should"; \
	fi

# Release 1.7 at the main grade and each speed grade, with their checks. A
# project check that fails does not stop the next grade; the target still
# fails at its end.
signoff: space-check
	$(MAKE) signoff-grade
	status=0; $(MAKE) checks || status=1; \
	for grade in $(GRADES); do \
	    $(MAKE) GRADE=$$grade signoff-grade || exit 1; \
	    $(MAKE) GRADE=$$grade checks || status=1; \
	done; \
	test $$status -eq 0 || { echo "signoff: a project check failed, see each grade's checks line"; exit 1; }

# One session for each corner, so the fast view keeps its own clock-to-output
port-corner-views:
	$(MAKE) port-views CORNER=FF
	$(MAKE) port-views CORNER=TT
	$(MAKE) port-views CORNER=SS

# A grade: both levels inside release 1.2's outlines, ports and pins, with
# each level's LEF equal to release 1.2's (run R18's checksums)
signoff-grade: signoff-grade-top

signoff-grade-port: setup synth-port
	$(MAKE) port-1.4
	$(MAKE) $(PORT_FINAL)
	$(MAKE) port-corner-views
	cd $(LEVEL_BUILD) && grep ' port/views' $(abspath $(RELEASE_1_2_SUMS)) | md5sum -c
	$(SIGNOFF) run signoff/msrx_port$(SIGNOFF_SUFFIX).toml --record -j $(THREADS)

signoff-grade-top: signoff-grade-port
	$(MAKE) $(TOP_FINAL) $(TOP_DIR)/views/msrx_top_SS.lib
	cd $(LEVEL_BUILD) && grep ' top/views' $(abspath $(RELEASE_1_2_SUMS)) | md5sum -c
	$(MAKE) check-bump-sources
	$(SIGNOFF) run signoff/msrx_top$(SIGNOFF_SUFFIX).toml --record -j $(THREADS)

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------

# One release from a clean checkout and an empty build folder, with nothing
# done by hand: make signoff (both grades, both levels, --record, and each
# grade's checks), the hand-off of each grade, the release bars at both
# levels of both grades (each in a folder of its own under
# $(BUILD)/release, so that the recorded sign-off folders stay), the
# documents' tables and pictures, and the proofs. The proofs (make proofs,
# then make proof-status, whose undecided proofs are reported and do not
# stop the run) go on beside the release checks, which run one at a time;
# their log is printed at the end. A failed make signoff (a failed sign-off
# stops it, a failed project check only at its end) does not stop the
# steps after it, and the release still fails at the end. Thread counts are
# pinned: they enter every stage's stamp, and run R22 used 8.
RELEASE_THREADS  := 8
RELEASE_RUN      ?= R31
RELEASE_CONFIGS  := msrx_port msrx_top $(foreach grade,$(GRADES),msrx_port_$(grade) msrx_top_$(grade))

.PHONY: release release-checks release-documents release-proofs
release:
	rm -f $(BUILD)/release_signoff.failed
	$(MAKE) THREADS=$(RELEASE_THREADS) signoff || touch $(BUILD)/release_signoff.failed
	$(MAKE) THREADS=$(RELEASE_THREADS) handoff
	set -e; for grade in $(GRADES); do $(MAKE) THREADS=$(RELEASE_THREADS) GRADE=$$grade handoff; done
	$(MAKE) THREADS=$(RELEASE_THREADS) release-documents
	$(MAKE) THREADS=$(RELEASE_THREADS) release-proofs > $(BUILD)/release_proofs.log 2>&1 & proofs=$$!; \
	checks=0; $(MAKE) THREADS=$(RELEASE_THREADS) release-checks || checks=$$?; \
	status=0; wait $$proofs || status=$$?; \
	echo "=== proofs"; cat $(BUILD)/release_proofs.log; \
	echo "release checks exit $$checks, proofs exit $$status"; \
	if [ -e $(BUILD)/release_signoff.failed ]; then echo "release: make signoff failed"; fi; \
	test $$checks -eq 0 && test $$status -eq 0 && test ! -e $(BUILD)/release_signoff.failed

release-proofs:
	$(MAKE) proofs
	-$(MAKE) proof-status

# Every release check runs; the closing line counts them
release-checks:
	@passed=0; failed=0; for config in $(RELEASE_CONFIGS); do \
	    echo "=== release $$config"; \
	    if $(SIGNOFF) run signoff/$$config.toml --release --out $(BUILD)/release/$$config -j $(THREADS) \
	           > $(BUILD)/release_$$config.log 2>&1; then \
	        tail -n 1 $(BUILD)/release_$$config.log; passed=$$((passed + 1)); \
	    else \
	        tail -n 8 $(BUILD)/release_$$config.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "release checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

release-documents:
	$(MAKE) doc-images
	$(MAKE) release-tables RELEASE_TABLE_RUN=$(RELEASE_RUN)
	$(MAKE) power-tables POWER_TABLE_RUN=$(RELEASE_RUN)

# ----------------------------------------------------------------------------
# Models and depth runs
# ----------------------------------------------------------------------------

.PHONY: model bench-depths proofs unit
model:
	$(MAKE) -C model/murphi

# The merge bound of the counter bank, and the trace that shows the bound
# check failing at 24 merges; the gated register file wrapper against the
# ungated one, and the gate on the wrong enable that the proof must reject
#
# head_in_raw: the partition with and without the reset of head_in's run
# register, both copies on release 1.3's ungated register file wrapper,
# which the gate proof shows equal to the gated one; it passes when it finds
# the difference on desc_data while desc_valid is 0.
#
# head_in_cone_prove: the same comparison on the cone of head_in's run
# register, with the cone's state compared, by k-induction without a bound.
proofs:
	$(MAKE) -C tests/proofs bound_128 bound_32 reach_24 gate_scan_low gate_scan_free gate_wrong_enable \
	    head_in_raw head_in_cone_prove WORK=$(abspath $(BUILD))/proofs

# head_in_valid (data compared only with its valid, to depth 24) and
# head_in_prove (the same without a bound) have never finished. This target
# runs both side by side for PROOF_MINUTES and prints how far each got; it
# fails unless both pass.
PROOF_MINUTES ?= 60
.PHONY: proof-status
proof-status:
	sh tests/proofs/status.sh $(abspath $(BUILD))/proofs $(PROOF_MINUTES) valid prove

bench-depths:
	bash tests/run_depths.sh

# The SA counters across 2^32, from a counter row preloaded in the model
unit:
	sh tests/unit/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-port-bench ci-top-bench ci-port-early ci-top-early
ci-port-bench:
	$(SIGNOFF) run signoff/msrx_port.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/port_bench -j $(THREADS)

ci-top-bench:
	$(SIGNOFF) run signoff/msrx_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_bench -j $(THREADS)

ci-port-early: place-port-ci
	$(SIGNOFF) run signoff/msrx_port.toml --early $(PLACED_PORT)/2_place.def --out $(CI_DIR)/port_early -j $(THREADS)

ci-top-early: synth-top
	$(SIGNOFF) run signoff/msrx_top.toml --early $(TOP_SYNTH)/msrx_top.v --out $(CI_DIR)/top_early -j $(THREADS)

CI_STEPS := ci-port-bench ci-top-bench setup synth-port synth-top place-port-ci equiv-port-placed \
            ci-port-early ci-top-early floorplan-check-bad space-check-bad

# Every step runs, and the closing line counts them
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step 2>&1 | tee $(CI_DIR)/$$step.log; then \
	        echo "PASS $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

.PHONY: tools-present
tools-present:
	@for command in $(TOOL_COMMANDS) signoff openroad klayout verilator; do \
	    command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# Generated from the final layouts and scaled for the README
.PHONY: doc-images
doc-images: port-final-picture top-final-picture
	mkdir -p doc/images
	cp $(BUILD)/top/final/msrx_top.png doc/images/msrx_top.png
	cp $(BUILD)/port/final/msrx_port.png doc/images/msrx_port.png
	IMAGE=doc/images/msrx_top.png WIDTH=700 QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/shrink_image.py
	IMAGE=doc/images/msrx_port.png WIDTH=480 QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/shrink_image.py

# Tables of a release: the placed cells of both levels by kind and the worst
# slack by path group, setup at SS and hold at the worst of both corners and
# modes, for each grade, from the stage logs and sign-off runs of one make
# signoff.
RELEASE_TABLE_RUN ?= R22

.PHONY: release-tables view-delta doc-tables

# The outline, pin and supply tables of the integration notes come from the
# top's final DEF, whose outline and pins every release since 1.1 keeps.
PIN_TABLE_RUN ?= R18

doc-tables: release-tables
	$(PYTHON) doc/tables/pin_table.py $(BUILD)/top/final/msrx_top.def doc/tables --run $(PIN_TABLE_RUN) --block msrx_port

release-tables:
	set -e; for grade in main $(GRADES); do \
	    level_build=$(BUILD)$$([ $$grade = main ] || echo /$$grade); \
	    suffix=$$([ $$grade = main ] || echo _$$grade); \
	    $(PYTHON) doc/tables/cell_kinds.py $(BUILD) doc/tables/cell_kinds_$$grade.rst --run $(RELEASE_TABLE_RUN) \
	        --port-stages $$level_build/port --port-final $$level_build/port --top $$level_build/top \
	        --signoff $(BUILD)/signoff --signoff-suffix "$$suffix"; \
	done
	set -e; for level in port top; do \
	    main=$(BUILD)/signoff/msrx_$$level/timing; grade=$(BUILD)/signoff/msrx_$${level}_g1100/timing; \
	    $(PYTHON) doc/tables/slack_groups.py --level msrx_$$level \
	        --caption "Worst setup slack at SS by path group, run $(RELEASE_TABLE_RUN)" \
	        "1.0 GHz=$$main/func/SS/sta.tsv" "1.1 GHz=$$grade/func/SS/sta.tsv" \
	        --rst doc/tables/setup_groups_$$level.rst; \
	    $(PYTHON) doc/tables/slack_groups.py --level msrx_$$level --kind min \
	        --caption "Worst hold slack of both modes and corners by path group, run $(RELEASE_TABLE_RUN)" \
	        "1.0 GHz=$$(echo $$main/{func,shift}/{SS,FF}/sta.tsv | tr ' ' ,)" \
	        "1.1 GHz=$$(echo $$grade/{func,shift}/{SS,FF}/sta.tsv | tr ' ' ,)" \
	        --rst doc/tables/hold_groups_$$level.rst; \
	done

# The hand-off views of each grade against the previous release's, from the
# build folder of that release (built from its own commit), which
# PREVIOUS_BUILD names and in which make handoff left handoff/ and
# g1100/handoff/.
PREVIOUS_RELEASE ?= 1.3
RELEASE          ?= 1.4
PREVIOUS_BUILD   ?=

view-delta:
	test -n "$(PREVIOUS_BUILD)" || (echo "view-delta: PREVIOUS_BUILD is not set"; exit 1)
	set -e; for grade in main $(GRADES); do \
	    sub=$$([ $$grade = main ] || echo $$grade/); \
	    label=$$([ $$grade = main ] && echo "1.0 GHz" || echo "1.1 GHz"); \
	    for design in msrx_port msrx_top; do \
	        $(PYTHON) doc/tables/view_delta.py $(PREVIOUS_BUILD)/$${sub}handoff $(BUILD)/$${sub}handoff \
	            doc/tables/view_delta_release_$${grade}_$${design#msrx_}.rst --design $$design \
	            --labels "$(PREVIOUS_RELEASE), $$label" "$(RELEASE), $$label" --threshold 40; \
	    done; \
	done

# Power by group, current per rail and drop of each grade at line rate
# (this build's sign-off folders) against release 1.4's whole-run figures,
# which runs/power_groups_r22.json keeps from run R22's sign-off folders
POWER_TABLE_RUN ?= R23
POWER_BASELINE  := runs/power_groups_r22.json

.PHONY: power-tables
power-tables:
	set -e; for grade in main $(GRADES); do \
	    suffix=$$([ $$grade = main ] || echo _$$grade); \
	    label=$$([ $$grade = main ] && echo "1.0 GHz" || echo "1.1 GHz"); \
	    $(PYTHON) doc/tables/power_groups.py --baseline "$(POWER_BASELINE):R22 whole run, $$label" \
	        "$(POWER_TABLE_RUN) line rate, $$label=$(BUILD)/signoff/msrx_port$$suffix,$(BUILD)/signoff/msrx_top$$suffix" \
	        --title "Power by group, current and drop at $$label: run R22 over the whole workload run against run $(POWER_TABLE_RUN) at line rate" \
	        --out doc/tables/power_line_rate_$$grade.rst; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty, netlists, the sign-off runs' extracted SPEF, the SDC of
# each mode resolved on the final database, and the scan chain orders of both
# levels, gathered after make signoff. The kit has one set of extraction
# rules, so the three corners' SPEF files are equal.
HANDOFF := $(LEVEL_BUILD)/handoff

.PHONY: handoff
handoff: port-all-views top-all-views port-all-sdc top-all-sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/msrx_port $(HANDOFF)/msrx_top
	set -e; for level in port top; do \
	    design=msrx_$$level; \
	    cp $(LEVEL_BUILD)/$$level/final/$$design.gds $(LEVEL_BUILD)/$$level/final/$$design.v $(HANDOFF)/$$design/; \
	    cp $(LEVEL_BUILD)/$$level/views/$$design.lef $(LEVEL_BUILD)/$$level/views/$${design}_*.lib $(HANDOFF)/$$design/; \
	    cp $(LEVEL_BUILD)/$$level/views/$${design}_*.sdc $(HANDOFF)/$$design/; \
	    cp $(LEVEL_BUILD)/$$level/final/scan_chains.txt $(HANDOFF)/$$design/$${design}_scan_chains.txt; \
	    for corner in SS TT FF; do \
	        cp $(BUILD)/signoff/$${design}$(SIGNOFF_SUFFIX)/parasitics/$$corner.spef $(HANDOFF)/$$design/$${design}_$$corner.spef; \
	    done; \
	done
	cd $(HANDOFF) && md5sum msrx_port/* msrx_top/* > MANIFEST.md5
