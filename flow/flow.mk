# ----------------------------------------------------------------------------
# flow.mk
# Physical stages of the partition and the top
# ----------------------------------------------------------------------------

# Tools and settings

# The place-and-route tool and its options come from tools/tools.mk, which
# the project's Makefile includes first.
ifndef PNR
include tools/tools.mk
endif

PICTURE_TOOL ?= openroad
KLAYOUT      ?= klayout
PYTHON       ?= python3
THREADS      ?= 8
STAMP        ?= $(PYTHON) flow/inputs.py stamp

BUILD        ?= build
PLATFORM_DIR ?= $(BUILD)/platform/asap7
FLOW         := flow
FLOW_BASE    := $(addprefix $(FLOW)/common/,setup.tcl checks.tcl scan.tcl floorplan.tcl)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# Each stage has a stamp that holds a hash of its input files and its
# environment, rewritten only when that hash changes. A stage is redone
# only when its stamp changes, so a stage that is run again and saves the
# same database redoes nothing after it.

# stage(environment, script, log)
# The log ends with the stage's wall time.
define stage
	mkdir -p $(dir $(3))
	start=$$(date +%s); \
	$(1) $(PNR) $(PNR_FLAGS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; \
	echo "stage time $$(( $$(date +%s) - start )) s" >> $(3)
endef

# stage_rules(level folder, stage folder, stage name, script, inputs, environment)
define stage_rules
$(1)/$(2)/$(3).stamp: $(5) FORCE
	@$$(STAMP) $$@ $(5) --value "$(6)"

$(1)/$(2)/$(3).odb: $(1)/$(2)/$(3).stamp
	$$(call stage,$(6),$(4),$(1)/logs/$(3).log)
endef

# level_rules(level folder, level, netlist, common inputs, environment,
#             floorplan and placement inputs, their environment,
#             tree inputs, their environment)
# The floorplan is the level's own script; later stages are shared. The
# targets port-place, top-route and so on come with the stages; the final
# files come from the stage that each level names. A level may give its
# floorplan and placement, and its tree, other inputs and environment than
# its later stages (the top places and builds its tree over the view of the
# partition without its clock entry); with tree inputs of its own, stage 3_1_views balances
# and repairs the tree over the level's inputs before the global route.
define level_rules
$(call stage_rules,$(1),1_floorplan,1_floorplan,$(FLOW)/$(2)/floorplan.tcl, \
    $(3) $(or $(6),$(4)) $(FLOW)/$(2)/floorplan.tcl $(FLOW)/$(2)/pdn.tcl $(FLOW)/common/pdn.tcl,$(or $(7),$(5)))
$(call stage_rules,$(1),2_place,2_place,$(FLOW)/common/place.tcl, \
    $(1)/1_floorplan/1_floorplan.odb $(or $(6),$(4)) $(FLOW)/common/place.tcl,$(or $(7),$(5)))
$(call stage_rules,$(1),3_cts,3_cts,$(FLOW)/common/cts.tcl, \
    $(1)/2_place/2_place.odb $(or $(8),$(4)) $(FLOW)/common/cts.tcl $(FLOW)/common/balance.tcl \
    $(FLOW)/common/hold_report.tcl,$(or $(9),$(5)))
$(if $(8),$(call stage_rules,$(1),3_cts,3_1_views,$(FLOW)/common/cts_views.tcl, \
    $(1)/3_cts/3_cts.odb $(4) $(FLOW)/common/cts_views.tcl $(FLOW)/common/balance.tcl \
    $(FLOW)/common/hold_report.tcl,$(5)))
$(call stage_rules,$(1),4_route,4_1_groute,$(FLOW)/common/groute.tcl, \
    $(1)/3_cts/$(if $(8),3_1_views,3_cts).odb $(4) $(FLOW)/common/groute.tcl,$(5) $(if $(8),TREE_STAGE=3_1_views))
$(call stage_rules,$(1),4_route,4_route,$(FLOW)/common/droute.tcl, \
    $(1)/4_route/4_1_groute.odb $(4) $(FLOW)/common/droute.tcl,$(5))
$(call stage_rules,$(1),4_route,4_2_eco,$(FLOW)/common/hold_eco.tcl, \
    $(1)/4_route/4_route.odb $(4) $(FLOW)/common/hold_eco.tcl,$(5))
$(call stage_rules,$(1),5_finish,5_finish,$(FLOW)/common/finish.tcl, \
    $(1)/4_route/$(if $(ROUTE_ECO),4_2_eco,4_route).odb $(4) $(FLOW)/common/finish.tcl,$(5))

.PHONY: $(2)-floorplan $(2)-place $(2)-cts $(2)-groute $(2)-route $(2)-route-eco $(2)-finish
$(2)-floorplan: $(1)/1_floorplan/1_floorplan.odb
$(2)-place: $(1)/2_place/2_place.odb
$(2)-cts: $(1)/3_cts/3_cts.odb
$(2)-groute: $(1)/4_route/4_1_groute.odb
$(2)-route: $(1)/4_route/4_route.odb
$(2)-route-eco: $(1)/4_route/4_2_eco.odb
$(2)-finish: $(1)/5_finish/5_finish.odb
endef

# picture(DEF, image, block LEFs, drawn width, stored width, log, routed)
# Cells are drawn only at about 0.25 um a pixel or finer, so a large level
# is drawn wide and then scaled down. A routed layout is drawn with its
# signal wires, a placed one with its cells and pins alone.
define picture
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(3)" DEF=$(1) IMAGE=$(2) IMAGE_WIDTH=$(4) \
	    ROUTED=$(7) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit $(FLOW)/common/picture.tcl > $(6) 2>&1 \
	    || (tail -20 $(6); exit 1)
	IMAGE=$(2) WIDTH=$(5) QT_QPA_PLATFORM=offscreen \
	    $(KLAYOUT) -zz -r $(FLOW)/common/shrink_image.py >> $(6) 2>&1 \
	    || (tail -20 $(6); exit 1)
endef

CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# gds(design folder, design, block LEFs, block GDS)
# The register files and memories have no layout and stay empty cells.
define gds
	mkdir -p $(1)/logs
	DEF=$(1)/final/$(2).def GDS=$(1)/final/$(2).gds TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(3)" CELL_GDS="$(CELL_GDS)" BLOCK_GDS="$(4)" \
	    ALLOW_EMPTY="fake.*" $(KLAYOUT) -zz -r $(FLOW)/common/gds.py > $(1)/logs/gds.log 2>&1 \
	    || (tail -20 $(1)/logs/gds.log; exit 1)
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PORT_DIR         ?= $(BUILD)/port
PORT_NETLIST     ?= $(PORT_DIR)/synth/msrx_port.v
SDC_DIR          ?= $(FLOW)/constraints
PORT_SDC         ?= $(SDC_DIR)/msrx_port_func.sdc
PORT_SETTINGS    ?= $(FLOW)/port/settings.tcl
PORT_CONSTRAINTS := $(wildcard $(FLOW)/constraints/common.sdc $(FLOW)/constraints/msrx_port*.sdc \
                    $(if $(GRADE),$(SDC_DIR)/grade.sdc $(SDC_DIR)/msrx_port*.sdc))
PORT_BASE         = $(strip $(FLOW_BASE) $(FLOW)/port/settings.tcl \
                    $(filter-out $(FLOW)/port/settings.tcl,$(PORT_SETTINGS)) $(PORT_CONSTRAINTS) $(PORT_PIN_DEF))
# A partition laid out from its netlist repairs hold in shift mode as well,
# with that mode's constraints named here.
PORT_SHIFT_SDC   ?=
# A drop-in takes its pins from the released partition's DEF.
PORT_PIN_DEF     ?=
# ROUTE_ECO = 1 adds a hold repair on the routed layout ahead of the fill.
ROUTE_ECO        ?=
PORT_ENV          = $(strip PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) THREADS=$(THREADS) DESIGN=msrx_port \
                    OUT_DIR=$(abspath $(PORT_DIR)) NETLIST=$(abspath $(PORT_NETLIST)) \
                    SDC=$(abspath $(PORT_SDC)) SETTINGS=$(abspath $(PORT_SETTINGS)) \
                    $(if $(PORT_SHIFT_SDC),SHIFT_SDC=$(abspath $(PORT_SHIFT_SDC))) \
                    $(if $(PORT_PIN_DEF),PIN_DEF=$(abspath $(PORT_PIN_DEF))) $(if $(ROUTE_ECO),ROUTE_ECO=1) \
                    ROUTED_HOLD_ARGS="$(PNR_HOLD_MISSED_ONLY)")

PORT_GDS := $(PORT_DIR)/final/msrx_port.gds

$(eval $(call level_rules,$(PORT_DIR),port,$(PORT_NETLIST),$(PORT_BASE),$(PORT_ENV)))

$(addprefix $(PORT_DIR)/final/msrx_port,.odb .def .v): $(PORT_DIR)/5_finish/5_finish.odb
	@test -f $@

# The finish stage writes the final files; the chain order is the tree
# stage's, after the chains are stitched again by clock leaf.
$(PORT_DIR)/final/scan_chains.txt: $(PORT_DIR)/5_finish/5_finish.odb
	cp $(PORT_DIR)/3_cts/scan_chains.txt $@

$(PORT_DIR)/final/gds.stamp: $(PORT_DIR)/final/msrx_port.def $(PORT_DIR)/final/scan_chains.txt \
                             $(FLOW)/common/gds.py FORCE
	@$(STAMP) $@ $(PORT_DIR)/final/msrx_port.def $(FLOW)/common/gds.py $(CELL_GDS) $(CELL_LEFS)

$(PORT_GDS): $(PORT_DIR)/final/gds.stamp
	$(call gds,$(PORT_DIR),msrx_port,,)

# Partition without its clock entry

# The partition is also laid out from the same netlist with CLOCK_ENTRY=0
# (clk driven by the driving cell, as in release 1.4) in $(PORT_14_DIR). Its
# slow view times the top's synthesis, floorplan and placement, and its slow
# and fast views the top's tree stage, on which the top's placement and tree
# were built; stage 3_1_views and everything after it read the partition's
# own views.
PORT_14_DIR ?= $(BUILD)/port_1.4
PORT_14_ENV  = $(subst OUT_DIR=$(abspath $(PORT_DIR)) ,OUT_DIR=$(abspath $(PORT_14_DIR)) ,$(PORT_ENV)) CLOCK_ENTRY=0

$(eval $(call level_rules,$(PORT_14_DIR),port,$(PORT_NETLIST),$(PORT_BASE),$(PORT_14_ENV)))

$(PORT_14_DIR)/final/msrx_port.def: $(PORT_14_DIR)/5_finish/5_finish.odb
	@test -f $@

$(PORT_14_DIR)/views/msrx_port_%.stamp: $(PORT_14_DIR)/5_finish/5_finish.odb $(FLOW)/common/views.tcl FORCE
	@$(STAMP) $@ $(PORT_14_DIR)/5_finish/5_finish.odb $(FLOW)/common/views.tcl $(FLOW)/common/setup.tcl \
	    $(FLOW)/common/checks.tcl $(PORT_CONSTRAINTS) --value "$(PORT_14_ENV) VIEW_STAGE=5_finish CORNER=$*"

$(PORT_14_DIR)/views/msrx_port_%.lib: $(PORT_14_DIR)/views/msrx_port_%.stamp
	$(call stage,$(PORT_14_ENV) VIEW_STAGE=5_finish CORNER=$*,$(FLOW)/common/views.tcl,$(PORT_14_DIR)/logs/views_$*.log)

.PRECIOUS: $(PORT_14_DIR)/views/msrx_port_%.stamp

# The slow and the fast view, one session each
.PHONY: port-1.4
port-1.4: $(PORT_14_DIR)/final/msrx_port.def
	$(MAKE) $(PORT_14_DIR)/views/msrx_port_FF.lib
	$(MAKE) $(PORT_14_DIR)/views/msrx_port_SS.lib

# Hand-off views: the LEF and a Liberty view of each corner (SS, TT, FF),
# each in a session of its own, from the final database.
PORT_VIEW_STAGE ?= 5_finish
CORNER          ?= SS
PORT_VIEW_DB     = $(PORT_DIR)/$(PORT_VIEW_STAGE)/$(PORT_VIEW_STAGE).odb

$(PORT_DIR)/views/msrx_port_%.stamp: $(PORT_VIEW_DB) $(FLOW)/common/views.tcl FORCE
	@$(STAMP) $@ $(PORT_VIEW_DB) $(FLOW)/common/views.tcl $(FLOW)/common/setup.tcl $(FLOW)/common/checks.tcl \
	    $(PORT_CONSTRAINTS) --value "$(PORT_ENV) VIEW_STAGE=$(PORT_VIEW_STAGE) CORNER=$*"

$(PORT_DIR)/views/msrx_port_%.lib: $(PORT_DIR)/views/msrx_port_%.stamp
	$(call stage,$(PORT_ENV) VIEW_STAGE=$(PORT_VIEW_STAGE) CORNER=$*,$(FLOW)/common/views.tcl,$(PORT_DIR)/logs/views_$*.log)

$(PORT_DIR)/views/msrx_port.lef: $(PORT_DIR)/views/msrx_port_SS.lib ;

.PRECIOUS: $(PORT_DIR)/views/msrx_port_%.stamp

# Hand-off constraints: each mode's SDC, resolved on the final database
$(PORT_DIR)/views/sdc_%.stamp: $(PORT_VIEW_DB) $(FLOW)/common/handoff_sdc.tcl FORCE
	@$(STAMP) $@ $(PORT_VIEW_DB) $(FLOW)/common/handoff_sdc.tcl $(FLOW)/common/setup.tcl \
	    $(FLOW)/common/checks.tcl $(PORT_CONSTRAINTS) --value "$(PORT_ENV) VIEW_STAGE=$(PORT_VIEW_STAGE) MODE=$*"

$(PORT_DIR)/views/msrx_port_%.sdc: $(PORT_DIR)/views/sdc_%.stamp
	$(call stage,$(PORT_ENV) VIEW_STAGE=$(PORT_VIEW_STAGE) MODE=$* MODE_SDC=$(abspath $(SDC_DIR)/msrx_port_$*.sdc),$(FLOW)/common/handoff_sdc.tcl,$(PORT_DIR)/logs/handoff_sdc_$*.log)

.PRECIOUS: $(PORT_DIR)/views/sdc_%.stamp

.PHONY: port-gds port-views port-all-views port-all-sdc port-picture port-final-picture port-check place-port-ci

port-gds: $(PORT_GDS)
port-views: $(PORT_DIR)/views/msrx_port_$(CORNER).lib
port-all-views: $(foreach corner,FF TT SS,$(PORT_DIR)/views/msrx_port_$(corner).lib)
port-all-sdc: $(foreach mode,func shift,$(PORT_DIR)/views/msrx_port_$(mode).sdc)

port-picture: $(PORT_DIR)/2_place/2_place.odb
	$(call picture,$(PORT_DIR)/2_place/2_place.def,$(PORT_DIR)/2_place/msrx_port.png,,480,480,$(PORT_DIR)/logs/picture.log,0)

port-final-picture: $(PORT_DIR)/final/msrx_port.def
	$(call picture,$(PORT_DIR)/final/msrx_port.def,$(PORT_DIR)/final/msrx_port.png,,960,720,$(PORT_DIR)/logs/final_picture.log,1)

port-check: $(PORT_DIR)/2_place/2_place.odb
	$(PYTHON) checks/floorplan_check.py --level msrx_port --flow $(FLOW)/port \
	    --def $(PORT_DIR)/2_place/2_place.def --chains $(PORT_DIR)/2_place/scan_chains.txt \
	    --lef $(CELL_LEFS)

# CI: synthesis output to a placed partition, held to the floorplan targets.
# The stage scripts stop on a constraint that matches nothing, an
# unconstrained endpoint, a misplaced macro or an unconnected supply.
place-port-ci: port-check

# The checker must fail on the bad-input case; this target passes only then.
.PHONY: floorplan-check-bad
floorplan-check-bad:
	@if $(PYTHON) checks/floorplan_check.py --level msrx_port --flow tests/cases/floorplan_bad \
	    --def tests/cases/floorplan_bad/msrx_port.def --chains tests/cases/floorplan_bad/scan_chains.txt \
	    --lef $(CELL_LEFS); then \
	    echo "floorplan_check passed a bad floorplan"; exit 1; \
	else \
	    echo "floorplan_check rejected the bad floorplan, as it should"; \
	fi

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_DIR         ?= $(BUILD)/top
TOP_NETLIST     ?= $(TOP_DIR)/synth/msrx_top.v
TOP_SDC         ?= $(SDC_DIR)/msrx_top_func.sdc
TOP_SHIFT_SDC   ?= $(SDC_DIR)/msrx_top_shift.sdc
TOP_SETTINGS    ?= $(FLOW)/top/settings.tcl
TOP_BLOCKS      ?= $(PORT_DIR)/views/msrx_port.lef
TOP_LIBS        ?= $(PORT_DIR)/views/msrx_port_SS.lib
TOP_CONSTRAINTS := $(wildcard $(FLOW)/constraints/common.sdc $(FLOW)/constraints/msrx_top*.sdc \
                   $(if $(GRADE),$(SDC_DIR)/grade.sdc $(SDC_DIR)/msrx_top*.sdc))
# The tree and later stages read the fast view as well.
TOP_VIEWS        = $(TOP_BLOCKS) $(TOP_LIBS) $(subst _SS.lib,_FF.lib,$(TOP_LIBS))
TOP_BASE         = $(strip $(FLOW_BASE) $(FLOW)/top/settings.tcl \
                   $(filter-out $(FLOW)/top/settings.tcl,$(TOP_SETTINGS)) $(TOP_CONSTRAINTS) $(TOP_VIEWS))
TOP_ENV          = $(strip PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) THREADS=$(THREADS) DESIGN=msrx_top \
                   OUT_DIR=$(abspath $(TOP_DIR)) NETLIST=$(abspath $(TOP_NETLIST)) \
                   SDC=$(abspath $(TOP_SDC)) SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
                   BLOCK_LEFS="$(abspath $(TOP_BLOCKS))" \
                   BLOCK_LIBS="$(abspath $(TOP_LIBS))" SETTINGS=$(abspath $(TOP_SETTINGS)) \
                   $(if $(ROUTE_ECO),ROUTE_ECO=1) ROUTED_HOLD_ARGS="$(PNR_HOLD_MISSED_ONLY)")
# The floorplan and placement read the view of the partition without its
# clock entry (see PORT_14_DIR).
TOP_PLACE_LIBS  ?= $(PORT_14_DIR)/views/msrx_port_SS.lib
TOP_PLACE_BASE   = $(strip $(FLOW_BASE) $(FLOW)/top/settings.tcl \
                   $(filter-out $(FLOW)/top/settings.tcl,$(TOP_SETTINGS)) $(TOP_CONSTRAINTS) \
                   $(TOP_BLOCKS) $(TOP_PLACE_LIBS))
TOP_PLACE_ENV    = $(subst BLOCK_LIBS="$(abspath $(TOP_LIBS))",BLOCK_LIBS="$(abspath $(TOP_PLACE_LIBS))",$(TOP_ENV))
# The tree is built over its slow and fast views as well
TOP_TREE_BASE    = $(TOP_PLACE_BASE) $(subst _SS.lib,_FF.lib,$(TOP_PLACE_LIBS))

TOP_GDS := $(TOP_DIR)/final/msrx_top.gds

$(eval $(call level_rules,$(TOP_DIR),top,$(TOP_NETLIST),$(TOP_BASE),$(TOP_ENV),$(TOP_PLACE_BASE),$(TOP_PLACE_ENV),$(TOP_TREE_BASE),$(TOP_PLACE_ENV)))

$(addprefix $(TOP_DIR)/final/msrx_top,.odb .def .v): $(TOP_DIR)/5_finish/5_finish.odb
	@test -f $@

$(TOP_DIR)/final/scan_chains.txt: $(TOP_DIR)/5_finish/5_finish.odb
	cp $(TOP_DIR)/3_cts/scan_chains.txt $@

$(TOP_DIR)/final/gds.stamp: $(TOP_DIR)/final/msrx_top.def $(TOP_DIR)/final/scan_chains.txt $(PORT_GDS) \
                            $(FLOW)/common/gds.py FORCE
	@$(STAMP) $@ $(TOP_DIR)/final/msrx_top.def $(PORT_GDS) $(TOP_BLOCKS) $(FLOW)/common/gds.py \
	    $(CELL_GDS) $(CELL_LEFS)

$(TOP_GDS): $(TOP_DIR)/final/gds.stamp
	$(call gds,$(TOP_DIR),msrx_top,$(TOP_BLOCKS),$(PORT_GDS))

.PHONY: top-gds top-picture top-final-picture top-grid-picture top-check

top-gds: $(TOP_GDS)

top-picture: $(TOP_DIR)/2_place/2_place.odb
	$(call picture,$(TOP_DIR)/2_place/2_place.def,$(TOP_DIR)/2_place/msrx_top.png,$(TOP_BLOCKS),2200,1400,$(TOP_DIR)/logs/picture.log,0)

top-final-picture: $(TOP_DIR)/final/msrx_top.def
	$(call picture,$(TOP_DIR)/final/msrx_top.def,$(TOP_DIR)/final/msrx_top.png,$(TOP_BLOCKS),2200,1400,$(TOP_DIR)/logs/final_picture.log,1)

top-grid-picture: $(TOP_DIR)/final/msrx_top.def
	$(call picture,$(TOP_DIR)/final/msrx_top.def,$(TOP_DIR)/final/msrx_top_grid.png,$(TOP_BLOCKS),2200,1400,$(TOP_DIR)/logs/grid_picture.log,1 GRID=1)

top-check: $(TOP_DIR)/2_place/2_place.odb
	$(PYTHON) checks/floorplan_check.py --level msrx_top --flow $(FLOW)/top \
	    --def $(TOP_DIR)/2_place/2_place.def --chains $(TOP_DIR)/2_place/scan_chains.txt \
	    --lef $(CELL_LEFS) $(TOP_BLOCKS)

# Hold slack by path group and each hold buffer's group, as the global route
# stage's estimate reads them, for the hold tables of the documents
TOP_MEASURE_DIR := $(TOP_DIR)/hold_measure

.PHONY: top-hold-measure
top-hold-measure: $(TOP_DIR)/4_route/4_1_groute.odb
	$(call stage,$(TOP_ENV) MEASURE_DIR=$(abspath $(TOP_MEASURE_DIR)) MEASURE_DB=$(abspath $<) \
	    MEASURE_PARASITICS=global_route,$(FLOW)/common/hold_measure.tcl,$(TOP_DIR)/logs/hold_measure.log)

# Hand-off views of the top, one corner per session as for the partition
TOP_VIEW_DB := $(TOP_DIR)/5_finish/5_finish.odb

$(TOP_DIR)/views/msrx_top_%.stamp: $(TOP_VIEW_DB) $(FLOW)/common/views.tcl FORCE
	@$(STAMP) $@ $(TOP_VIEW_DB) $(FLOW)/common/views.tcl $(FLOW)/common/setup.tcl $(FLOW)/common/checks.tcl \
	    $(TOP_CONSTRAINTS) $(TOP_VIEWS)

$(TOP_DIR)/views/msrx_top_%.lib: $(TOP_DIR)/views/msrx_top_%.stamp
	$(call stage,$(TOP_ENV) VIEW_STAGE=5_finish CORNER=$*,$(FLOW)/common/views.tcl,$(TOP_DIR)/logs/views_$*.log)

.PRECIOUS: $(TOP_DIR)/views/msrx_top_%.stamp

.PHONY: top-all-views top-all-sdc
top-all-views: $(foreach corner,FF TT SS,$(TOP_DIR)/views/msrx_top_$(corner).lib)

$(TOP_DIR)/views/sdc_%.stamp: $(TOP_VIEW_DB) $(FLOW)/common/handoff_sdc.tcl FORCE
	@$(STAMP) $@ $(TOP_VIEW_DB) $(FLOW)/common/handoff_sdc.tcl $(FLOW)/common/setup.tcl \
	    $(FLOW)/common/checks.tcl $(TOP_CONSTRAINTS) $(TOP_VIEWS) --value "$(TOP_ENV) MODE=$*"

$(TOP_DIR)/views/msrx_top_%.sdc: $(TOP_DIR)/views/sdc_%.stamp
	$(call stage,$(TOP_ENV) VIEW_STAGE=5_finish MODE=$* MODE_SDC=$(abspath $(SDC_DIR)/msrx_top_$*.sdc),$(FLOW)/common/handoff_sdc.tcl,$(TOP_DIR)/logs/handoff_sdc_$*.log)

.PRECIOUS: $(TOP_DIR)/views/sdc_%.stamp

top-all-sdc: $(foreach mode,func shift,$(TOP_DIR)/views/msrx_top_$(mode).sdc)

# ----------------------------------------------------------------------------
# Tree-stage measurement
# ----------------------------------------------------------------------------

# Clock arrivals and the slack of the partition's boundary groups in a saved
# stage (MEASURE_STAGE, the tree stage by default) of each level, at SS and FF
# in both modes, one corner a session, written to MEASURE_DIR as
# LEVEL_STAGE_MODE_CORNER.tsv. MEASURE_PORT_DIR and MEASURE_TOP_DIR measure the
# databases of another build folder, whose partition views the top then reads
# (MEASURE_VIEW).
MEASURE_STAGE    ?= 3_cts
MEASURE_PORT_DIR ?= $(PORT_DIR)
MEASURE_TOP_DIR  ?= $(TOP_DIR)
MEASURE_VIEW     ?= $(MEASURE_PORT_DIR)/views/msrx_port_SS.lib
MEASURE_DIR      ?= $(LEVEL_BUILD)/measure
# MEASURE_STAGE=final reads each level's final database, with the sign-off's
# extracted parasitics named here (CORNER for the corner)
MEASURE_SPEF_port ?=
MEASURE_SPEF_top  ?=

# tree_measure(level folder, design, environment, output prefix)
define tree_measure
	mkdir -p $(MEASURE_DIR)/logs
	set -e; for mode in func shift; do for corner in SS FF; do \
	    out=$(abspath $(MEASURE_DIR))/$(4)_$(MEASURE_STAGE)_$${mode}_$${corner}; \
	    $(3) SDC=$(abspath $(SDC_DIR))/$(2)_$${mode}.sdc \
	        MEASURE_DB=$(abspath $(1))/$(if $(filter final,$(MEASURE_STAGE)),final/$(2),$(if $(filter 3_1_views,$(MEASURE_STAGE)),3_cts,$(MEASURE_STAGE))/$(MEASURE_STAGE)).odb \
	        MEASURE_SPEF="$(MEASURE_SPEF_$(4))" \
	        MEASURE_CORNER=$$corner MEASURE_MODE=$$mode MEASURE_OUT=$$out.tsv \
	        $(PNR) $(PNR_FLAGS) $(FLOW)/common/tree_measure.tcl > $(MEASURE_DIR)/logs/$(4)_$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(MEASURE_DIR)/logs/$(4)_$${mode}_$${corner}.log; exit 1; }; \
	done; done
endef

.PHONY: port-tree-measure top-tree-measure
port-tree-measure:
	$(call tree_measure,$(MEASURE_PORT_DIR),msrx_port,$(PORT_ENV),port)

top-tree-measure:
	$(call tree_measure,$(MEASURE_TOP_DIR),msrx_top,$(TOP_ENV) BLOCK_LIBS=$(abspath $(MEASURE_VIEW)),top)
