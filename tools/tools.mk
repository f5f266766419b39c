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
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# Cell count and area line of the synthesis log
SYNTH_SUMMARY = grep -h "FLOW-040"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR          = laypnr
PNR_FLAGS    = -no_init -no_splash -exit
PNR_NETLIST  = tools/write_netlist.tcl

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

