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

BUILD        ?= build
PLATFORM_DIR ?= $(BUILD)/platform/asap7
FLOW         := flow
FLOW_COMMON  := $(wildcard $(FLOW)/common/*.tcl) $(wildcard $(FLOW)/constraints/*.sdc)

# stage(environment, script, log)
define stage
	mkdir -p $(dir $(3))
	$(1) $(PNR) $(PNR_FLAGS) $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# picture(level folder, design, block LEFs, drawn width, stored width)
# Cells are drawn only at about 0.25 um a pixel or finer, so a large level
# is drawn wide and then scaled down.
define picture
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(3)" DEF=$(1)/2_place/2_place.def \
	    IMAGE=$(1)/2_place/$(2).png IMAGE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -no_splash -exit $(FLOW)/common/picture.tcl > $(1)/logs/picture.log 2>&1 \
	    || (tail -20 $(1)/logs/picture.log; exit 1)
	IMAGE=$(1)/2_place/$(2).png WIDTH=$(5) QT_QPA_PLATFORM=offscreen \
	    $(KLAYOUT) -zz -r $(FLOW)/common/shrink_image.py >> $(1)/logs/picture.log 2>&1 \
	    || (tail -20 $(1)/logs/picture.log; exit 1)
endef

CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PORT_DIR     ?= $(BUILD)/port
PORT_NETLIST ?= $(PORT_DIR)/synth/msrx_port.v
PORT_SDC     ?= $(FLOW)/constraints/msrx_port_func.sdc
PORT_ENV      = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) THREADS=$(THREADS) \
                OUT_DIR=$(abspath $(PORT_DIR)) NETLIST=$(abspath $(PORT_NETLIST)) \
                SDC=$(abspath $(PORT_SDC)) SETTINGS=$(abspath $(FLOW)/port/settings.tcl)

$(PORT_DIR)/1_floorplan/1_floorplan.odb: $(PORT_NETLIST) $(wildcard $(FLOW)/port/*.tcl) $(FLOW_COMMON)
	$(call stage,$(PORT_ENV),$(FLOW)/port/floorplan.tcl,$(PORT_DIR)/logs/1_floorplan.log)

$(PORT_DIR)/2_place/2_place.odb: $(PORT_DIR)/1_floorplan/1_floorplan.odb $(FLOW)/port/settings.tcl
	$(call stage,$(PORT_ENV),$(FLOW)/common/place.tcl,$(PORT_DIR)/logs/2_place.log)

$(PORT_DIR)/3_cts/3_cts.odb: $(PORT_DIR)/2_place/2_place.odb $(FLOW)/port/settings.tcl
	$(call stage,$(PORT_ENV),$(FLOW)/common/cts.tcl,$(PORT_DIR)/logs/3_cts.log)

# Hand-off views: the LEF from the latest saved stage, Liberty one corner
# per session (make port-views CORNER=FF, then TT, then SS).
PORT_VIEW_STAGE ?= 3_cts
CORNER          ?= SS

$(PORT_DIR)/views/msrx_port_$(CORNER).lib: $(PORT_DIR)/$(PORT_VIEW_STAGE)/$(PORT_VIEW_STAGE).odb $(FLOW)/port/views.tcl
	$(call stage,$(PORT_ENV) VIEW_STAGE=$(PORT_VIEW_STAGE) CORNER=$(CORNER),$(FLOW)/port/views.tcl,$(PORT_DIR)/logs/views_$(CORNER).log)

$(PORT_DIR)/views/msrx_port.lef: $(PORT_DIR)/views/msrx_port_$(CORNER).lib ;

.PHONY: port-floorplan port-place port-cts port-views port-picture port-check place-port-ci

port-floorplan: $(PORT_DIR)/1_floorplan/1_floorplan.odb
port-place: $(PORT_DIR)/2_place/2_place.odb
port-cts: $(PORT_DIR)/3_cts/3_cts.odb
port-views: $(PORT_DIR)/views/msrx_port_$(CORNER).lib

port-picture: $(PORT_DIR)/2_place/2_place.odb
	$(call picture,$(PORT_DIR),msrx_port,,480,480)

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

TOP_DIR     ?= $(BUILD)/top
TOP_NETLIST ?= $(TOP_DIR)/synth/msrx_top.v
TOP_SDC     ?= $(FLOW)/constraints/msrx_top_func.sdc
TOP_BLOCKS  ?= $(PORT_DIR)/views/msrx_port.lef
TOP_LIBS    ?= $(PORT_DIR)/views/msrx_port_SS.lib
TOP_ENV      = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) THREADS=$(THREADS) \
               OUT_DIR=$(abspath $(TOP_DIR)) NETLIST=$(abspath $(TOP_NETLIST)) \
               SDC=$(abspath $(TOP_SDC)) BLOCK_LEFS="$(abspath $(TOP_BLOCKS))" \
               BLOCK_LIBS="$(abspath $(TOP_LIBS))" SETTINGS=$(abspath $(FLOW)/top/settings.tcl)

$(TOP_DIR)/1_floorplan/1_floorplan.odb: $(TOP_NETLIST) $(TOP_BLOCKS) $(TOP_LIBS) \
        $(wildcard $(FLOW)/top/*.tcl) $(FLOW_COMMON)
	$(call stage,$(TOP_ENV),$(FLOW)/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/2_place/2_place.odb: $(TOP_DIR)/1_floorplan/1_floorplan.odb $(FLOW)/top/settings.tcl
	$(call stage,$(TOP_ENV),$(FLOW)/common/place.tcl,$(TOP_DIR)/logs/2_place.log)

# The top's tree needs the partition's fast view for hold.
$(TOP_DIR)/3_cts/3_cts.odb: $(TOP_DIR)/2_place/2_place.odb $(FLOW)/top/settings.tcl
	test -f $(PORT_DIR)/views/msrx_port_FF.lib || $(MAKE) port-views CORNER=FF
	$(call stage,$(TOP_ENV),$(FLOW)/common/cts.tcl,$(TOP_DIR)/logs/3_cts.log)

.PHONY: top-floorplan top-place top-cts top-picture top-check

top-floorplan: $(TOP_DIR)/1_floorplan/1_floorplan.odb
top-place: $(TOP_DIR)/2_place/2_place.odb
top-cts: $(TOP_DIR)/3_cts/3_cts.odb

top-picture: $(TOP_DIR)/2_place/2_place.odb
	$(call picture,$(TOP_DIR),msrx_top,$(TOP_BLOCKS),2200,1400)

top-check: $(TOP_DIR)/2_place/2_place.odb
	$(PYTHON) checks/floorplan_check.py --level msrx_top --flow $(FLOW)/top \
	    --def $(TOP_DIR)/2_place/2_place.def --chains $(TOP_DIR)/2_place/scan_chains.txt \
	    --lef $(CELL_LEFS) $(TOP_BLOCKS)
