..
   ----------------------------------------------------------------------------
   constraints.rst
   Clocks, modes, port budgets and timing exceptions
   ----------------------------------------------------------------------------

=============================
MSRX timing constraints
=============================

MSRX is timed at the slow corner in two modes, functional (``func``) and scan
shift (``shift``), at both levels. The constraints are written in ps and fF,
the units of the ASAP7 libraries. Every port budget counts from the mean clock
arrival at the registers (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), so
the same files serve synthesis, the layout stages before the clock tree and
sign-off after it.

1 Files
=======

Each level has one file per mode, which creates the clocks and fixes the test
inputs, and one file of interfaces that both modes read. The files are listed
below.

.. table:: Constraint files

   ========================================  ==================================================
   File                                      Content
   ========================================  ==================================================
   ``flow/constraints/msrx_port_func.sdc``   partition clock and test cases, functional mode
   ``flow/constraints/msrx_port_shift.sdc``  partition clock and test cases, shift mode
   ``flow/constraints/msrx_port.sdc``        partition interfaces and register file derate
   ``flow/constraints/msrx_top_func.sdc``    top clocks, resets and clock crossings, functional
   ``flow/constraints/msrx_top_shift.sdc``   top shift clock and reset cases
   ``flow/constraints/msrx_top.sdc``         top interfaces and memory derates
   ``flow/constraints/common.sdc``           uncertainty, test cases, drive, load and derates
   ========================================  ==================================================

2 Clocks and modes
==================

The clocks and the values that each mode holds by case analysis are given
below. In shift mode the tester drives ``clk`` and ``hclk`` from one shift
clock, so the top has a single clock named ``clk`` on both ports and no clock
crossing. Both resets are held inactive while the chains shift.

.. table:: Clocks and case analysis

   ======  =========  ==========  =============  ===========  =========  ===============
   Mode    ``clk``    ``hclk``    ``scan_mode``  ``scan_en``  ``rst_n``  ``ahb_hresetn``
   ======  =========  ==========  =============  ===========  =========  ===============
   func    1000 ps    2000 ps     0              0            free       free
   shift   10000 ps   with clk    1              1            1          1
   ======  =========  ==========  =============  ===========  =========  ===============

Every clock has 30 ps of setup and 10 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The register file and SRAM macros have a
typical view only and are derated by 10% on their cell delays.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

The partition's register file clock gates need no constraint of their own.
Their cell's Liberty gives the setup and hold of the enable against the
gate's clock pin, so each gate's enable is timed as a clock gating check in
both modes. The shift mode holds ``scan_en``, the gates' test enable, at 1.
The flow's timer then passes no edge through the gates, so the flow's
shift-mode repair leaves the register files' own paths to the functional
repair, whose paths and clock arrivals are the same. Sign-off times them in
both modes.

3 Top-level budgets
===================

The top-level budgets are the specification's external delays. The minimum
delay of every budget is 0 ps. Scan chain 47 holds the ``hclk`` registers, so
its ports count from ``hclk``. Shift mode keeps every budget, with both clock
ports on the one shift clock.

.. table:: Top-level port budgets

   ====================================================  ======  ==========
   Ports                                                 Clock   Budget
   ====================================================  ======  ==========
   ``macN_head_valid``, ``_data``, ``_ready``            clk     450 ps
   ``gcmN_desc_*``, ``gcmN_vrd_*``, ``gcmN_res_*``       clk     350 ps
   AHB-Lite inputs and outputs, ``ahb_hresetn`` too      hclk    1000 ps
   ``scan_in``, ``scan_out`` of chains 0 to 46           clk     half period
   ``scan_in[47]``, ``scan_out[47]``                     hclk    half period
   ====================================================  ======  ==========

4 Partition budgets
===================

A partition port sees the top's budget plus the delay of the top wiring
between the chip port and the partition pin. That delay is estimated from the
floorplan with the platform's signal wire values (32 ohm and 0.17 fF per um)
and the slow-corner ``BUFx4_ASAP7_75t_R``, which takes about 40 ps into 6 fF
and 70 ps into 23 fF.

The head pins sit about 5 um inside the die edge. The port buffer drives
1 fF of wire and the partition's input, about 40 ps, and with the 5% derate
and hold-repair cells in the edge strip the top uses about 50 ps. The
partition's head budget is therefore 450 + 50 = 500 ps.

The descriptor, verdict and result pins of partitions 0 and 1 sit about
150 um from the notch edge, and those of partitions 2 and 3 cross only the
12 um channel. The wire of 150 um has 4.8 kohm and 26 fF. Driven by the port
buffer it adds 0.38 RC, about 48 ps, to a buffer delay of about 45 ps, so the
top uses about 95 ps, or 100 ps with the derate. One hardened partition serves
all four places, so the farther pair sets its budget: 350 + 100 = 450 ps.

The counter and configuration links and the synchronized ``rst_n`` run
between registers of the partition and of the top. The 1000 ps period is
split so that the top, which carries these signals up to about 400 um through
repeaters, has 600 ps, and the partition 400 ps for its output register or
its input capture. The scan ports keep half the period at both levels.

The minimum delay of every partition budget is 0 ps, except at
``desc_ready`` in the 1.1 GHz grade (section 7). The partition budgets below
stand as ``[[timing.port]]`` entries in ``signoff/msrx_port.toml``.

.. table:: Partition port budgets

   ==========================================================  ========
   Ports                                                       Budget
   ==========================================================  ========
   ``mac_head_valid``, ``mac_head_data``, ``mac_head_ready``   500 ps
   ``desc_*``, ``vrd_*``, ``res_*``                            450 ps
   ``cnt_*``, ``cfg_*``, ``rst_n``                             600 ps
   ``scan_in``, ``scan_out``                                   half period
   ==========================================================  ========

5 Exceptions
============

The exceptions of the functional mode at the top are listed below. The
partition has none beyond case analysis. Every bound is 1000 ps, one
``clk`` period, and ignores clock latency.

.. table:: Timing exceptions

   ===============================  =========================  ===================================================
   Path                             Exception                  Reason
   ===============================  =========================  ===================================================
   from ``rst_n``                   max delay, no hold         asynchronous assertion, taken only by the reset
                                                               synchronizers of both clocks
   ``clk`` to ``hclk`` and back     max delay, no hold         request and acknowledge pass synchronizers, and
                                                               the data is held while the other side samples it
   ===============================  =========================  ===================================================

``ahb_hresetn`` needs no exception. It is registered on ``hclk`` before it
crosses to the ``clk`` reset synchronizer, so the port keeps the bus budget
and its hold check, and the crossing starts at a flip-flop.

6 Hold repair
=============

The layout flow repairs hold at the FF corner in both modes, at the clock
tree stage and again at global route, to the hold uncertainty of 10 ps plus
a repair margin. The margin covers the amount by which the flow's estimate
reads a path better than sign-off's extracted timing. That gap was measured
per path group on the final top of run R14 and on the trial layouts of run
R16 (``doc/tables/hold_cause.py``, tables in the run record of R18). On the
endpoints that repair leaves at its margin, sign-off read scan inputs at most
3.6 ps worse than the flow, and every group of the R16 trial ended at least
8 ps above zero with a margin of 10 ps. The paths between the ``clk`` and
``hclk`` trees in shift mode read up to 16.6 ps better in the flow, because
the ``hclk`` tree is lengthened to ``clk``'s arrival only within the balance
tolerance, so they alone get a larger margin.

.. table:: Hold repair margins of the top

   ======  ===========================================  ======
   Mode    Paths                                        Margin
   ======  ===========================================  ======
   func    every path                                   10 ps
   shift   every path but those below                   10 ps
   shift   launched on one clock tree and captured on   20 ps
           the other, including the bus reset's
           ``scan_mode`` bypass
   ======  ===========================================  ======

A group's extra margin is applied in the flow alone, as hold uncertainty on
the clock pins of the registers that capture its paths. The constraints that
sign-off reads are unchanged. Repair may use the kit's RVT hold buffers
(``HB1xp67`` to ``HB4xp67``), which are kept out of every other repair with
the other fractional-drive cells, because their pins crowd M1. Synthesis
may use fractional-drive logic cells, which the router met without a
violation. On global and detailed routes, hold repair takes only the ends
below the margin. The partition's tree stage also pads ends that meet it
narrowly, and the top's pads none.

The counter memories hold their inputs for 50 ps after their clock. Their
clock pins are aimed 100 ps ahead of the registers' mean arrival at SS, so
that this hold time is not met by delay on each data input. Each memory's
leaf buffer, which drives the memory alone, is driven from the net one level
higher in the tree, and the memories then arrive 48 to 90 ps ahead. Their
inputs keep more than 200 ps of setup slack, and their read paths gain the
time.

No hold check is removed from either mode. The shift mode also stands for
the tester's capture cycle (``scan_en`` 0, both clocks from one tester
clock), which has no mode of its own, so it keeps every hold check on the
paths between the two clock trees and on the bus reset's bypass. Scan inputs
and the partitions' data pins are timed alike in both modes, with the same
clocks and the same margin, so the functional repair already meets them in
shift mode and a removal would save no buffer.

7 The 1.1 GHz grade
===================

The 1.1 GHz grade (``g1100``) is timed by the same files. Its mode files in
``flow/constraints/g1100`` set the grade's parameters and then read the main
grade's file of the same name, so neither grade's constraints can drift from
the other's. The parameters are listed below; every other value, the
uncertainty, derates, drive, load, ``hclk`` and the shift clock among them, is
the main grade's.

.. table:: Parameters of the two grades

   =============================================  ===========  ===========
   Parameter                                      1.0 GHz      1.1 GHz
   =============================================  ===========  ===========
   ``clk`` period in ``func``                     1000 ps      909 ps
   Scan port budgets in ``func`` (half period)    500 ps       454.5 ps
   Bound of ``rst_n`` and of both crossings       1000 ps      909 ps
   Top budgets of the MAC heads and engine ports  450, 350 ps  450, 350 ps
   Partition head budget                          500 ps       500 ps
   Partition descriptor, verdict, result budget   450 ps       450 ps
   Partition link and ``rst_n`` budget            600 ps       600 ps
   Partition ``desc_ready`` minimum delay         0 ps         -20 ps
   =============================================  ===========  ===========

The top keeps the specification's budgets, since they stand for the MAC's and
the engine's own clock-to-output and wire delay, which do not shrink with the
period. The partition budgets are derived as in section 4: the top's budget
plus the top wiring between chip port and partition pin, which does not
shrink either. On release 1.2 that wiring took at most 112.6 ps on the
descriptor ready inputs of partition 0, against the 100 ps estimated, so the
engine ports' margin at the top is 12.6 ps smaller than the partition's own.
The link budget gives the top's side the same 600 ps for the same wiring, and
the partition's side takes the 91 ps by which the period shrinks.

Hold repair of the grade sees both sign-off corners in both modes at every
repair, the partition's shift mode included. After detailed routing, a
repair on the extracted wires adds buffers only, to the 10 ps margin at SS
and FF in both modes, and fixes slew with the test inputs free of their case
values. On the grade's first top layout (run R19), the shift mode's AHB
inputs read 1.0 ps of hold at SS on the routed wires, where the global
route's estimate had read over 30 ps, and sign-off read +7.6 ps, as thin as
release 1.2's +7.1 ps on the same inputs.

7.1 Early descriptor ready
--------------------------

The grade's partition is laid out afresh, and its hold at ``desc_ready`` must
cover the top's earliest arrival at that pin. With a minimum delay of 0 ps the
partition assumes that ``desc_ready`` arrives with its registers' mean clock.
At the top, ``desc_ready`` passes only the port buffer and a short wire, while
the partition's registers may run up to the 15 ps balance tolerance behind the
top's mean. On release 1.3's layouts of the grade, the top's clock tree stage
read the hold slacks at FF below, on the path from ``desc_ready`` to
``u_desc_queue.count[0]``, which the partition alone read at 21.9 ps.

.. table:: Hold slack at FF of ``desc_ready``, release 1.3

   =========  ==============  ===========  ==========================
   Instance   Top tree stage  Partition    Arrival against partition
   =========  ==============  ===========  ==========================
   u_port3    9.6 ps          21.9 ps      12.3 ps early
   u_port2    16.5 ps         21.9 ps      5.4 ps early
   u_port1    37.5 ps         21.9 ps      15.6 ps late
   u_port0    94.5 ps         21.9 ps      72.6 ps late
   =========  ==============  ===========  ==========================

Partition 3 was 0.4 ps inside the top's 10 ps repair margin, so the top put
two hold buffers (about 91 ps at SS) ahead of its ``desc_ready``, which also
starts the partition's worst setup path through the ``count`` adder. The
grade's partition therefore takes ``desc_ready`` 20 ps before its mean clock
at minimum: the 12.3 ps measured, plus the 6.7 ps by which partition 3's
clock pin, 8.3 ps late at SS, can still move within the balance tolerance,
rounded up. The paths from ``desc_ready`` keep at least 47.6 ps of hold at SS,
so the fast corner sets this value. The verdict inputs keep 0 ps, because the
top reads at least 17 ps of hold on them before its repair and their setup
paths are not the partition's worst.

The partition's hold repair would meet the new budget by sizing the port's
input buffer into a hold cell, on the ``count`` and ``stored`` setup paths.
In the grade, the functional setup paths from ``desc_ready`` with less than
80 ps of setup slack, about what one such resize costs at SS, keep their cells
and nets through every hold repair. Delay then goes only on the branches that
these paths do not take, and a short path that shares all of its cells with
a guarded path (``desc_ready`` to ``count[4]``) keeps its own slack, 6.5 ps
at FF on the routed layout against the 10 ps margin. The top then reads over
20 ps of hold at every ``desc_ready`` before its repair and buffers none.

8 Partition clock pin
=====================

From release 1.6 the partition's ``clk`` pin drives one clock entry buffer
(``BUFx12_ASAP7_75t_L``) placed beside the pin, and nothing else, so the pin
loads the top's tree with one buffer input and a short wire. ``clk`` keeps
the driving cell of every other input (``BUFx4_ASAP7_75t_R``), since the
sign-off's constraint check requires a driving cell on every input, clocks
included, and rejected a stated transition on ``clk`` ("no set_driving_cell
for both edges, min and max"). Into the new pin the driving cell gives a
transition of 15.3 to 17.0 ps at SS and 7.7 to 8.1 ps at FF, each corner
timed with its own edge.

The top must deliver an edge between 6.0 and 25.0 ps at each partition
pin, at every corner and in both modes, in either grade. The range runs from
the fastest edge at FF to the slowest at SS that the trial top layouts
delivered on sign-off's extracted wires, rounded outward, and it holds the
driving cell's edges at both corners.

.. table:: Edges at the partition ``clk`` pins in the trial top layouts

   =======  ==========================  ==========================
   Grade    Fastest at FF               Slowest at SS
   =======  ==========================  ==========================
   1.0 GHz  7.2 ps (``u_port0``)        23.8 ps (``u_port3``)
   1.1 GHz  6.8 ps (``u_port0``)        22.1 ps (``u_port2``)
   =======  ==========================  ==========================

``make check-clock-pins`` times the top's final layout flat, one corner a
session (SS and FF, and TT on sign-off's extracted wires), in both modes, and
fails where an edge at any of the four pins, rising or falling, early or
late, lies outside the range. ``make check-clock-pins-bad`` runs it
on the timing case's layout against a range of 1 to 2 ps, which it must
reject.
