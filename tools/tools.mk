# ----------------------------------------------------------------------------
# tools.mk
# Tool names and options of synthesis, layout, simulation and proofs
# ----------------------------------------------------------------------------

THREADS      ?= 4
PYTHON       ?= python3

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# An SDC file may read only below its own folder and the folders that the
# tool is given; DESIGN_HOME lets a speed grade's constraints read the main
# grade's files one folder up.
SYNTH_RUN    = DESIGN_HOME=$(CURDIR) $(SYNTH) $(SYNTH_SCRIPT)

# Cell count and area line of the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR          = laypnr
PNR_FLAGS    = -no_init -no_splash -exit
PNR_NETLIST  = tools/write_netlist.tcl

# Hold repair on routed wires takes only the ends that miss the hold
# margin. Without this option the layout tool also pads ends that already
# meet it: at the top's global route, 379 hold cells for 14 ends under the
# margin, and 619 at the partition's routed ECO for 8.
PNR_HOLD_MISSED_ONLY = -hold_missed_only

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM          = poppy
SIM_NETLIST  = $(SIM) sim -nospecify --threads $(THREADS) --top

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV        = eqcheck
EQUIV_RUN    = $(PYTHON) tools/equiv.py --threads $(THREADS) --wall 1800

# ----------------------------------------------------------------------------
# Presence check for CI
# ----------------------------------------------------------------------------

TOOL_COMMANDS = $(SYNTH) $(PNR) $(EQUIV) $(SIM)

