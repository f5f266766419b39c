.. ----------------------------------------------------------------------------
.. floorplan.rst
.. Floorplans and layouts of the port partition and the top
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

The partition core is 101.52 um wide and 108.0 um high (1880 sites by 400
rows), inside a die of 103.68 by 110.16 um. The 1.08 um ring between core and
die holds the edge pins clear of the power straps.

The height is set by the macros. From the bottom, the column holds the head
rows, the lookup row, a routing gap, the two-bank window stack and the queue
rows, as the table below shows. Each macro's lower edge lies on a multiple
of 2.16 um from the die corner, where the row grid (0.27 um) meets the M4
track pitch (0.048 um), so that the macros' M4 pins lie on routing tracks.

.. table:: Core height

   =====================  ===========  =====================================
   Band                   Height (um)  Holds
   =====================  ===========  =====================================
   Head rows              11.88        head register, parser, hash
   Lookup row             28.0         key and policy macros
   Gap                    4.4          lookup to window wiring
   Window stack           56.08        two macros on a 28.08 um pitch
   Top rows               7.64         descriptor queue, verdict, links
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

A core of 10,394 um2 at 108 um high is 96.2 um wide. The width was first
raised to 99.36 um, for an estimate of 52.3% with a margin for a deeper
descriptor queue. With the queue at 16 entries the routed partition measured
54.8% (run R05), so the core was widened to 101.52 um, which gives 53.6%.
The macro arrangement below needs at least 89.6 um.

1.2 Macros
----------

Each ``fakeregfile_64x64`` is 8.36 by 28.0 um with its pins on the left edge
(M4), so a macro that serves logic to its right is mirrored (MY). The
positions are listed below, by instance pattern, as lower left corners from
the die corner.

.. table:: Partition macros

   ========================================  =======  =======  ======
   Instance pattern                          x        y        Orient
   ========================================  =======  =======  ======
   ``*u_sc_lookup*u_key0*u_macro``           1.080    12.960   MY
   ``*u_sc_lookup*u_key1*u_macro``           25.596   12.960   R0
   ``*u_sc_lookup*u_policy0*u_macro``        67.500   12.960   MY
   ``*u_sc_lookup*u_policy1*u_macro``        92.070   12.960   R0
   ``*u_replay_update*u_win_a0*u_macro``     1.080    45.360   MY
   ``*u_replay_update*u_win_a1*u_macro``     1.080    73.440   MY
   ``*u_replay_update*u_win_b0*u_macro``     25.596   45.360   MY
   ``*u_replay_update*u_win_b1*u_macro``     25.596   73.440   MY
   ``*u_replay_update*u_win_b2*u_macro``     67.500   45.360   R0
   ``*u_replay_update*u_win_b3*u_macro``     67.500   73.440   R0
   ``*u_replay_update*u_win_a2*u_macro``     92.070   45.360   R0
   ``*u_replay_update*u_win_a3*u_macro``     92.070   73.440   R0
   ========================================  =======  =======  ======

The four lookup macros stand in a row above the head rows. Key banks 0 and 1
face each other across a 16.2 um channel, and so do the two policy banks, and
the hit select takes the 33.5 um between the pairs. Each window copy stands as
two stacks of two, one stack above each lookup macro. Copy B's stacks face
the middle, where the bank select reads them, and copy A's stacks face the
two outer channels. The upper macro of a stack sits 28.08 um above the lower
one, which keeps both on the row grid. Macros at the core edge stand flush
with it.

Macros block M1 to M4, so horizontal wires cross a stack on M6 alone. With
copy A and copy B facing each other across a column at each side, the read
data of both copies of two banks crossed a stack to the middle, and global
routing overflowed along the stacks' edges. Since the placer pulls the read
logic to the middle in any case, copy B now faces the middle, and only copy
A's read data crosses a stack.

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

   ================================================  ========  ==============================
   Ports                                             Edge      Span (um from the die corner)
   ================================================  ========  ==============================
   ``mac_head_*``                                    bottom    whole edge
   ``desc_*``, ``vrd_*``, ``res_*``                  top       9.72 to 100.44
   ``cnt_*``, ``cfg_*``                              top       9.72 to 100.44
   ``scan_in*``, ``scan_out*``                       top       1.08 to 9.72
   ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``    left      1.08 to 12.96
   ================================================  ========  ==============================

The clock, reset and scan control pins are on the left edge beside the head
rows, the only stretch of that edge with no macro behind it. At the top this
edge faces the channel to the neighbouring partition, which carries the
clock, reset and scan enable trees, so these nets reach all four partitions
without crossing the head or cipher buses. The chain ends take the left end
of the top edge, the point of the partition nearest to the top's scan pins.
From the lower left corner, the top's wires to them ran up to 450 um and
missed the half-period budget of the scan ports.

1.5 Power grid
--------------

The partition grid is given below. The supply pins are the pieces of the M6
straps under the top's M7 straps, which the top draws over each partition
from the partition's own origin: VSS centred at 1.62 um plus a multiple of
5.4 um, and VDD 0.744 um to its right. Each strap carries 19 pins of each
rail, 390 for VDD and 388 for VSS in all.

.. table:: Partition grid

   =====  ==========  ===========  =========  ===================================
   Layer  Direction   Width (um)   Pitch      Use
   =====  ==========  ===========  =========  ===================================
   M1     horizontal  0.018        0.54       rails
   M2     horizontal  0.018        0.54       rails
   M5     vertical    0.12         2.7        straps, vias to rails and macro M4
   M6     horizontal  0.288        5.4        straps, supply pins at the M7 crossings
   =====  ==========  ===========  =========  ===================================

Pins at the crossings make both levels' drop analyses draw the partition's
current where the vias are. With the whole straps as pins, the top's analysis
drew each strap's share at its middle, which put 17% of drop on the top
(run R11). With crossings every 10.8 um the current carried along M6 between
them raised the partition's own drop from 0.55% to 1.04%, over its 1.0%
share, so the crossings stand every 5.4 um.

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
   Port buffer rows             4.32
   Partition die                110.16
   Channel under the notch      7.2
   Core margin                  2.16
   Half height                  126.0
   ===========================  ===========

The partitions' lower edge lies at 6.48 um, on the 2.16 um grid on which
their M4 pins meet the top's tracks. The channel under the notch is within
the 12 um limit and holds 6.1 um of rows, outside the 1.08 um halo, for the
descriptor and verdict buffers of ports 2 and 3. The counter and configuration links of those ports run
through it as well, since M7 is vertical and M8 carries power.

2.2 Partitions and memories
---------------------------

The block positions are listed below. The partitions stand in a row along the
bottom edge with channels of 5.2 to 5.6 um between them, port 3 within
0.3 um of the right core edge. Each partition's x is a multiple of 0.432 um
from the die corner, where the site grid meets the M5 track pitch, so that
its M5 pins lie on the top's tracks. Ports 2 and 3 lie under the notch,
port 0 under the upper left quarter, and port 1 under the notch's corner at
x = 252 um. The 68.7 um of rows left of port 0 hold the bus buffers
and the trees of the clocks, reset and scan enable.

.. table:: Top blocks

   ========================================  =======  =======  ======
   Instance pattern                          x        y        Orient
   ========================================  =======  =======  ======
   ``u_port0``                               70.848   6.480    R0
   ``u_port1``                               179.712  6.480    R0
   ``u_port2``                               289.008  6.480    R0
   ``u_port3``                               397.872  6.480    R0
   ``*u_cnt_bank0*u_sram*u_macro`` to 3      179.658  125.280  MY
   ``*u_cnt_bank4*u_sram*u_macro`` to 7      215.838  125.280  R0
   ========================================  =======  =======  ======

Counter banks 0 to 3 and 4 to 7 stand as two stacks of four on a 23.76 um
pitch in y, near the inner corner of the L. The 2.16 um between memories is
the halos' width. Abutted memories broke the M4 spacing where wires reach
the pins at the foot of the upper one. Their pins face a 19.44 um channel of bank
logic between the stacks. The 17.28 um of rows between the right stack and
the notch edge hold the buffers of the port 0 and port 1 cipher pins.

2.3 Rows, halos and taps
------------------------

The partitions and memories have a halo of 2.7 um at the sides and 1.08 um
above and below. At the sides it removes the rows from the 5.4 um channels
between partitions, which would be too short for taps and serve for routing
only. Above and below it leaves 3.24 um of port buffer rows under the
partitions. Memory channels are sized, like the partition's, to leave 14 um
of rows inside the halos. Taps stand every 25 um along each well, as in the
partition.

2.4 Pins
--------

Pins are placed one by one on routing tracks, in groups centred as the table
below gives. Pins on horizontal edges are on M5, those on vertical edges on
M4. Every pin lies wholly inside the die. The router counts the notch as an
obstruction of wide metal, so the pins on the two notch edges stand
0.096 um off them.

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
partitions. The scan ports of the partitions' chains travel up to 340 um
from there to the chain ends at the left end of each partition's top edge.

2.5 Power grid and bumps
------------------------

The top grid continues the partition's rails and straps, cut away over the
partitions, and adds the layers below.

.. table:: Top grid

   ========  ==========  ===========  =========  =========================================
   Layer     Direction   Width (um)   Pitch      Use
   ========  ==========  ===========  =========  =========================================
   M1 to M6                                      as in the partition, outside the partitions
   M7        vertical    0.544        10.8       crosses the top's M6 straps
   M7        vertical    0.544        5.4        over each partition, on its supply pins
   M8        horizontal  1.8          5.6        mesh
   M9        vertical    1.8          5.6        mesh, bump landing, supply pins
   ========  ==========  ===========  =========  =========================================

M8 and M9 carry only the supply. Their straps are as wide as the kit allows
(2.0 um) less a margin, at the 1.0 um spacing of wide metal, which gives
each rail a third of both layers. The vias from M6 to M7 are cut at a pitch
of 0.078 um and those from M8 to M9 at 0.5 um, since the default arrays
break the kit's via spacing rules.

The mesh is fed at bumps on M9. The bumps stand in rows 50 um apart,
starting at y = 25 um, and VDD and VSS alternate every 25 um along a row, so
each rail has a bump every 50 um in both directions. A bump's pad is 16 um
square and centred on an M9 strap of its rail, and it feeds the three
straps of that rail under it. The floorplan stage writes the feed points to
``build/top/1_floorplan/bump_sites.txt``, one every 2 um along those straps,
and ``make bump-sources`` turns them into ``signoff/msrx_top.bumps.toml``
for the drop analysis. The top's share of the static drop is 2.0%.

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
   Partition  ``scan_in[9:0]``,         10      451 or 452 (clk)
              ``scan_out[9:0]``
   Top        ``scan_in[47:40]``,       8       540 or 541 (clk, chains 40
              ``scan_out[47:40]``               to 46), 161 (hclk, chain 47)
   =========  ========================  ======  =========================

Each chain holds flops of one clock and at most 600 of them. Each clock gets
the fewest chains that keep that limit, and spare chains go to the clocks
with the longest ones. The clocks take their port bits in order of size,
the largest first, so the top's ``hclk`` chain is always chain 47, whose
ports the constraints time against ``hclk``. A chain is a wedge of its clock's flops seen from the
scan pins. It runs outward along one half of the wedge and back along the
other, in serpentine rings 2.16 um deep, so both ends lie next to the pins.
The last flop of a chain drives the scan output pin, so it is never a
synchronizer's first stage (``*_sync.stage1*``), and of the last 50 flops the
one with the fewest loads is taken. The partitions' chains reach the top's
``scan_in[39:0]`` and ``scan_out[39:0]`` through the RTL.

``SDFH`` has only the QN output, so the data is inverted at every flop of a
chain. The order of each chain, from scan input to scan output, is written
to ``2_place/scan_chains.txt`` of each level for the shift bench.

Once a level's clock tree is built, each of its own chains keeps its flops
and ports but is stitched again leaf by leaf (``scan_restitch`` in
``scan.tcl``). Leaves follow the mean position of their flops in the
placement order, and flops keep that order within a leaf, so the chain still
runs out and back from its pins, and a scan input takes its data from a flop
on the same clock leaf wherever the chain does not change leaf. The skew
between such flops is near zero, so the hold check at the scan input needs
no delay. The new order is written to ``3_cts/scan_chains.txt``. The scan
enable net gets a buffer tree from the placement's repair, with a fanout
bound of 24.

4 Placement, clock tree and routing
===================================

4.1 Settings
------------

Placement runs at the slow corner with the constraints of the functional
mode. The clock tree stage loads the slow and the fast corner, reads the
constraints again over the built tree, so that port budgets count from the
clock's mean arrival, and repairs setup and then hold. Global routing
repairs setup and hold again on the routed wires at both corners, and
detailed routing and fill follow. Each level's settings are in its
``settings.tcl``, and their values are listed below.

.. table:: Placement, clock tree and routing settings

   ===============================  ===========  ===========  ==========================================
   Setting                          Partition    Top          Reason
   ===============================  ===========  ===========  ==========================================
   Target density                   0.60         0.60         40% of each bin left for tree, hold, repair
   Fanout bound during repair       24           24           buffer tree on the scan enable
   Port buffers                     all          all          one small load and a known driver per port
   Output buffer                    BUFx6f       BUFx4        drives 100 to 400 um of top wire
   Setup margin of repair           10 ps        10 ps
   Hold margin of repair            10 ps        10 ps        measured gap of the estimate to sign-off
   Hold margin, clock crossings     --           20 ps        shift mode, one clock on both trees
   Slew kept in hand at routing     3%           3%           sign-off's extraction reads a little higher
   Clock buffers                    BUFx4 to 12  BUFx4 to 12  LVT, short insertion delay
   Longest span of the tree         any          100 um       partition pins along the lower edge
   Macro clock balance              15 ps        15 ps        memories and partitions against registers
   Memory clock advance             30 ps        100 ps       memories' 50 ps input hold
   Hold buffers in hold repair      HB1 to HB4   HB1 to HB4   RVT kit hold buffers, hold repair only
   Hold ends padded in repair       tree stage   none         ends that meet the margin narrowly
   Chain order after the tree       clock leaf   clock leaf   scan inputs fed from the same leaf
   Shift clock balance              none         hclk to clk  one tester clock drives both in shift
   Routing capacity kept back       20%, M6 10%  10%, M6 5%   M6 straps already take 7% of M6
   ===============================  ===========  ===========  ==========================================

Both levels are laid out afresh by the flow of release 1.8. The top's hold
margins, memory clock advance and hold buffers are those of release 1.2,
the partition's register file advance that of release 1.4, and both
levels' chain order and hold padding those of release 1.8.

The output buffers of the partition are kept at their size, since the
partition's own slack on an output says nothing of the top's share of the
same cycle.

4.2 Clock balance at the top
----------------------------

The tree builder hangs the memories and the partitions on a macro tree of
its own and balances it only coarsely against the registers. The
partitions' pins lie along the die's lower edge, 330 um apart from first to
last, and must be clocked about 200 ps ahead of the registers. Left to
choose its own spans, the builder once drove three of them from one buffer
over up to 320 um of wire, and the farthest pin came 109 to 151 ps late,
so the top bounds the way between two cells of its tree to 100 um. After
the tree, each macro clock pin is compared with the mean arrival of the
registers of its clock at the slow corner. A partition's pin counts with its
own latency from clock pin to registers, read from the ``max_clock_tree_path``
table of its slow view at the pin's transition (about 198 ps). A pin more
than 15 ps early gets a BUFx4 in front of it, and another, up to four, until
it is within 15 ps. A pin that stays early stops the stage, and a late one
is reported. The partitions' registers end between 2 and 15 ps late.

The memories are aimed 100 ps ahead of the registers instead, because they
hold their inputs for 50 ps after their clock, which at the registers' mean
arrival took about 2,150 hold buffers on their inputs in release 1.1. Each
memory's pin sits alone on a leaf buffer of the tree. A memory that is late
against its aim has that leaf buffer driven from the net one level higher,
so the buffer stays beside the memory and the memory's clock comes one
level of the tree earlier. Each memory took one such step and no balance
buffer, and ends 48 to 90 ps ahead of the registers at SS. A step that
leaves a pin later than before, as where the higher net's driver stands
far off, is undone. Moving the pin
itself to the higher net left a long unbuffered wire that made the
memories late (run R16, trial T3).

In shift mode the tester drives ``clk`` and ``hclk`` from one clock, so
every path between the two domains is timed for hold. The ``hclk`` tree is
about 350 ps shorter than the ``clk`` tree, which missed hold on 90 such
paths and on the bus outputs in shift mode. The tree stage therefore puts
buffers after the ``hclk`` port, one at a time, while the next one, judged
by the delay that the last one added, brings the mean arrival of its
registers nearer to that of the ``clk`` registers. BUFx4 buffers (RVT,
about 33 ps at SS) come first and BUFx2 buffers (SLVT, about 15 ps) finish.
The final top has ten of the first and one of the second, and ``hclk``
arrives 1 ps after ``clk``. The paths between the two domains are false
paths in functional mode, so no hold repair of the flow pads them, and the
residue of the balance decides their hold in shift mode. Left 14 ps early,
a few paths from ``hclk`` to ``clk`` missed hold by 3 ps there, and left
20 ps late, the scan inputs of chain 47 missed by 30 ps. In functional mode the two clocks are asynchronous and the
bus budgets count from ``hclk``'s own mean arrival, so the longer tree costs
nothing there.

The partition's register files are clocked through their clock gates from
release 1.4. Placement puts each gate beside its macro's clock pin, just
outside the halo, and keeps it there. The tree is built for the registers
alone, with the gates off the clock, and the gates then hang on a branch of
their own from the clock port: a BUFx12 root at the gates' centre and one
BUFx4 branch buffer beside each macro's two gates. The balance aims each
macro 30 ps ahead of the registers' mean at SS, adding buffers ahead of a
branch that comes early. In run R22 no branch needed one, and the
partition's register tree kept 3.7 ps of skew at the tree stage (6.5 ps at
1.1 GHz). Run R21's record compares the ways that were tried.

4.3 Routing and fill
--------------------

Signals are routed on M2 to M6 in the partition and M2 to M7 at the top.
In the partition, global routing keeps 20% of each layer's capacity back
for the detailed router, and 10% on M6, whose straps already take 7% of its
tracks. At 25% the partition's M6 crossings over the window stacks
overflowed by a track in a few places. The top fills 6% of its tracks and
keeps back 10%, and 5% on M6. At 20% the channel under the notch, which
carries the links of ports 2 and 3 to the left, overflowed by one or two
tracks in some runs.

Repair on the global routes keeps 3% of each slew limit in hand, since
sign-off's extraction put a few scan enable pins 2 ps over the 320 ps limit
that the estimates had just met. A margin of 10% lengthened the top's paths
by chains of slew buffers and cost 70 ps of setup. The kit has no antenna
rules and no diode cell, so the antenna check after global and detailed
routing finds nothing to repair.
Fill uses the decap cells and then the plain fillers of all three Vt
flavours, since a gap takes only the fill of its neighbours' implant. The
finish stage stops if any row site stays empty. The tap cells stay.

4.4 Results
-----------

The results of each stage of the partition in run R13 (release 1.0) and of
its ECO in run R14 (release 1.1), and of the top in run R18 (release 1.2),
read from the stage logs, are given below.
Slack is at SS for setup and at FF for hold, from placement estimates of
the wires up to the tree and global-route estimates at global routing, and
from the flow's own extraction once routed, which reads about 10 ps below
sign-off's on the partition. The top's tree stage ends 0.3 ps short of setup
after its hold repair, which global routing's repair recovers.
The last column gives the global router's overflow in tracks on the global
row and the detailed router's violations after fill on the final rows.

.. table:: Results

   =========  ===========  ========  ========  ========  ===========  ============
   Level      Stage        WNS (ps)  TNS (ps)  Hold      Util. (%)    Overflow or
                                               WNS (ps)               violations
   =========  ===========  ========  ========  ========  ===========  ============
   Partition  place        +112.9    0                   52.3
   Partition  tree         +41.9     0         +10.0     53.6
   Partition  global       +40.2     0         +10.0     53.9         0
   Partition  final        +47.1     0         +8.8      53.8         0
   Partition  ECO, R14     +15.3     0         +9.0      53.8         0
   Top        place        +43.5     0                   41.9
   Top        tree         -0.3      -0.3      +10.2     41.9
   Top        global       +33.3     0         +10.1     42.2         1
   Top        final        +50.7     0         +9.5      42.2         0
   =========  ===========  ========  ========  ========  ===========  ============

Sign-off reads the partition at +56.6 ps (R13) and +29.0 ps (R14 and R18)
of setup and +8.7 ps of hold, and the top of R18 at +53.4 ps and +7.1 ps.

The final partition of run R13 holds 20,000 placed cells, among them 4,257
flops, besides 2,434 taps and 29,503 fill and decap cells, and its twelve
register files. The final top of R18 holds 26,469 placed cells of its own,
among them 3,896 flops, besides 5,806 taps and 131,889 fill and decap
cells, with its eight memories and four partitions. Section 4.5 gives the placed cells
by kind. The top's utilization counts the partitions as macros. Each stage
of either level runs in under 25 s on 8 threads.

4.5 Cell counts
---------------

The design specification (section 1) planned about 22,000 placed cells in
each partition and about 16,000 of the top's own, about 104,000 in all.
Placed cells are the standard cells of the final layout without fill,
decap and tap cells, as the sign-off command's ``placed_cells`` counts
them. Run R18 (release 1.2) places 20,049 in each partition and 26,469 at
the top, 106,665 in all.

The placed cells of each level are listed below by kind. ``make doc-tables``
writes the tables with ``doc/tables/cell_kinds.py`` from the stage DEFs and
logs of both levels. The partition's stages are those of release 1.0's
layout, and its final layout is release 1.1's ECO of it, whose cells are
counted as the ECO's. A cell that the floorplan DEF holds comes from
synthesis. A cell added later is told apart by the name that its step gives
it: the tree builder, the clock balance of ``balance.tcl``, the port
buffering and the repairs of ``place.tcl``, ``cts.tcl`` and ``groute.tcl``.
Both hold repairs name their buffers alike, so the mode of each buffer
comes from its stage log, which gives the count of each repair in order.
The totals must equal the sign-off command's ``placed_cells``, or the script
fails.

.. include:: tables/cell_kinds.rst

Each partition is within its plan. The top's cells from synthesis (18,509)
are 16% over its first plan, and the layout flow adds 7,960 more: 4,184
slew, load and fanout buffers, 1,855 port buffers, 1,249 hold buffers, 437
setup repair cells and 235 clock buffers. The slew buffers are mostly those
that global routing's repair puts on nets into or over the partitions and
memories. The top's planned size is therefore about 26,500 placed cells,
and the block's about 107,000.

Releases 1.0 and 1.1 placed 36,696 cells at the top, 11,570 of them hold
buffers, mostly BUFx2 for the scan shift mode's 40 ps margin and on the
memories' inputs. Release 1.2 repairs both modes to a 10 ps margin (20 ps
on the shift mode's paths between the clock trees), allows the kit's hold
buffers in hold repair, orders the top's chains by clock leaf (section 3)
and clocks the memories ahead of the registers (section 4.2). The hold
buffers by repair mode and path group of both releases, and the gap between
the flow's estimate and sign-off's FF hold that set the margins, are in run
R18's record.

5 Stages and checks
===================

5.1 Stages
----------

Each stage starts from the database that the previous stage saved, and saves
its own database and DEF in ``build/port`` or ``build/top``. Each stage also
has a stamp beside its database that holds a hash of its input files, its
scripts, the level's settings and constraints, and its environment. The
stamp is rewritten only when that hash changes, and a stage is redone only
when its stamp is. A stage that is run again and saves the same database
therefore redoes nothing after it, and a change to the routing settings
redoes the route and what follows. The stages and their make targets are
listed below.

.. table:: Make targets

   ===========================  ===============================================================
   Target                       Result
   ===========================  ===============================================================
   ``port-floorplan``           ``1_floorplan``: outline, macros, taps, scan flops, grid, pins
   ``port-place``               ``2_place``: placed, stitched, repaired partition
   ``port-cts``                 ``3_cts``: clock tree, setup and hold repair
   ``port-groute``              ``4_route/4_1_groute``: global route, repair, antenna check
   ``port-route``               ``4_route/4_route``: detailed route
   ``port-route-eco``           ``4_route/4_2_eco``: slew and hold repair on the routed layout
   ``port-finish``              ``5_finish`` and ``final``: fill, database, DEF, netlist
   ``port-gds``                 ``final/msrx_port.gds``
   ``port-views``               ``views``: abstract LEF and Liberty of ``CORNER``
   ``port-all-views``           ``views``: Liberty of FF, TT and SS, each in its own session
   ``port-check``               floorplan and scan targets held on the placed partition
   ``place-port-ci``            floorplan, placement and check, from the synthesized netlist
   ``top-floorplan``            top ``1_floorplan``
   ``top-place``                top ``2_place``
   ``top-cts``                  top ``3_cts``, with the macro clock balance
   ``top-groute``               top ``4_route/4_1_groute``
   ``top-route``                top ``4_route/4_route``
   ``top-route-eco``            top ``4_route/4_2_eco``
   ``top-finish``               top ``5_finish`` and ``final``
   ``top-gds``                  ``final/msrx_top.gds``, with the partitions' GDS merged in
   ``top-check``                floorplan and scan targets held on the placed top
   ``port-picture``             ``2_place/msrx_port.png``
   ``top-picture``              ``2_place/msrx_top.png``
   ``port-final-picture``       ``final/msrx_port.png``
   ``top-final-picture``        ``final/msrx_top.png``
   ``floorplan-check-bad``      passes only if the checker rejects ``tests/cases/floorplan_bad``
   ===========================  ===============================================================

The final database, DEF and netlist of each level are
``final/msrx_port.odb``, ``.def`` and ``.v`` (``msrx_top`` at the top). The
netlist leaves out the fill and decap cells and keeps the taps. The routed
database ``4_route/4_route.odb`` is kept for later ECOs.

Release 1.1 was a functional ECO on release 1.0's partition, and release
1.2 kept that partition. From release 1.4 both levels of both grades are laid
out again from their netlists, inside release 1.2's outlines, ports and pins
(``flow/shapes``, written from run R18's final DEF files by
``flow/shapes/shape_def.py``). The ECO stage of release 1.1 is built from
that release's own commit.

5.2 Checks
----------

Each stage stops on a constraint that matches no object, on an unconstrained
timing endpoint, on a macro that is not fixed, lies outside the core, off
the site grid, in another orientation or over another macro, and on a supply
pin or supply net that does not reach the grid. A partition input that its
timing view leaves unread is listed but does not stop the top, and neither
does a gate input that a case constant blocks (the scan bypass of a reset
synchronizer). The clock tree stage of the top also stops on a memory or
partition clock pin that stays early, and the finish stage on an empty row
site. The finish stage runs the detailed router's check on the filled
layout and writes its violations to ``5_finish/drc.rpt``.

``checks/floorplan_check.py`` reads the placed DEF, the chain list and the
level's ``settings.tcl``. It checks utilization, the halos' keep-outs, pin edges and
layers, macro orientation and fixing, the top signal layer, and the count,
length and ends of the scan chains.

5.3 Views and GDS
-----------------

The partition's views are written from its final database, ``6_eco`` since
release 1.1, with the extracted wires. The Liberty views are written one corner
per session (``make port-views CORNER=FF``, then ``TT`` and ``SS``, or
``make port-all-views``), from the constraints without their driving cells.
The top's views are written the same way from its ``5_finish`` database,
which release 1.1 copies from release 1.0, each with the partition's view of
the same corner. ``make handoff`` gathers
both levels' GDS, LEF, Liberty views, final netlists, the sign-off runs'
SPEF files and the SDC files of both modes in ``build/handoff``, with a list
of checksums. The kit has one set of extraction rules, so the SPEF files of
the three corners are equal.

``flow/common/gds.py`` streams each level's final DEF with the platform's
layer map and replaces each cell read from LEF with the cell's own layout,
so that the cells stay instances. The register files and memories have no
layout and stay empty cells, and any other empty cell stops the stream. At
the top, the partition's stream is merged into the partition's cell. The
DEF's pins are streamed on the pin datatype (251) alone, so they are copied
to the drawing datatype, where the top's wires that end on a partition pin
meet them in metal.
