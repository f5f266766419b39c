# ----------------------------------------------------------------------------
# checks.mk
# Project checks beyond the sign-off command
# ----------------------------------------------------------------------------

BUILD         ?= build
PLATFORM_DIR  ?= $(BUILD)/platform/asap7
PYTHON        ?= python3
YOSYS         ?= yosys
CHECK_THREADS ?= 3
# A speed grade (GRADE=g1100) has its layouts in $(LEVEL_BUILD), its
# constraints in $(SDC_DIR) and its sign-off runs named with its suffix.
LEVEL_BUILD    ?= $(BUILD)
SDC_DIR        ?= flow/constraints
SIGNOFF_SUFFIX ?=
CHECKS_DIR    := $(LEVEL_BUILD)/checks
CHECK_CASES   := tests/cases

CHECK_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
CHECK_LEF_DIR  = $(PLATFORM_DIR)/lef
CHECK_LEFS     = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(CHECK_LEF_DIR)/fakeregfile_64x64.lef $(CHECK_LEF_DIR)/fakeram7_128x64.lef
MACRO_MODELS   = models/fakeregfile_64x64.sv models/fakeram7_128x64.sv
PORT_INSTANCES = u_port0 u_port1 u_port2 u_port3
WINDOW_MACROS  = A u_replay_update.u_win_a*.u_macro B u_replay_update.u_win_b*.u_macro
TIMING_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS)
TIMING_TOOL    = $(PNR) $(PNR_FLAGS)
TIMING_SESSION = $(TIMING_ENV) $(TIMING_TOOL)

# ----------------------------------------------------------------------------
# Layout inputs
# ----------------------------------------------------------------------------

# Each level is checked on its final layout with the parasitics that sign-off
# extracted, once both exist. Until then it is checked on its newest saved
# database (final, tree or placement) with parasitics estimated from
# placement. The newest is taken, not the latest stage, because a stage that
# a rerun has not reached yet no longer matches the chain list written at
# placement. A level with no database at all fails every check.

# layout_inputs(level, design)
define layout_inputs
$(1)_SAVED     := $$(wildcard $(LEVEL_BUILD)/$(1)/final/$(2).odb $(LEVEL_BUILD)/$(1)/3_cts/3_cts.odb \
                             $(LEVEL_BUILD)/$(1)/2_place/2_place.odb)
$(1)_DATABASE  := $$(if $$($(1)_SAVED),$$(firstword $$(shell ls -t $$($(1)_SAVED))))
$(1)_STAGE     := $$(notdir $$(patsubst %/,%,$$(dir $$($(1)_DATABASE))))
$(1)_EXTRACTED := $$(and $$(wildcard $(LEVEL_BUILD)/$(1)/final/$(2).def), \
                         $$(wildcard $(BUILD)/signoff/$(2)$(SIGNOFF_SUFFIX)/parasitics/SS.spef))
ifneq ($$($(1)_EXTRACTED),)
$(1)_NETLIST   := $(LEVEL_BUILD)/$(1)/final/$(2).v
$(1)_SPEF      := $(BUILD)/signoff/$(2)$(SIGNOFF_SUFFIX)/parasitics/CORNER.spef
$(1)_DEF       := $(LEVEL_BUILD)/$(1)/final/$(2).def
else
$(1)_NETLIST   := $(CHECKS_DIR)/$(1)/$(2).v
$(1)_SPEF      := $(CHECKS_DIR)/$(1)/$(2)_CORNER.spef
$(1)_DEF       := $$($(1)_DATABASE:.odb=.def)
endif
$(1)_CLOCKS    := $$(if $$(filter 2_place,$$($(1)_STAGE)),ideal,propagated)
endef

$(eval $(call layout_inputs,port,msrx_port))
$(eval $(call layout_inputs,top,msrx_top))

PORT_VIEWS      = $(LEVEL_BUILD)/port/views/msrx_port_CORNER.lib
PORT_BLOCK_LEF  = $(LEVEL_BUILD)/port/views/msrx_port.lef
CHECK_ESTIMATED = $(if $(and $(port_EXTRACTED),$(top_EXTRACTED)),,--estimated)

# The flow's databases are read, never made: no check names them as a
# prerequisite, so running a check cannot start a stage of the flow.
# layout_views(level, design, environment)
define layout_views
	@database=$($(1)_DATABASE); out=$(CHECKS_DIR)/$(1); \
	if [ -z "$($(1)_EXTRACTED)" ] && [ ! $$out/$(2)_SS.spef -nt $$database ]; then \
	    echo "checks: netlist and estimated parasitics of $$database"; mkdir -p $$out; \
	    DATABASE=$$database NETLIST=$$out/$(2).v SPEF=$$out/$(2).spef $(3) $(TIMING_SESSION) \
	        checks/layout_views.tcl > $$out/layout_views.log 2>&1 || (tail -20 $$out/layout_views.log; exit 1); \
	fi
endef

.PHONY: check-layouts
check-layouts:
	@test -n "$(port_STAGE)" || (echo "checks: no partition layout in $(LEVEL_BUILD)/port"; exit 1)
	@test -n "$(top_STAGE)" || (echo "checks: no top layout in $(LEVEL_BUILD)/top"; exit 1)
	$(call layout_views,port,msrx_port,)
	$(call layout_views,top,msrx_top,BLOCK_VIEWS=$(PORT_VIEWS))
	@echo "checks: partition from $(port_STAGE), top from $(top_STAGE)$(if $(CHECK_ESTIMATED), with estimated parasitics)"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

CELL_MODELS := $(CHECKS_DIR)/cells/cells.v
CELL_LIBS    = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
PORT_CHAINS  = $(LEVEL_BUILD)/port/final/scan_chains.txt
TOP_CHAINS   = $(LEVEL_BUILD)/top/final/scan_chains.txt

# Functional models of every cell, from the typical Liberty files
$(CELL_MODELS): $(CELL_LIBS)
	@test -n "$(CELL_LIBS)" || (echo "checks: no cell Liberty in $(CHECK_LIB_DIR)"; exit 1)
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	    write_verilog -noattr $@" > /dev/null

# The simulator command comes from tools/tools.mk and takes the bench's top
# module, then the file list.
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
             --simulator "$(SIM_NETLIST) scan_shift_tb"

.PHONY: check-simulator check-scan check-scan-port check-scan-top check-scan-bad
check-simulator:
	@test -n "$(SIM_NETLIST)" || (echo "checks: SIM_NETLIST is not set in tools/tools.mk"; exit 1)

check-scan-port check-scan-top check-scan-bad: THREADS = $(CHECK_THREADS)

check-scan: check-scan-port check-scan-top

check-scan-port: check-simulator check-layouts $(CELL_MODELS)
	$(SCAN_SHIFT) --top msrx_port --netlist $(port_NETLIST) --chains $(PORT_CHAINS) --work $(CHECKS_DIR)/scan/port

check-scan-top: check-simulator check-layouts $(CELL_MODELS)
	$(SCAN_SHIFT) --top msrx_top --netlist $(top_NETLIST) $(port_NETLIST) --chains $(TOP_CHAINS) \
	    --partition-chains $(PORT_CHAINS) --partition-copies 4 --work $(CHECKS_DIR)/scan/top

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

TOP_MODES = func=$(SDC_DIR)/msrx_top_func.sdc shift=$(SDC_DIR)/msrx_top_shift.sdc

.PHONY: check-flat-timing
check-flat-timing: check-layouts
	$(TIMING_ENV) $(PYTHON) checks/flat_timing.py --tool "$(TIMING_TOOL)" --top msrx_top \
	    --top-netlist $(top_NETLIST) --top-spef $(top_SPEF) \
	    --partition-netlist $(port_NETLIST) --partition-spef $(port_SPEF) --partition-views $(PORT_VIEWS) \
	    --instances $(PORT_INSTANCES) --sdc $(TOP_MODES) --clocks $(top_CLOCKS) $(CHECK_ESTIMATED) \
	    --report $(BUILD)/signoff/msrx_top$(SIGNOFF_SUFFIX)/report.json --work $(CHECKS_DIR)/flat

# ----------------------------------------------------------------------------
# Window read cycle and clock spread
# ----------------------------------------------------------------------------

# timing_script(script, log, environment)
define timing_script
	mkdir -p $(dir $(2))
	$(3) $(TIMING_SESSION) $(1) > $(2) 2>&1 || (grep -v '^read ' $(2) | tail -30; exit 1)
	grep -E '^(window_path|clock_spread|clock_pins):' $(2)
endef

PORT_TIMING = TOP=msrx_port TOP_NETLIST=$(port_NETLIST) TOP_SPEF=$(port_SPEF) \
              SDC=$(SDC_DIR)/msrx_port_func.sdc CLOCKS=$(port_CLOCKS)
FLAT_TIMING = TOP=msrx_top TOP_NETLIST=$(top_NETLIST) TOP_SPEF=$(top_SPEF) \
              PARTITION_NETLIST=$(port_NETLIST) PARTITION_SPEF=$(port_SPEF) \
              PARTITION_INSTANCES="$(PORT_INSTANCES)" SDC=$(SDC_DIR)/msrx_top_func.sdc \
              CLOCKS=$(top_CLOCKS)

# The window table is written into the specification. Name the layout run
# that it was timed on whenever the layouts change.
WINDOW_TABLE  = doc/window_read$(SIGNOFF_SUFFIX).rst
WINDOW_RUN   ?= R24

.PHONY: check-window-path check-clock-spread
check-window-path: check-layouts
	$(call timing_script,checks/window_path.tcl,$(CHECKS_DIR)/window/window_path.log,\
	    $(PORT_TIMING) CORNERS=SS WINDOW_MACROS="$(WINDOW_MACROS)" WINDOW_TABLE=$(WINDOW_TABLE) \
	    WINDOW_RUN=$(WINDOW_RUN))

# The clock spread check times each mode in one session at SS and FF, since
# the macros' aims are set at SS and scaled to FF by the registers' insertion.
# It reads the aims from the settings that laid each level out; the shift
# mode replaces FLAT_TIMING's functional SDC with its own and keeps the
# functional period for the register spread.
SPREAD_SETTINGS = TOP_SETTINGS=$(or $(TOP_SETTINGS),flow/top/settings.tcl) \
                  PORT_SETTINGS=$(or $(PORT_SETTINGS),flow/port/settings.tcl)
SPREAD_TIMING   = $(FLAT_TIMING) $(SPREAD_SETTINGS) CORNERS="SS FF"
# The grade's clk period in ps, as its constraints set it
FUNC_PERIOD    := $(or $(if $(GRADE),$(shell sed -n 's/^set clk_period *//p' $(SDC_DIR)/grade.sdc)),1000)

check-clock-spread: check-layouts
	$(call timing_script,checks/clock_spread.tcl,$(CHECKS_DIR)/spread/func.log,$(SPREAD_TIMING) MODE=func)
	$(call timing_script,checks/clock_spread.tcl,$(CHECKS_DIR)/spread/shift.log,\
	    $(SPREAD_TIMING) MODE=shift SDC=$(SDC_DIR)/msrx_top_shift.sdc FUNC_PERIOD=$(FUNC_PERIOD))

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# The transition at the four partition clk pins in the top's layout, flat,
# at each corner and mode (TT only on sign-off's extracted parasitics, since
# the estimates are written at SS and FF), one session each, against the
# range that the integration notes promise for the pin (section 8.6), in ps.
# The range runs from the fastest edge at FF to the slowest at SS that the
# trial top layouts of both grades gave on sign-off's extracted wires (7.2
# to 23.8 ps at 1.0 GHz, 6.8 to 22.1 ps at 1.1 GHz), rounded outward. The
# partition's own driving cell gives 7.7 to 8.1 ps at FF and 15.3 to
# 17.0 ps at SS at the pin, inside it.
PORT_CLOCK_RANGE ?= 6.0 25.0
CLOCK_PIN_TIMING  = $(FLAT_TIMING) CLOCK_PIN_RANGE="$(PORT_CLOCK_RANGE)"

# clock_pins(corner, mode)
define clock_pins
	$(call timing_script,checks/clock_pins.tcl,$(CHECKS_DIR)/clock_pins/$(2)_$(1).log,\
	    $(CLOCK_PIN_TIMING) CORNERS=$(1) MODE=$(2) SDC=$(SDC_DIR)/msrx_top_$(2).sdc)
endef

.PHONY: check-clock-pins
check-clock-pins: check-layouts
	$(call clock_pins,SS,func)
	$(call clock_pins,FF,func)
	$(call clock_pins,SS,shift)
	$(call clock_pins,FF,shift)
	$(if $(top_EXTRACTED),$(call clock_pins,TT,func))
	$(if $(top_EXTRACTED),$(call clock_pins,TT,shift))

# ----------------------------------------------------------------------------
# Utilization, SLVT share and partition placement
# ----------------------------------------------------------------------------

.PHONY: check-layout-targets
check-layout-targets: check-layouts
	$(PYTHON) checks/layout_targets.py --lef $(CHECK_LEFS) $(PORT_BLOCK_LEF) \
	    --partition-def $(port_DEF) --partition-netlist $(port_NETLIST) \
	    --top-def $(top_DEF) --top-netlist $(top_NETLIST) --stage $(port_STAGE)

# ----------------------------------------------------------------------------
# Static drop of both levels
# ----------------------------------------------------------------------------

# Sign-off feeds the top's grid at the bump sites that its floorplan stage
# wrote, so the committed list must match the current layout.
BUMP_SITES   = $(LEVEL_BUILD)/top/1_floorplan/bump_sites.txt
BUMP_SOURCES = signoff/msrx_top.bumps.toml
BUMP_BAD     = $(CHECK_CASES)/bump_bad

.PHONY: bump-sources check-bump-sources
bump-sources:
	$(PYTHON) flow/top/bump_sources.py $(BUMP_SITES) $(BUMP_SOURCES)

check-bump-sources:
	$(PYTHON) flow/top/bump_sources.py $(BUMP_SITES) $(BUMP_SOURCES) --check

# The levels' drops add, so the worst of each, taken from sign-off's own
# analysis at its typical corner (0.70 V), must stay within 3% per rail.
DROP_VOLTS     = 0.70
DROP_LIMIT_PCT = 3.0

.PHONY: check-drop-sum
check-drop-sum:
	$(PYTHON) checks/drop_sum.py --partition $(BUILD)/signoff/msrx_port$(SIGNOFF_SUFFIX)/ir --top $(BUILD)/signoff/msrx_top$(SIGNOFF_SUFFIX)/ir \
	    --volts $(DROP_VOLTS) --limit-pct $(DROP_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# The top bench's resets run from unknown registers and memories, with no
# control output unknown once a reset has acted
.PHONY: check-four-state check-four-state-bad
check-four-state: check-simulator
	sh tests/four_state/run.sh

# The bad case runs on a copy of the sources whose descriptor queue's store
# flag has lost its reset
FOUR_STATE_BAD = $(CHECKS_DIR)/bad/four_state

check-four-state-bad: check-simulator | $(CHECKS_DIR)/bad
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl models tb tests tools design.json $(FOUR_STATE_BAD)/
	patch -s -d $(FOUR_STATE_BAD) -p1 < $(CHECK_CASES)/four_state_bad/lost_reset.patch
	$(call expect_failure,four_state,unknown port control output,sh $(FOUR_STATE_BAD)/tests/four_state/run.sh)

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# The [power] from_ns and to_ns of both levels' sign-off configurations must
# equal the traffic phase of their workload runs: the locked bench runs in
# Verilator beside tests/power_window/window_tb.sv with the plusargs that the
# sign-off's activity run gives it (its period plusarg first, as the grade's
# workload string puts it), and the first head and last verdict are read off.
POWER_WINDOW_PERIOD = $(if $(GRADE),+period_ns=0.909 )
POWER_WINDOW        = $(PYTHON) tests/power_window/window.py

.PHONY: check-power-window check-power-window-bad
check-power-window:
	$(POWER_WINDOW) port --plusargs "$(POWER_WINDOW_PERIOD)+test=workload +period_ns=1" \
	    --work $(BUILD)/power_window/port --out $(CHECKS_DIR)/power_window/port.json \
	    --config signoff/msrx_port$(SIGNOFF_SUFFIX).toml
	$(POWER_WINDOW) top --plusargs "$(POWER_WINDOW_PERIOD)+test=workload_uniform +seed=1 +period_ns=1" \
	    --work $(BUILD)/power_window/top --out $(CHECKS_DIR)/power_window/top.json \
	    --config signoff/msrx_top$(SIGNOFF_SUFFIX).toml

# A configuration whose window starts one cycle late, against a saved
# measurement
check-power-window-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,power_window,\[power\] from_ns = ,\
	    $(POWER_WINDOW) port --measured $(CHECK_CASES)/power_window_bad/measured.json \
	    --config $(CHECK_CASES)/power_window_bad/msrx_port.toml)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

CHECKS     := check-scan-port check-scan-top check-flat-timing check-window-path check-clock-spread \
              check-clock-pins check-layout-targets check-bump-sources check-drop-sum check-four-state \
              check-power-window
BAD_CHECKS := check-scan-bad check-flat-timing-bad check-window-path-bad check-clock-spread-bad \
              check-clock-pins-bad check-layout-targets-bad check-bump-sources-bad check-drop-sum-bad \
              check-four-state-bad check-power-window-bad

# Every check runs, and the closing line counts them
# run_all(targets, log folder)
define run_all
	@mkdir -p $(2); passed=0; failed=0; \
	for check in $(1); do \
	    echo "=== $$check"; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $(2)/$$check.log 2>&1; then \
	        tail -3 $(2)/$$check.log; echo "PASS $$check"; passed=$$((passed + 1)); \
	    else \
	        tail -8 $(2)/$$check.log; echo "FAIL $$check"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: checks checks-bad
checks:
	$(call run_all,$(CHECKS),$(CHECKS_DIR)/logs)

checks-bad:
	$(call run_all,$(BAD_CHECKS),$(CHECKS_DIR)/logs)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each target below runs a check on a broken case and passes only when the
# check rejects it for the planted fault, not for a fault of its own run.

# expect_failure(name, expected message, command)
define expect_failure
	@if $(3) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
	    cat $(CHECKS_DIR)/bad/$(1).log; echo "$(1) passed a bad case"; exit 1; \
	elif ! grep -q "$(2)" $(CHECKS_DIR)/bad/$(1).log; then \
	    tail -20 $(CHECKS_DIR)/bad/$(1).log; echo "$(1) failed, but not on the planted fault"; exit 1; \
	else \
	    grep -E 'FAIL|Error' $(CHECKS_DIR)/bad/$(1).log | tail -6; echo "$(1) rejected the bad case, as it should"; \
	fi
endef

COMMA      := ,
SCAN_BAD    = $(CHECK_CASES)/scan_bad
TIMING_BAD  = $(CHECK_CASES)/timing_bad
LAYOUT_BAD  = $(CHECK_CASES)/layout_bad
DROP_BAD    = $(CHECK_CASES)/drop_bad
BAD_TIMING  = TOP=msrx_top TOP_NETLIST=$(TIMING_BAD)/msrx_top.v TOP_SPEF=$(TIMING_BAD)/msrx_top.spef \
              PARTITION_NETLIST=$(TIMING_BAD)/msrx_port.v PARTITION_SPEF=$(TIMING_BAD)/msrx_port.spef \
              PARTITION_INSTANCES="u_port0 u_port1" SDC=$(TIMING_BAD)/msrx_top.sdc CLOCKS=propagated
# The clock spread cases are aimed by the main grade's top settings in any
# grade; their partitions, which have no clock tree, by settings of their own.
MACRO_CLOCK_BAD = $(CHECK_CASES)/macro_clock_bad
BAD_MACRO_CLOCK = TOP=msrx_top TOP_NETLIST=$(MACRO_CLOCK_BAD)/msrx_top.v TOP_SPEF=$(MACRO_CLOCK_BAD)/msrx_top.spef \
                  SDC=$(MACRO_CLOCK_BAD)/msrx_top.sdc CLOCKS=propagated
BAD_SPREAD      = TOP_SETTINGS=flow/top/settings.tcl PORT_SETTINGS=$(MACRO_CLOCK_BAD)/port_settings.tcl \
                  CORNERS="SS FF" MODE=func

$(CHECKS_DIR)/bad:
	mkdir -p $@

check-scan-bad: check-simulator $(CELL_MODELS) | $(CHECKS_DIR)/bad
	$(call expect_failure,scan_shift,1 of 2 chains shift wrongly,\
	    $(SCAN_SHIFT) --top scan_bad --netlist $(SCAN_BAD)/scan_bad.v --chains $(SCAN_BAD)/scan_chains.txt \
	    --work $(CHECKS_DIR)/bad/scan)

check-flat-timing-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,flat_timing,negative slack: setup func SS,\
	    $(TIMING_ENV) $(PYTHON) checks/flat_timing.py --tool "$(TIMING_TOOL)" --top msrx_top \
	    --top-netlist $(TIMING_BAD)/msrx_top.v --top-spef $(TIMING_BAD)/msrx_top.spef \
	    --partition-netlist $(TIMING_BAD)/msrx_port.v --partition-spef $(TIMING_BAD)/msrx_port.spef \
	    --instances u_port0 u_port1 --sdc func=$(TIMING_BAD)/msrx_top.sdc --clocks propagated \
	    --work $(CHECKS_DIR)/bad/flat)

check-window-path-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,window_path,window read cycle fails at SS in copy A,\
	    $(BAD_TIMING) CORNERS=SS WINDOW_MACROS="A u_port0/u_win_a0.u_macro" $(TIMING_SESSION) checks/window_path.tcl)

# One case of each fault, each of which must not trip the other kind
check-clock-spread-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,clock_spread,register clock spread over its limit: clk at SS,\
	    $(BAD_TIMING) $(BAD_SPREAD) $(TIMING_SESSION) checks/clock_spread.tcl)
	@! grep -q "macro clock offset off its aim" $(CHECKS_DIR)/bad/clock_spread.log || \
	    (echo "clock_spread failed on a macro clock offset as well"; exit 1)
	$(call expect_failure,clock_spread_macro,macro clock offset off its aim: u_cnt_bank0.u_sram.u_macro/clk at SS,\
	    $(BAD_MACRO_CLOCK) $(BAD_SPREAD) $(TIMING_SESSION) checks/clock_spread.tcl)
	@! grep -q "register clock spread over its limit" $(CHECKS_DIR)/bad/clock_spread_macro.log || \
	    (echo "clock_spread_macro failed on the register spread as well"; exit 1)

# The bad case's pins, timed in the timing case's layout, against a range of
# 1 to 2 ps that no delivered edge meets
.PHONY: check-clock-pins-bad
check-clock-pins-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,clock_pins,transition outside the stated range: u_port0/clk at SS func,\
	    $(BAD_TIMING) CORNERS=SS MODE=func CLOCK_PIN_RANGE="1.0 2.0" $(TIMING_SESSION) checks/clock_pins.tcl)

check-layout-targets-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,layout_targets,FAIL: utilization$(COMMA) slvt partition$(COMMA) partitions,\
	    $(PYTHON) checks/layout_targets.py --lef $(CHECK_LEFS) $(LAYOUT_BAD)/msrx_port.lef \
	    --partition-def $(LAYOUT_BAD)/msrx_port.def --partition-netlist $(LAYOUT_BAD)/msrx_port.v \
	    --top-def $(LAYOUT_BAD)/msrx_top.def --top-netlist $(LAYOUT_BAD)/msrx_top.v)

check-drop-sum-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,drop_sum,over the limit: VDD,\
	    $(PYTHON) checks/drop_sum.py --partition $(DROP_BAD)/partition --top $(DROP_BAD)/top \
	    --volts $(DROP_VOLTS) --limit-pct $(DROP_LIMIT_PCT))

check-bump-sources-bad: | $(CHECKS_DIR)/bad
	$(call expect_failure,bump_sources,differs from the floorplan's bump list,\
	    $(PYTHON) flow/top/bump_sources.py $(BUMP_BAD)/bump_sites.txt $(BUMP_BAD)/msrx_top.bumps.toml --check)
