..
   ----------------------------------------------------------------------------
   integration.rst
   Notes for chip integration
   ----------------------------------------------------------------------------

=========================
MSRX integration notes
=========================

MSRX is delivered as one hard block, ``msrx_top``, in ASAP7. It contains the
four port partitions ``u_port0`` to ``u_port3``, each a placed copy of the
hardened ``msrx_port``, the eight counter memories and the AHB-Lite register
port. The frame ports run on ``clk`` at 1.0 GHz and the register port on
``hclk`` at 500 MHz, asynchronous to ``clk``. The figures below are those of
the final layouts of run R18 (release 1.2) unless a section names another
source. Release 1.1 (run R14) changed the partition by an ECO on release
1.0's layout, release 1.2 kept that partition and laid the top out again
inside the same outline, pins and LEF, release 1.3 added the 1.1 GHz grade,
and release 1.4 (run R22) gates the register files' clocks and lays both
levels of both grades out again. Release 1.5 (run R23) keeps release
1.4's layouts and takes power and drop at line rate, release 1.6 (run
R24) gives the partition's clock pin a single entry buffer, and release 1.7
(run R26) repairs four faults at the register port and the replay window
and lays both levels of both grades out again, as does release 1.8 (run
R28) with fewer cells. Sections 8.1 to 8.8 give what each release changes
for integration.

1 Outline and pins
==================

1.1 Outline
-----------

The die is a 504 by 252 um rectangle less its upper right quarter, which is
left for the AES-GCM engines. The L covers 95,256 um2. Its corners, in um
from the lower left corner of the die and in the order of the DEF, and the
positions of the four partitions are listed below. The tables of this
section are generated from ``build/top/final/msrx_top.def`` by
``doc/tables/pin_table.py``.

.. include:: tables/top_outline.rst

Corners 3, 4 and 5 bound the notch. Its edge from corner 3 to corner 4 is
called the vertical notch edge below, and its edge from corner 4 to corner 5
the horizontal notch edge. Each partition is a 103.68 by 110.16 um rectangle
placed without rotation, and the partitions stand in a row 6.48 um above the
bottom edge. The notch holds no shape of the block's GDS.

The abstract view ``msrx_top.lef`` gives the bounding rectangle of 504 by
252 um as its SIZE, since a LEF macro is a rectangle. Every layer from the
wells to M9 and Pad is obstructed over the two rectangles of the L alone,
0 to 504 by 0 to 126 um and 0 to 252 by 126 to 252 um, so the notch is free
for other blocks and their wires.

1.2 Pins
--------

Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only
the supply. Pins on horizontal edges are on M5 and measure 0.024 um along
the edge by 0.192 um into the die, and pins on vertical edges are on M4
with the same size turned. Every pin lies wholly inside the die. The pins on
the outer edges touch the edge, and those on the two notch edges stand
0.096 um off it, because the router takes the notch for an obstruction of
wide metal.

The head buses lie on the bottom edge below their partitions. The engine
ports of ports 2 and 3 are on the horizontal notch edge above their
partitions, and those of ports 0 and 1 on the vertical notch edge. The
AHB-Lite port is on the left edge, and the clocks, the resets and the scan
ports take the inner end of the top edge of the short arm. Every port and
bus is listed below, edge by edge in the order of the outline's corners,
with the range of its pin centres. A bus is one row, and its range runs from
the lowest to the highest centre of its bits.

.. include:: tables/top_pins.rst

2 Port timing
=============

The timing views and the sign-off assume the port timing below. The files
are ``flow/constraints/msrx_top.sdc`` for the budgets,
``msrx_top_func.sdc`` and ``msrx_top_shift.sdc`` for the clocks and cases of
each mode, and ``common.sdc`` for drive, load, uncertainty and derates, all
in ``flow/constraints``. Sections 3 and 4 of the constraints document
derive the budgets. Times are in ps. A maximum delay is the share of the
cycle used outside the block, so an input delay of 450 ps leaves the block
the rest of the 1000 ps cycle, less uncertainty. Every minimum delay is 0.

.. table:: Port budgets of the top

   ===================  ===============================================  ============================  ===========  ============
   Interface            Ports                                            Clock                         Input delay  Output delay
   ===================  ===============================================  ============================  ===========  ============
   MAC heads            ``macN_head_valid``, ``macN_head_data``,         ``clk``                       450          450
                        ``macN_head_ready``
   Engine               ``gcmN_desc_*``, ``gcmN_vrd_*``, ``gcmN_res_*``  ``clk``                       350          350
   AHB-Lite             every ``ahb_*`` port, ``ahb_hresetn`` included   ``hclk``                      1000         1000
   Scan chains 0 to 46  ``scan_in[46:0]``, ``scan_out[46:0]``            ``clk``                       half period  half period
   Scan chain 47        ``scan_in[47]``, ``scan_out[47]``                ``hclk`` (``clk`` in shift)   half period  half period
   ===================  ===============================================  ============================  ===========  ============

Half a period is 500 ps on ``clk`` and 1000 ps on ``hclk`` in the functional
mode, and 5000 ps in shift. Shift mode keeps the other budgets, with both
clock ports on the one shift clock. ``rst_n`` has no budget. In the
functional mode it is bounded by a maximum delay of 1000 ps to the reset
synchronizers, with clock latency ignored and hold not checked, and in shift
it is held at 1. ``scan_en`` and ``scan_mode`` are constants in each mode, so
they are not timed.

The conditions common to every port are listed below.

.. table:: Drive, load and margins

   ==========================  ===============================================
   Item                        Value
   ==========================  ===============================================
   Input drive                 ``BUFx4_ASAP7_75t_R``, pin Y, on every input
   Output load                 5 fF on every output
   Clock uncertainty           30 ps setup, 10 ps hold, on every clock
   Derate, cells and nets      0.95 early, 1.05 late
   Derate, macro cell delays   0.90 early, 1.10 late
   ==========================  ===============================================

Every budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The source constraints find that arrival
with a helper procedure of the sign-off tools, and the hand-off SDC of each
mode (section 8) names the register clock pin whose arrival is nearest the
mean as each budget's ``-reference_pin``. Logic outside whose registers receive
the clock at that same time sees the budgets as given. The chip's clock tree
must therefore reach the block's clock pins earlier than the MAC's and the
engine's registers by the insertion delay of section 3. An outside register
clocked earlier or later than that moves the budget by the difference.

The Liberty views were written from the functional constraints without
their driving cells. Their arcs are measured from the clock pins and include
the insertion delay. They cover the functional mode alone, and shift
mode is timed from the netlist, the SPEF and ``msrx_top_shift.sdc``. The
partition's own budgets (500, 450 and 600 ps) matter only inside the block
and are derived in section 4 of the constraints document.

3 Clocks
========

The clocks are listed below.

.. table:: Clocks

   ========  ===============================  ==============================  ============================================
   Clock     Functional mode                  Shift mode                      Registers
   ========  ===============================  ==============================  ============================================
   ``clk``   1000 ps (1.0 GHz)                10 ns, from the tester's clock  ports, counters, ``clk`` side of the crossing
   ``hclk``  2000 ps (500 MHz)                10 ns, the same tester clock    AHB-Lite slave, ``hclk`` side of the crossing
   ========  ===============================  ==============================  ============================================

``clk`` must also clock the MAC and the engine interfaces, because the head,
descriptor, verdict and result ports are timed against it. ``hclk`` is
asynchronous to it. The only paths between the two clocks are the handshake
of the AHB crossing and the reset synchronizers, each bounded by 1000 ps in
the functional constraints. In shift mode the tester drives ``clk`` and
``hclk`` from one clock, and both pins must see its edge at the same time.
The ``hclk`` tree was balanced against the ``clk`` tree for that mode, and
paths between the domains are checked for hold there, so skew between the
two pins comes out of their hold margin. The top's smallest hold slack in
shift mode, +7.1 ps at SS, is on an AHB-Lite input, which that mode times
against ``clk`` while ``hclk`` registers capture it.

The clock insertion delays of both levels are listed below. The top's
figures run from its clock ports, and the partition's from its own ``clk``
pin. Register files have a read clock and a write clock each, so the
partition has 24 macro clock pins.

.. table:: Clock insertion delay in ps, min, mean and max

   =================================================  =====  =======================  =======================
   Path                                               Pins   SS                       FF
   =================================================  =====  =======================  =======================
   ``clk`` port to the partitions' ``clk`` pins       4      224.0, 230.7, 235.6      138.4, 144.4, 151.0
   ``clk`` port to the top's own registers            3,783  401.4, 419.3, 427.4      242.2, 254.9, 262.4
   ``clk`` port to the counter memories' clock pins   8      342.8, 351.5, 357.7      210.6, 219.4, 225.6
   ``hclk`` port to its registers                     113    443.7, 445.6, 446.7      239.7, 241.2, 242.2
   Partition ``clk`` pin to its registers             4,257  183.8, 188.9, 194.2      105.0, 111.0, 117.1
   Partition ``clk`` pin to its register files        24     194.4, 196.5, 199.0      111.7, 115.2, 117.5
   =================================================  =====  =======================  =======================

These figures were measured with OpenROAD on the final netlists
(``build/top/final/msrx_top.v`` and ``build/port/final/msrx_port.v``) and
the sign-off SPEF of each level, with the libraries loaded as
``flow/common/setup.tcl`` loads them, one corner per session. Each level was
read with its functional SDC, with propagated clocks and with the derates
removed, so the figures are nominal. The clock ports are driven by
``BUFx4_ASAP7_75t_R`` as the SDC sets. The top was timed alone, on the
partition's Liberty view of the same corner, and the partition alone. The
figure at a pin is the latest arrival of the rising edge.

The partitions' pins are reached at 227.5, 224.0, 235.6 and 235.6 ps at SS
(ports 0 to 3). Added to the partition's own insertion, the partitions'
registers lie about 408 to 430 ps behind the ``clk`` port at SS and about
243 to 268 ps at FF, in line with the top's own registers. The counter
memories are clocked about 68 ps ahead of the top's registers at SS on
purpose, so that their 50 ps input hold is not met by delay on each input
(constraints document, section 6); their inputs keep over 200 ps of setup
slack. The clock spread check of the project times both levels flat with
the late derate of 5% and reports the registers and the macros apart. On
release 1.2's layouts (rebuilt by run R20) the registers of both levels lie
between 421.4 and 449.7 ps at SS (spread 28.3 ps, against its bound of
100 ps) and between 254.0 and 280.2 ps at FF (26.2 ps), and the counter
memories are clocked 64.7 to 80.4 ps ahead of the top's registers at SS,
against their aim of 100 ps with a tolerance of 50 ps
(``build/checks/spread/func.log`` and ``shift.log``).

4 Resets
========

The resets are listed below, as section 8 of the interface specification
states them.

.. table:: Resets

   ===============  ================================  ================================  ============================================
   Reset            Assertion and release             Minimum length low                Clears
   ===============  ================================  ================================  ============================================
   ``rst_n``        asynchronous, synchronized on     16 ``clk`` and 4 ``hclk`` cycles  ports, counters, both sides of the crossing
                    both clocks inside the block
   ``ahb_hresetn``  released synchronously to         4 ``hclk`` cycles                 AHB-Lite slave, both sides of the crossing
                    ``hclk``, as AHB-Lite requires
   ===============  ================================  ================================  ============================================

The MAC and the engine must be reset together with ``rst_n``, because a
verdict for a descriptor issued before the reset cannot be recognized after
it. Either reset may be asserted alone, and no order between the two is
required, since a reset of either domain resets both sides of the crossing
(design specification, section 6). The times after the release at which
heads, credits and register transfers are served again, and the state that
survives each reset, are given in section 8 of the interface specification.
Both resets are held at 1 while the scan chains shift.

5 Supply
========

The block has one supply, ``VDD``, and its ground, ``VSS``, with no power
domains. Their pins are the straps of the M9 mesh, listed below.

.. include:: tables/top_supply.rst

The grid continues from M1 and M2 rails through M5 and M6 straps and M7
straps to a mesh of 1.8 um straps every 5.6 um per rail on M8 (horizontal)
and M9 (vertical). Section 2.5 of the floorplan document gives its widths
and pitches.

The drop analysis of sign-off feeds the mesh at 35 bump sites per rail
(``signoff/msrx_top.bumps.toml``, floorplan document section 2.5). Each site
is a 16 um square pad centred on an M9 strap of its rail, which feeds the
three straps of that rail under it. The sites are listed below. The chip's
bumps must stand on these sites, or the drop figures do not hold.

.. table:: Bump sites, pad centres in um

   ====  =============  ======================================  =====
   Rail  Rows at y      Pad centres x                           Sites
   ====  =============  ======================================  =====
   VDD   25, 75         12.56 to 466.16, every 50.4 (10 a row)  20
   VDD   125, 175, 225  12.56 to 214.16, every 50.4 (5 a row)   15
   VSS   25, 75         37.76 to 491.36, every 50.4 (10 a row)  20
   VSS   125, 175, 225  37.76 to 239.36, every 50.4 (5 a row)   15
   ====  =============  ======================================  =====

The current of each rail is listed below. It is the total power of run R23
from the sign-off power check (229.3 mW at 1.0 GHz) divided by the supply
voltage, and spread evenly over the bump sites of the rail. The power was
computed at TT (0.70 V, 25 C) in the functional mode, with the activity of
the line-rate phase of the top bench's workload mix
(``workload_uniform``, seed 1, from 75,284.5 to 78,615.5 ns) at ``clk``
1 ns and ``hclk`` 2 ns. That activity comes from a simulation without cell
delays, so glitch power is left out. Each partition counts with the
45.89 mW of its own run over the line-rate phase of the partition bench's
workload. Over the whole workload runs (run R22) the block drew 185.2 mW.
The 1.1 GHz grade's figures are in section 8.5.

.. table:: Current per rail at TT, line rate

   ====  ==========  =======  ============  =====  ==============
   Rail  Power (mW)  Voltage  Current (mA)  Sites  Mean per site
   ====  ==========  =======  ============  =====  ==============
   VDD   229.3       0.70 V   327.6         35     9.4 mA
   VSS   229.3       0.70 V   327.6         35     9.4 mA
   ====  ==========  =======  ============  =====  ==============

Fed at these sites with ideal supplies, the static drop is 1.21% on VDD and
1.04% on VSS at the top, and 1.65% and 1.61% with the partition's own drop
added, against 3% per rail.

6 Scan
======

The block is full scan with 48 chains, each of flops of one clock. The scan
ports are ``scan_en``, ``scan_mode``, ``scan_in[47:0]`` and
``scan_out[47:0]``. Chains 0 to 39 run through the partitions (chain
``10*N+k`` is chain ``k`` of port ``N``), and chains 40 to 47 through the
top's own registers. The chains of each level are listed below, from
section 3 of the floorplan document and the chain lists of run R18.

.. table:: Scan chains

   =========  ================  ========  ===========  ===============
   Level      Top-level chains  Clock     Chains       Flops per chain
   =========  ================  ========  ===========  ===============
   Partition  0 to 39           ``clk``   10 per copy  425 or 426
   Top        40 to 46          ``clk``   7            540 or 541
   Top        47                ``hclk``  1            113
   =========  ================  ========  ===========  ===============

Every scan flop shifts through an inverting output, so a bit leaves
``scan_out[b]`` as many shift cycles after it entered ``scan_in[b]`` as the
chain has flops, inverted when that number is odd. The order of each chain
is in the hand-off's ``msrx_port_scan_chains.txt`` and
``msrx_top_scan_chains.txt``. From release 1.2 the top's own chains are
ordered by clock leaf after the clock tree is built, so their order differs
from release 1.1's while their ports, clocks and lengths stay.

Two modes are constrained. Their case values are listed below.

.. table:: Modes

   ========  =============  ===========  =========  ===============  ===========================================
   Mode      ``scan_mode``  ``scan_en``  ``rst_n``  ``ahb_hresetn``  Clocks
   ========  =============  ===========  =========  ===============  ===========================================
   func      0              0            free       free             ``clk`` 1000 ps, ``hclk`` 2000 ps
   shift     1              1            1          1                one clock of 10 ns on ``clk`` and ``hclk``
   ========  =============  ===========  =========  ===============  ===========================================

``scan_mode`` bypasses the reset synchronizers, and clock gates take their
test enable from ``scan_en``.

7 Operation
===========

7.1 Result stream
-----------------

Each port gives one result for each verdict, in verdict order, a fixed
number of cycles after the verdict is accepted (interface specification,
section 3.3). The result has no ready signal, so the frame buffer that holds
frames for the engine must take one result per cycle. It releases a frame
only when ``gcmN_res_accept`` is 1. A frame is discarded when its verdict
failed authentication, when it was late (a replay that passed the lookup's
early check), or when it was stale because its SA was re-installed while it
was in flight (interface specification, section 4.4).

7.2 Software
------------

The register port takes 32-bit transfers at word-aligned addresses. Other
sizes and unaligned addresses get ERROR, as do the other cases of section
5.1 of the interface specification, whose sections are cited below. A
transfer that needs a port holds ``ahb_hreadyout`` low until it finishes.
Every 64-bit word is written and read low half first (section 5.3). The
usual sequences are listed below, with the sections that define them.

.. table:: Software sequences

   ==================  ===================================================================  =============
   Task                Sequence                                                             Sections
   ==================  ===================================================================  =============
   Install or change   Clear the entry's bit in ``ROW_VALID`` or ``STASH_VALID``, write     5.2, 5.3, 6
   an SC               its key and policy, then set the bit again. A head accepted after
                       the response to the last write sees the new entry.
   Re-install an SA    Write the SA's ``WINDOW`` word, which sets its LAPN and opens a      4.5, 5.1, 5.2
   on a re-key         fence, so that verdicts of descriptors built from the old window
                       are stale. With four fences active the write has no effect and
                       answers ERROR. Retry it once ``FENCE_STATUS`` shows a free entry.
   Read a counter      Read the low half of ``COUNT[p][sa]`` (OK count), which holds the    5.3, 6
                       high half (drop count), then the high half. One high half is held
                       for the whole bus, so two masters must not interleave counter
                       reads. A read is exact once the ports have been idle for the
                       time that section 6 gives, and bounded during traffic.
   Recover from a      A transfer that ends with the time-out is still performed once       1, 5.1
   time-out            ``clk`` runs, and the next port request waits for it, so it is not
                       repeated. Beyond the request that the crossing holds, only one
                       timed-out request is kept, so after a time-out the next port
                       transfer is issued once ``clk`` is known to run.
   ==================  ===================================================================  =============

8 Hand-off files
================

``make handoff``, run after ``make signoff`` (``make release`` runs both),
writes each level's views one
corner per session where they are out of date and gathers the files below
in ``build/handoff/msrx_top`` and ``build/handoff/msrx_port``. ``LEVEL`` is
``msrx_top`` or ``msrx_port``.

.. table:: Hand-off files of each level

   ====================================  ===========================================================
   File                                  Content
   ====================================  ===========================================================
   ``LEVEL.gds``                         layout, with the cells as instances. The register files
                                         and memories are empty cells, and the top's GDS holds the
                                         partition's layout in the partition's cell.
   ``LEVEL.lef``                         abstract view, with every layer obstructed over the die
                                         and the pins at the edges (section 1.1)
   ``LEVEL_SS.lib``, ``_TT``, ``_FF``    timing views, each written in a session that loaded its
                                         corner alone, from the final database with extracted
                                         wires. The top's were written with the partition's view
                                         of the same corner.
   ``LEVEL.v``                           final netlist, without fill and decap cells, with taps
   ``LEVEL_SS.spef``, ``_TT``, ``_FF``   wires extracted by sign-off. The three files are equal,
                                         because the kit has one set of extraction rules.
   ``LEVEL_func.sdc``, ``_shift``        constraints of each mode, written from the final database
                                         with the mode's source files read, so that procedures and
                                         variables are resolved and each budget names its
                                         reference pin. The reference pins were found at SS.
   ``LEVEL_scan_chains.txt``             order of every scan chain, from ``scan_in`` to ``scan_out``
   ``MANIFEST.md5``                      checksums of every file, in ``build/handoff``
   ====================================  ===========================================================

The partition's files let a flat analysis link each ``u_portN`` with its
netlist and SPEF, as the project's flat timing check does. The source
constraints stay in ``flow/constraints``.

The views of a release are compared with those of the release before by
``doc/tables/view_delta.py``, which takes both hand-off folders. It compares
a level's LEF byte for byte and by its size, pins, pin shapes and
obstructions, and for each corner's Liberty view gives the largest change
of every timing arc's delay or constraint values, with the arcs that moved
listed by the size of their change. ``make view-delta PREVIOUS_BUILD=DIR``
compares both levels of each grade with those of the build folder DIR of
the previous release.

8.1 Changes for release 1.1
---------------------------

Release 1.1 changes the partition alone, by an ECO on release 1.0's
layout. The top's database, netlist and GDS placement are release 1.0's,
and its GDS holds the new partition layout in the partition's cell. An
integrator who holds release 1.0 must take the new partition GDS, netlist,
SPEF and Liberty views, and the new top GDS and top Liberty views, and must
check the items below.

.. table:: Integration checks for release 1.1

   ==========================  ==========================================================================
   Item                        Release 1.1 against release 1.0 (run R14)
   ==========================  ==========================================================================
   Partition LEF               equal byte for byte: outline, 533 pins, their shapes, layers and order,
                               and the obstructions
   Partition pins              unchanged, so every top wire to a partition stays as routed
   Partition Liberty views     every arc is present in both. The largest change of an interface arc is
                               6.6 ps (``cfg_addr`` setup at SS), and no arc of the MAC, engine or
                               result ports moved more than 2.2 ps. The partition's minimum period at SS
                               moved from 952.9 ps to 984.7 ps, since the ECO's new path is its worst.
   Top LEF and pins            equal to release 1.0's, with the top's DEF equal byte for byte
   Chip-level timing           to be repeated with the new partition views; the project's flat timing
                               check moved by 0.4 ps (setup +27.3 to +26.9 ps, hold +8.7 ps unchanged)
   ==========================  ==========================================================================

The arcs that moved are listed below, from the views of run R14 against
those of the rebuilt release 1.0, which equal R13's.

.. include:: tables/view_delta.rst
   :start-after: Do not edit

8.2 Changes for release 1.2
---------------------------

Release 1.2 keeps release 1.1's partition and lays the top out again from
its netlist inside the same outline, ports and pins, so that the top's LEF
is release 1.1's byte for byte. Its scan chains are ordered anew by clock
leaf, its hold repair is new, and the counter memories are clocked ahead of
the registers (section 3). An integrator who holds release 1.1 must take
the new top GDS, netlist, SPEF, SDC, Liberty views and scan chain orders,
and must check the items below. The partition's files are unchanged.

.. table:: Integration checks for release 1.2

   ==========================  ==========================================================================
   Item                        Release 1.2 against release 1.1 (runs R18 and R14)
   ==========================  ==========================================================================
   Top LEF                     equal byte for byte: outline, 1,869 pins, their shapes, layers and order,
                               and the obstructions
   Top pins                    unchanged, so every chip wire to the block stays as routed
   Top Liberty views           every arc is present in both, and every arc moved, since the clock tree
                               and the repairs are new. The clock insertion of ``clk`` at SS moved from
                               474.8 to 389.7 ps (min, a counter memory) and 524.1 to 494.2 ps (max),
                               and of ``hclk`` by -66 ps. Interface arcs moved by up to 139 ps
                               (``ahb_haddr`` hold at SS).
   Scan chains 40 to 47        same ports, clocks and lengths, new order (hand-off chain file)
   Chip-level timing           to be repeated with the new top views. The project's flat timing check
                               reads setup +28.9 ps and hold +4.5 ps (+26.9 and +8.7 ps in release 1.1).
   Power and current           402.3 mW (402.8 mW), 574.8 mA per rail at TT
   ==========================  ==========================================================================

The arcs that moved most are listed below, from the top's hand-off views of
run R18 against those of run R14, written by the command below::

    python3 doc/tables/view_delta.py R14/handoff R18/handoff doc/tables/view_delta_top.rst \
        --design msrx_top --labels 1.1 1.2 --threshold 40

Here ``R14/handoff`` and ``R18/handoff`` are the hand-off folders of the
two runs. Arcs that moved by 40 ps or less are counted but not listed.

.. include:: tables/view_delta_top.rst
   :start-after: Do not edit

8.3 The 1.1 GHz grade
---------------------

Release 1.3 adds the 1.1 GHz grade, whose hand-off ``make GRADE=g1100
handoff`` gathers in ``build/g1100/handoff`` with the same files and names
as the 1.0 GHz grade's. Both levels keep release 1.2's outline, pins and
LEF, so a chip takes either grade without a change to its floorplan or
its wiring to the block. An integrator who takes the grade must take every
other file of both levels and check the items below.

.. table:: The 1.1 GHz grade against the 1.0 GHz grade

   ==========================  ==========================================================================
   Item                        1.1 GHz grade against the 1.0 GHz grade (run R20)
   ==========================  ==========================================================================
   LEF of both levels          equal byte for byte to release 1.2's
   SDC, ``func``               ``clk`` at 909 ps; scan budgets of chains 0 to 46 at half of it (454.5
                               ps); the bounds of ``rst_n`` and of both crossings 909 ps. ``hclk``, the
                               port budgets, uncertainty, derates, drive and load are unchanged. The
                               reference pins of the budgets are the grade's own.
   SDC, ``shift``              the same constraints, with the grade's reference pins
   Partition Liberty views     every arc is present in both, 888 a corner. 281 arcs moved by more
                               than 40 ps at SS and 21 at FF, the most ``vrd_data`` setup at SS
                               (147.8 ps). The partition's minimum period at SS is 874.5 ps (984.7
                               ps).
   Top Liberty views           every arc is present in both, 3,030 a corner. 1,128 arcs moved by
                               more than 40 ps at SS and 206 at FF, the most the AHB inputs' setup
                               at SS (187.4 ps).
   Scan chains                 the same ports, clocks and lengths. The partition's chains hold the
                               grade's own order, and the top's are ordered again by clock leaf.
   Power and current           441.4 mW at TT on the workload (402.3 mW), 630.6 mA per rail
                               (574.8 mA), 18.0 mA per bump site on average (16.4 mA). Static drop
                               1.95% VDD and 1.72% VSS summed over both levels (1.78%, 1.58%).
   Chip-level timing           to be repeated with the grade's views and SDC. The project's flat
                               check reads setup +4.3 ps and hold +11.4 ps.
   ==========================  ==========================================================================

The arcs that moved are listed below, from the two grades' hand-off views
of run R20, written by the command in each table's source, where
``R20/handoff`` and ``R20/g1100/handoff`` are the run's two hand-off
folders.

.. include:: tables/view_delta_g1100_port.rst
   :start-after: Do not edit

.. include:: tables/view_delta_g1100_top.rst
   :start-after: Do not edit

8.4 Changes for release 1.4
---------------------------

Release 1.4 gates the register files' clocks inside the partition at both
grades and lays both levels of both grades out again, inside release 1.2's
outlines, ports and pins. Each grade's hand-off keeps its folder and file
names (``build/handoff`` and ``build/g1100/handoff``). An integrator who
holds release 1.3 of a grade must take every file of both levels of that
grade and check the items below; the floorplan and the wiring to the block
do not change.

.. table:: Release 1.4 against release 1.3, each grade

   ==========================  ========================================  ========================================
   Item                        1.0 GHz grade (runs R22 and R20)          1.1 GHz grade (runs R22 and R20)
   ==========================  ========================================  ========================================
   LEF of both levels          equal byte for byte to release 1.2's      equal byte for byte to release 1.2's
   Partition view latency      max 187.2 ps at SS (191.1), 110.9 ps at   max 183.3 ps at SS (200.7), 110.6 ps at
                               FF (113.8); min 143.3 ps at SS (169.5)    FF (120.8); min 142.4 ps at SS (154.6)
   Partition Liberty views     every arc is present in both, 888 a       every arc is present in both, 888 a
                               corner; 250 moved by more than 40 ps at   corner; 292 moved by more than 40 ps at
                               SS and 36 at FF, the most ``vrd_data``    SS and 76 at FF, the most
                               setup at SS (+158.1 ps). The ``clk``      ``mac_head_data`` setup at SS (+133.9
                               pin's capacitance rose from 1.4 to 13.4   ps). The ``clk`` pin's capacitance rose
                               fF, since it now drives the gates' root   from 1.4 to 13.3 fF
                               buffer as well
   Top Liberty views           every arc is present in both, 3,030 a     every arc is present in both, 3,030 a
                               corner; 1,159 moved by more than 40 ps    corner; 971 moved by more than 40 ps at
                               at SS and 163 at FF, the most             SS and 148 at FF, the most
                               ``gcm3_desc_data`` output delay at SS     ``gcm1_vrd_data`` setup at SS (-155.0
                               (+153.4 ps)                               ps)
   Top view latency, ``clk``   max 442.8 ps at SS (415.6), 267.6 ps at   max 455.7 ps at SS (428.4), 277.1 ps at
                               FF (254.5); min 328.9 ps at SS (320.7)    FF (261.7); min 339.6 ps at SS (322.1)
   SDC                         unchanged                                 the partition's ``desc_ready`` has a
                                                                         minimum delay of -20 ps (constraints
                                                                         document, section 7.1)
   Scan chains                 same ports, clocks and lengths at both    same ports, clocks and lengths at both
                               levels; new order in the partition        levels; new order in the partition
   Power and current           185.2 mW at TT (402.3), 264.5 mA per      202.8 mW at TT (441.4), 289.7 mA per
                               rail (574.8), 7.6 mA per bump site on     rail (630.6), 8.3 mA per bump site on
                               average (16.4)                            average (18.0)
   Static drop, sum of levels  1.46% VDD, 1.59% VSS (1.78%, 1.58%)       1.60% VDD, 1.72% VSS (1.95%, 1.72%)
   Chip-level timing           to be repeated with the new views; the    to be repeated with the new views; the
                               project's flat check reads setup +36.8    project's flat check reads setup +20.4
                               ps and hold +11.9 ps (+28.9, +4.5)        ps and hold +11.8 ps (+4.3, +11.4)
   ==========================  ========================================  ========================================

The partition's clock latency is the view's ``max_clock_tree_path`` and
``min_clock_tree_path`` at the first slew of its table. The register files
sit on a branch of their own from the partition's clock pin, so the view's
clock pin drives one more buffer input. The arcs that moved are listed
below, from the hand-off views of run R22 against those of run R20, written
by the command in each table's source, where ``R20/handoff`` and
``R22/handoff`` (``g1100/handoff`` for the 1.1 GHz grade) are the runs'
hand-off folders; ``make view-delta PREVIOUS_BUILD=DIR`` runs the same.
Arcs that moved by 40 ps or less are counted but not listed.

.. include:: tables/view_delta_release_main_port.rst
   :start-after: Do not edit

.. include:: tables/view_delta_release_main_top.rst
   :start-after: Do not edit

.. include:: tables/view_delta_release_g1100_port.rst
   :start-after: Do not edit

.. include:: tables/view_delta_release_g1100_top.rst
   :start-after: Do not edit

8.5 Changes for release 1.5
---------------------------

Release 1.5 keeps release 1.4's layouts of both grades: both final DEF
files of each grade equal run R22's checksums, and every hand-off file of
run R23 equals run R22's but for the dates in the GDS and SPEF headers
(compared record by record and line by line). The sign-off now takes
power, and the static drop that rests on it, over the line-rate phase of
each level's workload run (releases document, section 5.2), and the
figures that a chip's rail and package budget should use are those below.
Each is at TT (0.70 V, 25 C) in the functional mode; release 1.4's figures
over the whole run (run R22) stand beside those at line rate (run R23).
The current per rail is the power over the supply, and the block's drop
is the sum of the partition's and the top's.

.. table:: Power, current per rail and static drop at TT, whole run (R22) and line rate (R23)

   ==============  ===================  ===================  ===================  ===================
   Level           Power (mW)           Current per rail     Drop on VDD          Drop on VSS
                                        (mA)
   ==============  ===================  ===================  ===================  ===================
   1.0 GHz grade
   Partition       35.2, 45.9           50.3, 65.5           0.29%, 0.44%         0.57%, 0.57%
   Top's own       44.4, 45.8           63.4, 65.4           1.17%, 1.21%         1.02%, 1.04%
   Block           185.2, 229.3         264.5, 327.6         1.46%, 1.65% (sum)   1.59%, 1.61% (sum)
   1.1 GHz grade
   Partition       38.5, 50.3           55.1, 71.9           0.31%, 0.49%         0.60%, 0.60%
   Top's own       48.6, 50.1           69.4, 71.6           1.28%, 1.30%         1.12%, 1.14%
   Block           202.8, 251.3         289.7, 359.0         1.59%, 1.79% (sum)   1.72%, 1.74% (sum)
   ==============  ===================  ===================  ===================  ===================

The top's own cells are the block less its four partitions, each of which
counts with its own run's power; the top's drop is that of the top's own
sign-off analysis, fed at the bump sites. The limits are
55 and 60 mW per partition, 260 and 285 mW for the block, 1.0% of drop in
the partition, 2.0% at the top and 3% for the sum per rail. The groups
behind these figures are in the releases document, section 5.4.

The bump sites of section 5 are unchanged. Spread evenly over the 35
sites of each rail, the block's current at line rate is 9.4 mA per site at
1.0 GHz and 10.3 mA at 1.1 GHz (7.6 and 8.3 mA over the whole run).

Release 1.4 and 1.5's partition ``clk`` pin loaded the top's clock tree
with 13.4 fF, since it drove the register file gates' root buffer as well;
release 1.6 replaces that pin with one of a single buffer input, and
section 8.6 gives its load and the transition that the top must deliver.

8.6 Changes for release 1.6
---------------------------

Release 1.6 gives the partition's ``clk`` pin one clock entry buffer
(``BUFx12_ASAP7_75t_L``) placed beside the pin, which is the port net's only
load; the register tree and the register file gates' branch are built from
its output. Both levels of both grades are laid out again from their clock
tree stage: synthesis, floorplan, macro and pin placement, grid and
placement are release 1.4's (both levels' placed DEF files equal run R22's),
both LEFs equal release 1.2's, and the top's clock tree stage equals
release 1.4's. The pin's capacitance in the Liberty views and the
transition that the top's tree must deliver at each partition pin are
listed below (run R24).

.. table:: Partition ``clk`` pin, release 1.6

   ===========  ==============================  ==============================
   Corner       1.0 GHz grade                   1.1 GHz grade
   ===========  ==============================  ==============================
   Capacitance  1.36 fF at SS, 1.45 fF at TT,   1.37 fF at SS, 1.46 fF at TT,
                1.59 fF at FF (13.39, 13.57,    1.60 fF at FF (13.28, 13.46,
                13.85 fF in release 1.5)        13.74 fF in release 1.5)
   Transition   6.0 to 25.0 ps at every corner  6.0 to 25.0 ps at every corner
   to deliver   and in both modes               and in both modes
   ===========  ==============================  ==============================

The partition's constraints drive ``clk`` with the same driving cell as
every other input, which into the new pin gives 15.3 to 17.0 ps at SS and
7.7 to 8.1 ps at FF, inside the range (constraints document, section 8).
``make check-clock-pins`` holds the top's final layout to the range at
every corner and in both modes. Run R24's top delivers the edges below at
the four pins, rising and falling, early and late (flat timing on the
sign-off's extracted wires, functional mode; the shift mode's are the
same).

.. include:: tables/clock_pins_r24.rst
   :start-after: Do not edit

The partition's latency from its ``clk`` pin, the views'
``max_clock_tree_path`` and ``min_clock_tree_path`` at the first slew of
their tables, moved as listed below. The latest register keeps release
1.4's latency within 5.1 ps at SS and FF; the earliest is later by 8 to
11 ps, so the registers spread less.

.. table:: Partition view latency from ``clk``, release 1.5 and 1.6

   ==============  ==========================  ==========================
   Figure          1.0 GHz grade               1.1 GHz grade
   ==============  ==========================  ==========================
   max at SS       187.2, 183.7 ps             183.2, 183.5 ps
   max at TT       138.7, 137.6 ps             137.1, 140.2 ps
   max at FF       110.8, 111.0 ps             110.6, 115.7 ps
   min at SS       143.3, 153.9 ps             142.4, 151.7 ps
   min at FF       82.9, 92.0 ps               82.3, 91.9 ps
   ==============  ==========================  ==========================

The other figures of this document that release 1.6 moves are given in
the releases document, section 4.4. An integrator who holds release 1.5
of a grade must take every file of both levels of that grade; the
floorplan, the pins and the wiring to the block do not change.

8.7 Changes for release 1.7
---------------------------

Release 1.7 changes what the register port and the replay window do
(interface specification, sections 4.2, 4.4 and 5.1): a timed-out transfer
is still performed, a key or policy read answers 6 to 8 cycles after
``cfg_valid``, an SA whose window reaches 2^64 takes no frame until its
window is written, and a ``STATUS`` read sees a clear written in the cycle
before. Both levels of both grades are laid out afresh inside the same
outlines, pins and LEFs, so every file of both levels of a grade changes.
The partition's ``clk`` pin stays 1.37 fF at SS, 1.46 fF at TT and 1.60 fF
at FF, and run R26's top delivers 7.3 to 23.8 ps at the pins at 1.0 GHz.
Release 1.7 is signed off by run R27 on run R26's layouts.

8.8 Changes for release 1.8
---------------------------

Release 1.8 changes no port, pin, outline, LEF or behaviour. Both levels
of both grades are synthesized with fractional-drive cells and laid out
afresh, so every file of both levels of a grade changes. The partition
holds 17,180 placed cells at 1.0 GHz and 17,520 at 1.1 GHz, the top
26,632 and 26,724 of its own. The partition's ``clk`` pin stays 1.36 fF at
SS, 1.45 fF at TT and 1.59 fF at FF. At 1.0 GHz the top delivers 6.9 to
23.6 ps at the partition pins. At 1.1 GHz ``u_port2/clk`` sees 25.4 ps at
SS, 0.4 ps over the range of section 8.6, which stays a listed miss of the
release. Block power at TT at line rate is 229.8 and 252.1 mW.

8.9 Changes for release 1.9
---------------------------

Release 1.9 changes no port, pin, outline or LEF. A ``STATUS`` read in
the data phase of a write of 1 now returns 1 while the port reset is in
effect, as section 6 of the interface specification states. The
partition's files and views are release 1.8's but for the GDS header
dates, so an integrator who holds release 1.8's partition keeps it. The
top of each grade is synthesized and laid out afresh, with 26,789 and
26,531 placed cells of its own. It delivers 6.8 to 18.4 ps at the
partition pins at 1.0 GHz and 7.1 to 18.2 ps at 1.1 GHz, within the range
of section 8.6 at both grades. Block power at TT at line rate is 229.8
and 252.2 mW.

9 Estimates
=============

The register files and the counter memories have typical views only, and
some figures rest on them. Those figures are estimates, as listed below.

.. table:: Figures that are estimates

   ======================================  ================================================================
   Figure                                  Why
   ======================================  ================================================================
   Timing through every register file      the typical Liberty view serves at SS, TT and FF, with its cell
   and counter memory                      delays derated by 10% in place of 5%. This includes the window
                                           read cycle (design specification, section 2.2) and every
                                           path of the Liberty views through a macro.
   Macro power                             the typical view's internal power at the workload's activity
                                           plus a fixed figure from the design specification (section
                                           7), 1.2 mW for each ``fakeregfile_64x64`` and 1.5 mW for
                                           each ``fakeram7_128x64``, 1.32 and 1.65 mW in the 1.1 GHz
                                           grade. In release 1.5, at line rate, the macros give 36.2
                                           of each partition's 45.9 mW and 179.3 of the block's 229.3 mW
                                           (39.6 of 50.3 mW and 196.4 of 251.3 mW in the 1.1 GHz grade).
   Current per rail and static drop        both follow from the power above
   ======================================  ================================================================

10 Limits of the checks
=======================

The items below were not checked, or were checked only in part, for this
block.

- There is no UPF or other power intent. The block has one supply and no
  power domains, isolation or level shifters.
- No electromigration limit was checked. The kit's technology LEF states no
  current density, and the sign-off drop analysis does not judge current.
- No signal integrity analysis was run, neither crosstalk delay nor noise.
- No timing at the chip level was run. The block was timed against its
  budgets, on its own and flat with its partitions.
- Power was computed at TT alone, for one workload, without glitch power.
  The drop is static, with ideal supplies at the bump sites, and neither
  dynamic drop nor the package and bump resistance was analysed.
- Wires were extracted with one set of rules, so the corners differ only in
  their cells.
- The register files and memories are empty cells in the GDS, taken as their
  LEF pins by the layout checks.
- The kit has no sign-off decks. DRC ran the flow's KLayout deck on a sample
  of 266 of the top's 1,326 windows (36 of 132 in the partition), and markers
  of the rules that stock blocks break too were not judged. LVS traced the
  metal and vias of the GDS to the cells' pins, and no device was extracted.
- The kit has no antenna rules, and no metal fill was inserted. The fill
  step places filler and decap cells only.
- No capture mode (``scan_mode`` 1, ``scan_en`` 0) is constrained, and no
  test patterns or fault coverage were produced. The chains were simulated
  shifting without timing.
- The clock crossings were checked for their structure, and their protocol
  only by the benches.
- Equivalence of the layouts with the RTL was proved with ``scan_en`` at 0,
  and the scan outputs were left out of it.
