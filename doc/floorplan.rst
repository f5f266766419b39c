.. ----------------------------------------------------------------------------
.. floorplan.rst
.. Floorplans of the port partition and the top
.. ----------------------------------------------------------------------------

=====================
MSRX floorplan
=====================

MSRX is laid out in two levels. The port partition ``msrx_port`` is hardened
once and placed four times in the top ``msrx_top``, whose outline is an L. All
coordinates are in microns from the lower left corner of the die. Sizes are
snapped to the ASAP7 site (0.054 um) and row (0.27 um) grids. The stage
scripts are in ``flow/port``, ``flow/top`` and ``flow/common``, and the tools
that run them are listed in ``tools/README.rst``.

1 Port partition
================

1.1 Outline
-----------

The partition core is 99.36 um wide and 108.0 um high (1840 sites by 400
rows), inside a die of 101.52 by 110.16 um. The 1.08 um ring between core and
die holds the edge pins clear of the power straps.

The height is set by the macros. From the bottom, the column holds the head
rows, the lookup row, a routing gap, the two-bank window stack and the queue
rows, as the table below shows.

.. table:: Core height

   =====================  ===========  =====================================
   Band                   Height (um)  Holds
   =====================  ===========  =====================================
   Head rows              10.8         head register, parser, hash
   Lookup row             28.0         key and policy macros
   Gap                    4.4          lookup to window wiring
   Window stack           56.08        two macros on a 28.08 um pitch
   Top rows               8.72         descriptor queue, verdict, links
   Total                  108.0
   =====================  ===========  =====================================

The width follows from the cell area of the first synthesis. The next table
gives the derivation. Utilization counts standard cells and macros over the
core, and the target is 54% at the end of the flow.

.. table:: Core width

   ========================================  =============
   Item                                      Area (um2)
   ========================================  =============
   Synthesis, 13,397 cells (3,613 flops)     1,958
   After the scan swap and placement         2,433
   Hold buffers, 936 macro inputs x 5 BUFx2  341
   Clock tree                                30
   Standard cells, final estimate            2,804
   Twelve ``fakeregfile_64x64``              2,809
   Total                                     5,613
   Core at 54%                               10,394
   ========================================  =============

A core of 10,394 um2 at 108 um high is 96.2 um wide. The width is raised to
99.36 um, so the final estimate is 52.3% and the margin holds a deeper
descriptor queue. The macro arrangement below needs at least 89.6 um.

1.2 Macros
----------

Each ``fakeregfile_64x64`` is 8.36 by 28.0 um with its pins on the left edge
(M4), so a macro that serves logic to its right is mirrored (MY). The
positions are listed below, by instance pattern.

.. table:: Partition macros

   ========================================  =======  =======  ======
   Instance pattern                          x        y        Orient
   ========================================  =======  =======  ======
   ``*u_sc_lookup*u_key0*u_macro``           1.080    11.880   MY
   ``*u_sc_lookup*u_key1*u_macro``           25.596   11.880   R0
   ``*u_sc_lookup*u_policy0*u_macro``        67.500   11.880   MY
   ``*u_sc_lookup*u_policy1*u_macro``        92.070   11.880   R0
   ``*u_replay_update*u_win_a0*u_macro``     1.080    44.280   MY
   ``*u_replay_update*u_win_a1*u_macro``     1.080    72.360   MY
   ``*u_replay_update*u_win_b0*u_macro``     29.430   44.280   R0
   ``*u_replay_update*u_win_b1*u_macro``     29.430   72.360   R0
   ``*u_replay_update*u_win_a2*u_macro``     63.720   44.280   MY
   ``*u_replay_update*u_win_a3*u_macro``     63.720   72.360   MY
   ``*u_replay_update*u_win_b2*u_macro``     92.070   44.280   R0
   ``*u_replay_update*u_win_b3*u_macro``     92.070   72.360   R0
   ========================================  =======  =======  ======

The four lookup macros stand in a row above the head rows. Key banks 0 and 1
face each other across a 16.2 um channel, and so do the two policy banks, and
the hit select takes the 33.5 um between the pairs. Each window copy stands as
two stacks of two. Banks 0 and 1 of copy A face banks 0 and 1 of copy B across
a 20 um replay column at the left edge, and banks 2 and 3 face each other
across a second column at the right edge. The middle 25.9 um between the
stacks holds the 4:1 bank select. The upper macro of a stack sits 28.08 um
above the lower one, which keeps both on the row grid. Macros at the core
edge stand flush with it.

1.3 Rows, halos and taps
------------------------

Every macro has a halo of 1.08 um on each side, in which no row is made. It
keeps cell shapes on M1 and M2 clear of the 210 pins on each macro's M4
edge. Rows shorter than 14 um get no tap cells, so every gap between macros
(or between a macro and the core edge) is either zero or at least 14 um plus
both halos. The lookup channels are therefore 16.2 um, and the replay columns
20 um.

Tap cells (``TAPCELL_ASAP7_75t_R``, also used as end caps) stand every 25 um
along each well. No cell is then more than 12.5 um from a tap, under half of
the kit's 30 um, which covers rows that the halos cut short.

1.4 Pins
--------

The pin edges are listed below. Pins on the bottom and top edges are on M5,
those on the left edge on M4.

.. table:: Partition pins

   ==========================================  ========  ==============================
   Ports                                       Edge      Span (um from the die corner)
   ==========================================  ========  ==============================
   ``mac_head_*``                              bottom    whole edge
   ``desc_*``, ``vrd_*``, ``res_*``            top       whole edge
   ``cnt_*``, ``cfg_*``                        top       whole edge
   ``clk``, ``rst_n``, ``scan_*``              left      1.08 to 11.88
   ==========================================  ========  ==============================

The clock, reset and scan pins are on the left edge beside the head rows,
the only stretch of that edge with no macro behind it. At the top this edge
faces the channel to the neighbouring partition, which carries the clock,
reset and scan enable trees, so these nets reach all four partitions without
crossing the head or cipher buses.

1.5 Power grid
--------------

The partition grid is given below. The supply pins are the M6 straps, which
the top reaches from its M7 straps.

.. table:: Partition grid

   =====  ==========  ===========  =========  ===================================
   Layer  Direction   Width (um)   Pitch      Use
   =====  ==========  ===========  =========  ===================================
   M1     horizontal  0.018        0.54       rails
   M2     horizontal  0.018        0.54       rails
   M5     vertical    0.12         5.4        straps, vias to rails and macro M4
   M6     horizontal  0.288        5.4        straps, supply pins
   =====  ==========  ===========  =========  ===================================

Straps every 20 rows keep the rail drop within the partition's 1.0% share.
The macros' M4 rails take vias from the M5 straps that pass over them.
Signals are routed on M2 to M6 and the clock on M4 to M6.

2 Top
=====

2.1 Outline
-----------

The die is a 504 by 252 um rectangle less its upper right quarter, which the
cipher engines take. Die and core are both L-shaped polygons, with a core
margin of 2.16 um. The height follows from the partition, as the table below
shows, and the width is twice the height.

.. table:: Top half-height

   ===========================  ===========
   Band                         Height (um)
   ===========================  ===========
   Core margin                  2.16
   Port buffer rows             5.4
   Partition die                110.16
   Channel under the notch      6.12
   Core margin                  2.16
   Half height                  126.0
   ===========================  ===========

The channel under the notch is within the 12 um limit and still holds 5.0 um
of rows, outside the 1.08 um halo, for the descriptor and verdict buffers of
ports 2 and 3. The counter and configuration links of those ports run
through it as well, since M7 is vertical and M8 carries power.

2.2 Partitions and memories
---------------------------

The block positions are listed below. The partitions stand in a row along the
bottom edge with 5.4 um channels between them, port 3 flush with the right
core edge. Ports 2 and 3 lie under the notch and ports 0 and 1 under the
upper left quarter. The 77.4 um of rows left of port 0 hold the bus buffers
and the trees of the clocks, reset and scan enable.

.. table:: Top blocks

   ========================================  =======  =======  ======
   Instance pattern                          x        y        Orient
   ========================================  =======  =======  ======
   ``u_port0``                               79.542   7.560    R0
   ``u_port1``                               186.462  7.560    R0
   ``u_port2``                               293.382  7.560    R0
   ``u_port3``                               400.302  7.560    R0
   ``*u_cnt_bank0*u_sram*u_macro`` to 3      179.658  125.820  MY
   ``*u_cnt_bank4*u_sram*u_macro`` to 7      215.838  125.820  R0
   ========================================  =======  =======  ======

Counter banks 0 to 3 and 4 to 7 stand as two stacks of four, 21.6 um apart in
y, near the inner corner of the L. Their pins face a 19.44 um channel of bank
logic between the stacks. The 17.28 um of rows between the right stack and
the notch edge hold the buffers of the port 0 and port 1 cipher pins.

2.3 Rows, halos and taps
------------------------

The partitions and memories have a halo of 2.7 um at the sides and 1.08 um
above and below. At the sides it removes the rows from the 5.4 um channels
between partitions, which would be too short for taps and serve for routing
only. Above and below it leaves 4.3 um of port buffer rows under the
partitions. Memory channels are sized, like the partition's, to leave 14 um
of rows inside the halos. Taps stand every 25 um along each well, as in the
partition.

2.4 Pins
--------

Pins are placed one by one on routing tracks, in groups centred as the table
below gives. Pins on horizontal edges are on M5, those on vertical edges on
M4. No pin lies on the notch of the die.

.. table:: Top pins

   ==============================================  ========================  ======================  ===========
   Ports                                           Edge                      Centre                  Pitch (um)
   ==============================================  ========================  ======================  ===========
   ``macN_head_*``                                 bottom                    below partition N       0.384
   ``gcm2_*``, ``gcm3_*``                          notch, horizontal         above partition 2, 3    0.576
   ``gcm1_*``                                      notch, vertical           y = 146                 0.192
   ``gcm0_*``                                      notch, vertical           y = 208                 0.192
   ``ahb_*``                                       left                      y = 189                 0.384
   ``clk``, ``hclk``, ``rst_n``, ``scan_*``        top of the short arm      x = 200                 0.96
   ==============================================  ========================  ======================  ===========

The clock, reset and test pins take the inner end of the short arm's top
edge, the point of that edge nearest to the side pins of all four
partitions. The scan ports of the partitions' chains travel up to 400 um
from there.

2.5 Power grid and bumps
------------------------

The top grid continues the partition's rails and straps, cut away over the
partitions, and adds the layers below.

.. table:: Top grid

   ========  ==========  ===========  =========  =========================================
   Layer     Direction   Width (um)   Pitch      Use
   ========  ==========  ===========  =========  =========================================
   M1 to M6                                      as in the partition
   M7        vertical    0.544        10.8       crosses the top's M6 and partitions' pins
   M8        horizontal  1.6          25.0       mesh
   M9        vertical    1.6          25.0       mesh, bump landing, supply pins
   ========  ==========  ===========  =========  =========================================

The vias from M6 to M7 are cut at a pitch of 0.078 um and those from M8 to M9
at 0.114 um, since the default arrays break the kit's via spacing rules.

The mesh is fed at bump sites on M9. Each rail's bumps stand 50 um apart on
every second M9 strap of that rail, starting at y = 25 um for VDD and
y = 50 um for VSS, and only where the strap lies in the die. The floorplan
stage writes the sites to ``build/top/1_floorplan/bump_sites.txt`` (70 sites,
one per line as net, layer, x and y), which is the feed for the drop
analysis. The top's share of the static drop is 2.0%.

Signals are routed on M2 to M7 and the clock on M4 to M7.

3 Scan
======

Every flop is a scan flop. The synthesized ``DFFHQN`` flops are swapped for
the ``SDFH`` flop of the same drive and Vt after the floorplan. The chains
are stitched by location after a first global placement, followed by a
timing-driven placement. The chains of each level are listed below.

.. table:: Scan chains

   =========  ========================  ======  =========================
   Level      Ports                     Chains  Flops per chain
   =========  ========================  ======  =========================
   Partition  ``scan_in[9:0]``,         10      361 or 362 (clk)
              ``scan_out[9:0]``
   Top        ``scan_in[47:40]``,       8       540 or 541 (clk),
              ``scan_out[47:40]``               112 (hclk)
   =========  ========================  ======  =========================

Each chain holds flops of one clock and at most 600 of them. Each clock gets
the fewest chains that keep that limit, and spare chains go to the clocks
with the longest ones. A chain is a wedge of its clock's flops seen from the
scan pins. It runs outward along one half of the wedge and back along the
other, in serpentine rings 2.16 um deep, so both ends lie next to the pins.
The last flop of a chain drives the scan output pin, so it is never a
synchronizer's first stage (``*_sync.stage1*``), and of the last 50 flops the
one with the fewest loads is taken. The partitions' chains reach the top's
``scan_in[39:0]`` and ``scan_out[39:0]`` through the RTL.

``SDFH`` has only the QN output, so the data is inverted at every flop of a
chain. The order of each chain, from scan input to scan output, is written
to ``2_place/scan_chains.txt`` of each level for the shift bench. The scan
enable net gets a buffer tree from the placement's repair, with a fanout
bound of 24.

4 Placement and clock tree
==========================

4.1 Settings
------------

Placement runs at the slow corner with the constraints of the functional
mode. The clock tree stage loads the slow and the fast corner, reads the
constraints again over the built tree, so that port budgets count from the
clock's mean arrival, and repairs setup and then hold. Each level's settings
are in its ``settings.tcl``, and their values are listed below.

.. table:: Placement and clock tree settings

   ===============================  ===========  ===========  ==========================================
   Setting                          Partition    Top          Reason
   ===============================  ===========  ===========  ==========================================
   Target density                   0.60         0.60         40% of each bin left for tree, hold, repair
   Fanout bound during repair       24           24           buffer tree on the scan enable
   Port buffers                     all          by repair    one small load on each partition input
   Output buffer                    BUFx6f       none         drives 100 to 400 um of top wire
   Setup margin of repair           10 ps        10 ps
   Hold margin of repair            10 ps        0            partition hold reads worse in flat timing
   Clock buffers                    BUFx4 to 12  BUFx4 to 12  LVT, short insertion delay
   ===============================  ===========  ===========  ==========================================

The output buffers of the partition are kept at their size, since the
partition's own slack on an output says nothing of the top's share of the
same cycle.

4.2 Results
-----------

The results of the first layouts of both levels are given below. Slack is
at SS for setup and at FF for hold, from placement estimates of the wires.

.. table:: Results

   =========  =====  ========  ========  ========  ===========  ========
   Level      Stage  WNS (ps)  TNS (ps)  Hold      Util. (%)    Overflow
                                         WNS (ps)
   =========  =====  ========  ========  ========  ===========  ========
   Partition  place  +61       0                   48.8         0.099
   Partition  tree   +46       0         +0.7      49.9
   Top        place  -8        -8                  40.9         0.100
   Top        tree   -44       -358      +6.4      41.0
   =========  =====  ========  ========  ========  ===========  ========

The partition's tree has 187 to 204 ps of insertion delay and 17 ps of skew,
and hold repair adds about 1,000 buffers. The top's tree does not yet balance the
partitions' clock pins against the latency in their timing views (260 to
457 ps of insertion delay across its sinks), and its setup misses are on the
scan ports. The top's utilization counts the partitions as macros, and its
own cells take 2,990 um2, about 4% of its free area.

5 Stages and checks
===================

Each stage starts from the database that the previous stage saved, and saves
its own database and DEF in ``build/port`` or ``build/top``. The make targets
are listed below.

.. table:: Make targets

   =========================  ==============================================================
   Target                     Result
   =========================  ==============================================================
   ``port-floorplan``         ``1_floorplan``: outline, macros, taps, scan flops, grid, pins
   ``port-place``             ``2_place``: placed, stitched, repaired partition
   ``port-cts``               ``3_cts``: clock tree, setup and hold repair
   ``port-views``             ``views``: abstract LEF and Liberty of ``CORNER``
   ``port-check``             floorplan and scan targets held on the placed partition
   ``place-port-ci``          floorplan, placement and check, from the synthesized netlist
   ``top-floorplan``          top ``1_floorplan``
   ``top-place``              top ``2_place``
   ``top-cts``                top ``3_cts``
   ``top-check``              floorplan and scan targets held on the placed top
   ``port-picture``           ``2_place/msrx_port.png``
   ``top-picture``            ``2_place/msrx_top.png``
   ``floorplan-check-bad``    passes only if the checker rejects ``tests/cases/floorplan_bad``
   =========================  ==============================================================

Each stage stops on a constraint that matches no object, on an unconstrained
timing endpoint, on a macro that is not fixed, lies outside the core, off
the site grid, in another orientation or over another macro, and on a supply
pin or supply net that does not reach the grid. A partition input that its
timing view leaves unread is listed but does not stop the top.

``checks/floorplan_check.py`` reads the placed DEF, the chain list and the
level's ``settings.tcl``. It checks utilization, the halos' keep-outs, pin edges and
layers, macro orientation and fixing, the top signal layer, and the count,
length and ends of the scan chains.

The partition's views are written from its latest stage, ``3_cts`` by
default. The Liberty views are written one corner per session
(``make port-views CORNER=FF``, then ``TT`` and ``SS``), from the
constraints without their driving cells.
