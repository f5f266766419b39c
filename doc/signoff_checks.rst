..
   ----------------------------------------------------------------------------
   signoff_checks.rst
   Project checks beside the sign-off command
   ----------------------------------------------------------------------------

=====================
MSRX project checks
=====================

MSRX is signed off by the sign-off command at each level, together with a
small set of checks of its own for what that command does not measure: scan
shift, timing across the partition boundary, the static drop of both levels
added together, and the floorplan, Vt and clock targets of the
specification. The checks live in ``checks/`` and run from the
project root with ``make checks``. Each is a make target of
``checks/checks.mk`` and writes its work to ``build/checks/``.

1 Inputs
========

Each level is checked on its final layout and the parasitics that the
sign-off command extracted from it (``build/signoff/NAME/parasitics``), once
both exist. Until then a level is checked on its latest saved database
(final, clock tree or placement), from which a netlist and parasitics
estimated from placement are written. Every check then prints that its
figures rest on estimates. A placed database without a clock tree is timed
with ideal clocks. The checks never start a stage of the flow, and a level
without any database fails every check.

2 Checks
========

The checks, their inputs and their limits are listed below.

.. table:: Project checks

   ========================  ==============================  ==========================================  ===================================
   Target                    Reads                           Passes when                                 Leaves out
   ========================  ==============================  ==========================================  ===================================
   ``check-scan-port``       partition netlist, chain list   every bit out of every chain matches        capture, stuck-at coverage
   ``check-scan-top``        top and partition netlists,     the same, for all 48 chains                 as above
                             both chain lists
   ``check-flat-timing``     both netlists and parasitics,   setup and hold slack is not negative in     recovery, removal, pulse width,
                             top SDC of each mode            ``func`` and ``shift`` at SS and FF         the TT corner
   ``check-window-path``     partition netlist and           each window copy's read path has            the lookup and verdict paths
                             parasitics, functional SDC      positive setup slack at SS                  behind the capture register
   ``check-clock-spread``    both netlists and parasitics,   the registers of one clock spread over at   latches, the TT corner
                             top SDC of each mode, both      most 10% of its period, and each macro
                             levels' settings                clock pin, behind its gate where it has
                                                             one, is within its tolerance of its aim,
                                                             in ``func`` and ``shift`` at SS and FF
   ``check-clock-pins``      both netlists and parasitics,   the transition at each partition's          the pins' capacitance, which the
                             top SDC of each mode            ``clk`` pin, rising and falling, early and  partition's Liberty views give
                                                             late, lies within 6.0 to 25.0 ps, in
                                                             ``func`` and ``shift`` at SS, TT and FF
   ``check-layout-targets``  partition DEF and netlist,      utilization 45 to 54%, SLVT at most 35%,    routing inside the channels
                             top DEF and netlist, LEF        channels at most 12 um, four partitions
                                                             placed as planned
   ``check-bump-sources``    the floorplan's bump list and   the committed feed points equal those of    whether the bumps suit a package
                             the committed feed points       the current floorplan
   ``check-drop-sum``        both levels' drop analyses      worst drop of the partition plus worst      where the two worst points lie,
                             from the sign-off command       drop of the top is at most 3% per rail      dynamic drop
   ``check-four-state``      the RTL and the top bench's     no control output of the top is unknown     gate-level netlists, which the
                             ``resets`` run                  once a reset has acted, from unknown        sign-off command simulates in two
                                                             registers and memories                      states from random starts
   ``check-power-window``    the RTL, the locked benches'    each level's sign-off configuration sets    whether the window's activity is
                             workload runs, both levels'     ``[power]`` ``from_ns`` and ``to_ns`` to    that of the netlist, which the
                             sign-off configurations         the traffic phase of its workload run, to   sign-off command simulates
                                                             the picosecond
   ========================  ==============================  ==========================================  ===================================

2.1 Scan shift
--------------

The chain lists are those of each level's final layout
(``build/LEVEL/final/scan_chains.txt``): the partition's from placement, the
top's from the clock tree stage, which orders them again by clock leaf. At the top, chain ``10*N+k`` is
chain ``k`` of partition ``N``, so its length is taken from the partition's
list. The netlist is simulated without timing, with the kit's cells modelled
from their typical Liberty files, the macro models of ``models/`` and
``scan_mode`` and ``scan_en`` at 1. The shift period is 10 ns. Each scan flop
shifts through its inverted output, so a chain of odd length inverts the
data.

Each clock gets its own phase, in which only that clock runs and every chain
on it is flushed with a random pattern 64 bits longer than its longest chain.
A chain that holds a flop of another clock then stops and fails. An unknown
or wrong bit, a chain missing from the list or longer than 600 flops, or a
simulation that stops early fails the check.

2.2 Flat timing
---------------

The top is linked with its four partition instances, and each instance gets
the partition's parasitics on its own path. Setup and hold are timed for
both modes at SS and FF with the top's SDC of each mode. Worst and total
negative slack are printed beside the top's own figures, which come from the
sign-off report of the top where it exists and otherwise from a timing run
of the top on the partition's Liberty views. Only the flat figures decide the
result.

The check also lists the five worst endpoints of each mode, corner and side,
flat and top alone, with the start and end point of each and their kind
(port, register, macro pin), in ``build/checks/flat/worst_paths.csv``.

2.3 Window read cycle
---------------------

The window read cycle is timed in the partition alone at SS in mode
``func``. For each window copy the worst path from a macro's read clock
through its read data and the 4:1 bank select to the capture register is
reported with its slack.

2.4 Clock spread
----------------

Both levels are timed flat in each mode, ``func`` and ``shift``, with the
top's SDC of that mode, at SS and FF in one session per mode. In ``shift``
one clock, ``clk``, drives both clock ports. The insertion delay of every
edge-triggered register is measured from the top's clock ports and grouped
by partition instance and the top's own registers. The registers of one
clock may spread over at most 10% of its period (100 ps for ``clk``, 90.9 ps
in the 1.1 GHz grade). Paths across the partition boundary run from register
to register with only wire and port buffers between them, and the partition
budgets give them most of the cycle, so skew may not take more.

The memories and register files are left out of that spread and checked on
their own. A macro clock pin's offset is the mean arrival of the registers of
its clock on its own level, the top or its partition instance, less the
pin's arrival, positive when the macro is clocked ahead. It must lie within
a tolerance of its aim. The aims are read from the settings that laid each
level out (``macro_clock_advance`` where ``balance_macros`` is set). The top
aims its counter memories 100 ps ahead at SS, and the partition its register
files 30 ps ahead at SS. An advance is one level of the tree and shrinks
with it, so at another corner the aim is the SS aim times the ratio of the
level's mean register arrival there to that at SS (about 0.61 at FF at the
top, an aim of about 61 ps for the memories). The tolerances come from the
macros' own times, which their typical views give in ps at every corner, or
from the cycle, and are not scaled.

Each register file clock pin, read and write, is read behind its clock gate
at SS and FF in both modes. The shift mode's SDC holds ``scan_en`` at 1, and
the timer then passes no rising edge through a gate whose test enable is
held at 1, although the gate passes every edge. A gate's clock arrival does
not depend on its enables, so in ``shift`` the check frees ``scan_en``
before it measures the register files.

The aims and tolerances are listed below.

.. table:: Macro clock aims

   =====================  ==========  =================  =================  ==============================================
   Macro                  Level       Aim                Tolerance          Reason for the tolerance
   =====================  ==========  =================  =================  ==============================================
   ``fakeram7_128x64``    top         100 ps ahead at    50 ps              the memories hold their inputs 50 ps after
                                      SS, scaled                            their clock, which the advance is for, and
                                                                            the paths that their clock moves keep more
                                                                            slack (next table)
   ``fakeregfile_64x64``  partition   30 ps ahead at     45.5 ps            input hold is met by hold buffers, so the read
                                      SS, scaled,                           path sets it: 218 ps clock to output, then a
                                      behind the gate                       register's path, with no more skew than the
                                                                            registers' bound allows
   =====================  ==========  =================  =================  ==============================================

A counter memory later than its aim by more than 50 ps has lost a whole
input hold time of its advance, which its inputs would need back as delay.
Earlier than its aim, it takes setup from its writes, and later, from its
reads. The setup slack of those paths at SS in run R20 is listed below.

.. table:: Counter memory paths moved by the memory clock, run R20

   ==================  =====================  ===========  ===========
   Paths               Slack taken by         1.0 GHz      1.1 GHz
   ==================  =====================  ===========  ===========
   Writes (inputs)     an early memory        +235.9 ps    +114.4 ps
   Reads (outputs)     a late memory          +118.0 ps    +117.3 ps
   ==================  =====================  ===========  ===========

A shift of 50 ps either way leaves both kinds of path above the repair's
10 ps margin, so the hold side binds. The register files' 45.5 ps is 5% of
the 1.1 GHz grade's period and holds in both grades and both modes. The
bounds of the shift mode come from the functional cycle: its register
spread is held to 10% of the grade's ``clk`` period, not of the 10 ns shift
period, because the tree is the same in both modes.

The check fails with a message of its own for each kind of fault, register
clock spread over its limit or a macro clock offset off its aim, naming the
clock or pin, the corners and the mode, and prints a PASS or FAIL line per
corner and mode. It also fails on a layout without a clock tree and on a
macro with no tolerance.

2.5 Layout targets
------------------

Utilization is the area of standard cells and macros over the partition's
core, which is the box of its rows. Fill and decap cells are not counted, and
tap cells are. The upper bound is the specification's 54%. The lower bound of
45% is 54% less the 20% of growth from the scan netlist to the routed one for
which the core was sized. Below it the core is larger than anything planned
for it.

The SLVT share is counted over the standard cells of each level's own
netlist, without tap, fill and decap cells. At the top the partitions are
not counted, since each has its own share.

From the top DEF the check requires exactly the instances ``u_port0`` to
``u_port3``, placed in one row in that order, in R0 or MY, inside the die,
with ``u_port2`` and ``u_port3`` wholly under the notch. Each gap between
neighbours, and each gap from a partition's top edge to the die's notch edge
above it, is at most 12 um.

2.6 Static drop of both levels
------------------------------

The drops of the two levels add, since the top delivers the partition's
supply to its pins and the partition's own grid loses more inside. The check
reads the pin voltages that the sign-off command's drop analysis wrote for
each level (``build/signoff/NAME/ir/RAIL.voltage.csv``), takes the worst
drop of each rail at each level, and fails when the two add to more than 3%
of the 0.70 V supply of the analysed corner. It adds the worst points
wherever they lie, which overstates the sum when, as here, they are far
apart. A missing file, an unexpected header or an unparsed line fails the
check.

2.7 Power window
----------------

Power, and the static drop that rests on it, are judged at line rate: over
the traffic phase of each level's workload run, from the clock edge at
which the bench drives its first head to the edge that takes its last
verdict (at the top, the line-rate phase at all four ports, which ends
before the bench's drain). The locked benches print no such marks.
``tests/power_window/window_tb.sv`` instantiates a level's bench unchanged
and watches its head and verdict handshakes, the register files' gate
enables and the counter SRAMs' enables from outside it.
``tests/power_window/window.py`` runs it in Verilator with the power run's
plusargs and the sign-off's Verilator options, but for the C++ compiler's
optimisation (-O0: the bench's model then builds in under 4 minutes in
place of over 20), and fails unless each configuration's ``from_ns`` and
``to_ns`` equal the measured edges. A build or bench failure, a run that
prints no window or a configuration without the keys fails the check. The
four-state simulator is not used here: its random draws differ from
Verilator's, and its partition run ended 321 cycles later than the
sign-off's and its top window 5 cycles earlier.

2.8 Partition clock pins
------------------------

The partition's ``clk`` pin drives one clock entry buffer, and the
integration notes promise the edge that the top's tree must deliver there
(section 8.6): 6.0 to 25.0 ps at every corner in both modes.
``check-clock-pins`` times the top's final layout flat, with both levels'
netlists and the sign-off's extracted parasitics, one corner a session, in
each mode, and reads the rising and falling transition, early and late, at
the four ``clk`` pins. It fails where one lies outside the range. Before
sign-off has extracted the layouts it reads SS and FF on estimated wires,
since the estimates are written only at those corners; ``make signoff``
runs it after sign-off, at all three.

3 Failure cases
===============

Each check was seen to fail on a broken case in ``tests/cases/``. The targets
below pass only when the check rejects its case for the planted fault.
``make checks-bad`` runs them all.

.. table:: Failure cases

   ============================  ====================  ==========================================================
   Target                        Case                  Planted fault
   ============================  ====================  ==========================================================
   ``check-scan-bad``            ``scan_bad``          chain 1 skips a flop that its list holds
   ``check-flat-timing-bad``     ``timing_bad``        a 300 ps clock and a clock branch 440 ps late
   ``check-window-path-bad``     ``timing_bad``        a window read path longer than the clock period
   ``check-clock-spread-bad``    ``timing_bad``        one partition's clock behind twelve buffers
                                 ``macro_clock_bad``   a counter memory clocked three buffers behind its
                                                       registers, where it is aimed 100 ps ahead
   ``check-clock-pins-bad``      ``timing_bad``        a stated range of 1 to 2 ps, which no edge at its two
                                                       partition pins meets
   ``check-layout-targets-bad``  ``layout_bad``        75% utilization, 60% SLVT, a 20 um channel, a flipped
                                                       partition, a partition off the row
   ``check-bump-sources-bad``    ``bump_bad``          one feed point moved by 2 um
   ``check-drop-sum-bad``        ``drop_bad``          1.43% in the partition and 2.86% at the top on VDD
   ``check-four-state-bad``      ``four_state_bad``    a copy of the RTL whose descriptor queue's store flag
                                                       has lost its reset
   ``check-power-window-bad``    ``power_window_bad``  a partition window that starts one cycle after the first
                                                       head is driven, against a saved measurement
   ============================  ====================  ==========================================================

The space check of ``make signoff`` (``space-check``) stops a run whose
build folder's file system has less free space than a whole release run
needs, 25 GB from run R22's use; ``space-check-bad``, a CI step, asks for
1,000,000 GB and passes only when the check stops with both figures.

4 Not covered
=============

The lookup latency and the update rate are limits of the sign-off command's
goals, measured by the benches, and are not checked again here. The
floorplan check at placement is a separate target, which CI runs. The layout tools and the simulator that the checks use
are listed in ``tools/README.rst``.
