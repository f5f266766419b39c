..
   ----------------------------------------------------------------------------
   releases.rst
   Releases of MSRX: changes, figures and known weaknesses
   ----------------------------------------------------------------------------

=============
MSRX releases
=============

MSRX has been released ten times. Releases 1.0 to 1.2 are the 1.0 GHz
grade, release 1.3 adds a 1.1 GHz grade of the same design, ``g1100``,
release 1.4 gates the register files' clocks in both grades, release 1.5
keeps release 1.4's layouts and judges power and drop at line rate,
release 1.6 gives the partition's clock pin a single entry buffer, release
1.7 repairs four faults at the register port and the replay window,
release 1.8 brings the partition's utilization and the top's own cells
within their targets, and release 1.9 repairs a ``STATUS`` read during the
port reset. Each section below gives what a release changed, the
figures of its release run against those of the release before, and its
known weaknesses, newest first. The generated tables that older sections
include (power by group, slack by path group, placed cells by kind) are
rewritten by each release run and show run R31's figures.

1 Release 1.9
=============

Release 1.9 repairs one fault of the register port at both grades. The
partitions are release 1.8's, equal to its files but for the GDS header
dates, and the tops of both grades are synthesized and laid out afresh,
with the clock match at the partition pins now holding the pins' edge.
The figures of this section are those of run R31 (``runs/r31_release_1_9.rst``)
against run R28 (release 1.8).

1.1 Fault
---------

.. table:: Fault mended in release 1.9

   ==  ==========================================  ====================================================
   #   Fault                                       Cause
   ==  ==========================================  ====================================================
   1   A ``STATUS`` read in the data phase of a    The read data forwarded the write's clear but left
       write of 1 returned 0 while the port reset  out the port reset, which has priority over the
       was in effect in the ``hclk`` domain        write in the register
   ==  ==========================================  ====================================================

1.2 Changes
-----------

RTL (interface specification, sections 5.1 and 6): ``ahb_slave`` forwards
``!port_rst_n || (status_bit && !(status_write && hwdata[0]))`` into a
``STATUS`` read, the register's next value. No other read forwards a write.
The test is listed in the verification document, section 9.

Flow: the tree stage over the partition views keeps only buffer pairings
that leave each partition pin's edge within 22 ps at SS on placement
wires, and the fastest edge where none does.

1.3 Release
-----------

Run R31 ran the release target's steps on a clean clone of commit 6869e55:
both grades' tops side by side at 8 threads over a build folder that held
run R30's partitions and run R29's partition sign-offs, then the hand-off,
the documents' tables and pictures and the release bars two at a time.
It is not one uninterrupted ``make release``; the partitions' files and
views are byte-equal to release 1.8's, rebuilt by the flow's stamps in runs
R29 to R31. Run R29 (``make release`` on a clean clone) signed off both
partitions at both grades on commit 3bfb930, whose partition inputs are
the release's. R31 gives SIGNOFF PASS for ``msrx_top`` and
``msrx_top_g1100`` with ``--record``, the release bars pass at both levels
of both grades (4 of 4: each partition 30 passed, each top 31 passed), and
the project checks pass 11 of 11 at both grades, the 1.1 GHz
``check-power-window`` in a run of its own after a shared build folder
clashed (run record, section 3). Release 1.8's two 1.1 GHz clock misses
pass. ``make proofs`` passes every task on the release's RTL;
``head_in_valid`` and ``head_in_prove`` stay undecided in ``make
proof-status`` (step 13 and frame 20 in 60 minutes), which is no pass.
``make ci`` on commit 72f52c3 passed 11 of 11 steps with an empty ``HOME``
at 4 threads (2,377 s); the later commits change the tree stage of the top
and the documents, which CI does not run.

Runs R29 and R30 each missed a target that release 1.8 met (the top's own
placed cells, 27,145; the edge at ``u_port2/clk`` at 1.0 GHz, 25.5 ps),
and neither is released.

1.4 The releases compared
-------------------------

The sign-off figures of run R31 are listed below against those of run R28.

.. table:: Sign-off figures of releases 1.8 and 1.9

   ==============================  ======================  ======================
   Figure                          1.0 GHz, R28 / R31      1.1 GHz, R28 / R31
   ==============================  ======================  ======================
   Partition setup, hold           +64.7 / +64.7 ps,       +68.7 / +68.7 ps,
                                   +9.4 / +9.4 ps          +9.5 / +9.5 ps
   Top setup, hold                 +57.6 / +51.3 ps,       +48.2 / +24.4 ps,
                                   +5.7 / +4.6 ps          +7.6 / +6.0 ps
   Flat setup, hold (SS, FF)       +41.5 / +39.5 ps,       +25.2 / +3.9 ps,
                                   +9.4 / +9.4 ps          +7.7 / +8.6 ps
   Top's own placed cells          26,632 / 26,789         26,724 / 26,531
   Block power at TT (l)           229.8 / 229.8 mW        252.1 / 252.2 mW
   Drop, partition + top (VDD)     1.62 / 1.62%            1.79 / 1.78%
   Edge at the partition pins, SS  6.9 to 23.6 /           12.3 to 25.4 /
                                   11.9 to 18.4 ps         12.4 to 18.2 ps
   Counter memories ahead, SS      76.5 to 110.4 /         49.6 to 61.0 /
                                   57.8 to 74.4 ps         62.3 to 67.5 ps
   ==============================  ======================  ======================

1.5 Known weaknesses
--------------------

- The 1.1 GHz flat setup is +3.9 ps, on a functional-mode path from
  ``scan_in[35]`` to a scan input in ``u_port3``, and the 1.1 GHz top's
  setup +24.4 ps (release 1.8: +25.2 and +48.2 ps). The tops' hold is +4.6
  and +6.0 ps. These margins are smaller than release 1.8's.
- Synthesis maps a one-term RTL change of the top to about 330 more cells,
  and the top's own placed cells then depend on how repair falls: run R29,
  with the repair written as one next-value term for register and read,
  came to 27,145. ``check-layout-targets`` holds the partitions'
  utilization and the SLVT shares but not the top's own placed cells,
  which are read from the sign-off report.
- The release was made by the release target's steps run by hand over
  kept partition results, not by one ``make release`` (section 1.3).
- The 1.1 GHz ``check-power-window`` failed in the side-by-side run, since
  both grades build the partition bench in ``build/power_window``; it
  passed run alone.
- The new test's failure on release 1.8 and its pass on the repaired RTL
  were seen in a simulator build of the top bench; the repaired RTL of that
  build used one next-value term for register and read (commit 029ccac),
  and the released form was run by the sign-off's bench and gate-level
  simulation (``bench`` and ``gatesim`` passed at both grades).
- The weaknesses of release 1.8 (section 2.5) still hold, but for its two
  1.1 GHz clock misses.

2 Release 1.8
=============

Release 1.8 meets the two targets that release 1.7 missed, the partition's
utilization and the top's own placed cells, at both grades. The RTL, the
locked testbench, the locked limits, the floorplan, the outlines, ports,
pins and LEFs are release 1.7's. Synthesis and three steps of the layout
flow change, and both levels of both grades are laid out afresh. The
figures of this section are those of run R28, ``make release`` on a clean
checkout of commit 49c53d2 with an empty build folder, against runs R26
and R27 (release 1.7).

2.1 Cause
---------

Release 1.7's partition held 3,285 um2 of standard cells, where 54% of
its core leaves 3,112 um2 beside the register files. Read cell by cell
(run R28's record, section 1), the excess lay in four places: 1,675 hold
cells, most of them padding that the layout tool's hold repair puts on
ends that already meet its margin (619 at the routed ECO for 8 ends under
the margin); 798 hold cells on scan inputs, since the partition's chains
kept their placement order after the tree; 768 tie cells, one for each
register file write mask pin; and 3,771 inverters behind the QN outputs
of the scan flops, 2,524 of them feeding the AO32 of an enable mux. The
top's own cells had grown by 1,006 hold cells over release 1.6, again
mostly padding at global route and at the routed ECO.

2.2 Changes
-----------

Synthesis:

- The kit's fractional-drive (xp) logic cells are allowed. An
  ``OAI22xp33`` takes a flop's QN straight into its enable mux, so the
  partition's cells in synthesis's own count fall from 17,218 to 14,769
  and their area from 2,499 to 2,157 um2 at 1.0 GHz. Registers keep their names and
  polarity. Repair in layout still uses whole drives only.

Flow:

- Placement gives each macro one tie cell beside its tied pins and keeps
  that net whole, where repair had given each pin its own.
- Hold repair on global and detailed routes takes only the ends that miss
  its 10 ps margin. The partition's tree stage still pads ends that meet
  the margin narrowly, since without it the 1.1 GHz partition kept an end
  at +5.3 ps behind the guarded ``desc_ready`` paths; the top pads at no
  stage.
- The partition's chains are stitched again by clock leaf after its tree,
  as the top's are, so a scan input takes its data from a flop on its own
  leaf.

Tried and left out: an ECO margin of 6 ps (55.3%), no fanout bound in
placement (a further 10 um2) and power and area recovery at global route
(2.5 um2 for 10 ps of setup).

2.3 Release
-----------

Run R28 is ``make release`` on a clean clone of commit 49c53d2 with an
empty build folder and 8 threads, uninterrupted. It gives SIGNOFF PASS for
``msrx_port``, ``msrx_top``, ``msrx_port_g1100`` and ``msrx_top_g1100``,
each with ``--record``, and both LEFs equal release 1.2's. The project
checks pass 11 of 11 at 1.0 GHz and 9 of 11 at 1.1 GHz. At 1.1 GHz
``check-clock-pins`` reads 25.4 ps at ``u_port2/clk`` (SS, functional
mode) against the 6.0 to 25.0 ps that the integration notes promise, and
``check-clock-spread`` reads the counter memories 6 and 7 clocked 49.6 ps
ahead of the registers at SS, 50.4 ps off their 100 ps aim with a
tolerance of 50 ps. Both are listed in ``signoff/pending`` and in section
2.5. Release 1.8 is therefore signed off at 1.0 GHz, and at 1.1 GHz only
once both checks pass. The release bars (``signoff run --release``) pass at both levels of both
grades (4 of 4: each partition 30 passed, each top 31 passed), and ``make
proofs`` passes every task; ``head_in_valid`` and ``head_in_prove`` stay
undecided in ``make proof-status`` (step 13 and frame 20 in 60 minutes),
which is no pass. ``make release`` exits 2 only for the two 1.1 GHz
project checks. ``make ci`` on commit 49c53d2 passed 11 of 11
steps with an empty ``HOME`` at 4 threads (1,980 s), the mutation checks
at 30 of 30 and 20 of 20 for the partition and 26 of 30 and 16 of 20 for
the top, with release 1.7's survivors.

2.4 The releases compared
-------------------------

The sign-off figures of run R28 are listed below against those of runs R26
and R27 (release 1.7, the same figures).

.. table:: Sign-off figures of releases 1.7 and 1.8

   ==============================  ======================  ======================
   Figure                          1.0 GHz, R26 / R28      1.1 GHz, R26 / R28
   ==============================  ======================  ======================
   Partition setup, hold           +82.0 / +64.7 ps,       +42.4 / +68.7 ps,
                                   +12.0 / +9.4 ps         +11.9 / +9.5 ps
   Top setup, hold                 +61.8 / +57.6 ps,       +9.2 / +48.2 ps,
                                   +11.9 / +5.7 ps         +11.9 / +7.6 ps
   Flat setup, hold (SS, FF)       +44.5 / +41.5 ps,       +10.7 / +25.2 ps,
                                   +11.9 / +9.4 ps         +11.9 / +7.7 ps
   Partition synthesized cells     17,206 / 14,757         17,222 / 14,963
   Partition placed cells          21,508 / 17,180         21,570 / 17,520
   Partition utilization           55.6 / 51.6%            55.7 / 51.8%
   Top's own placed cells          27,650 / 26,632         27,236 / 26,724
   Block placed cells              113,682 / 95,352        113,516 / 96,804
   Partition power at TT           46.3 / 46.0 mW          50.8 / 50.6 mW
   Block power at TT               231.2 / 229.8 mW        253.4 / 252.1 mW
   Drop, partition + top (VDD)     1.62 / 1.62%            1.78 / 1.79%
   SLVT, partition, top            -- / 2.3%, 5.2%         -- / 3.4%, 6.2%
   Window loop at SS               -- / +161.6 ps          -- / +126.4 ps
   ==============================  ======================  ======================

The hold slack falls at both levels because repair no longer pads ends
that meet the margin on routed wires: the partition's worst ends sit near
the flow's 10 ps margin, which sign-off reads 0.6 to 0.8 ps lower, and the top's
worst hold, +5.7 ps at 1.0 GHz, is on its MAC head ports into the
partitions at FF. The partition keeps 490 and 433 hold cells at the two
grades (release 1.7: 1,675 and 1,770). The 1.1 GHz top gains 39 ps of
setup. The scan chains keep at most 541 flops (the partition's 451 or 452).

2.5 Known weaknesses
--------------------

- At 1.1 GHz the partition pin ``u_port2/clk`` sees a 25.4 ps edge at SS,
  0.4 ps over the 25.0 ps that the integration notes promise. The tree
  stage over the new partition views matched the pin's arrival with a
  BUFx2 (LVT) beside its leaf buffer, 14 um from the pin, and the match
  does not look at the edge. The check stops at that corner, so the other
  corners and the shift mode were not read at this grade.
- At 1.1 GHz the counter memories 6 and 7 are clocked 49.6 ps ahead of the
  registers at SS, 0.4 ps outside the clock spread check's 100 +/- 50 ps.
  After its one lift each memory was still 25 to 49 ps late against its
  aim at the tree stage. The shift mode was not read at this grade. The
  memories' write paths keep +176.7 ps of setup and +7.6 ps of hold.
- The top's worst hold is +5.7 ps (1.0 GHz) and +7.6 ps (1.1 GHz), against
  +11.9 ps in release 1.7, and the partition's +9.4 and +9.5 ps: the
  margin above sign-off's 10 ps uncertainty is smaller than before, since
  repair on routed wires keeps only the flow's 10 ps.
- The fractional-drive cells were judged by one whole partition sign-off
  in the trials and by run R28; no separate study of their pin access was
  made, and the router's own DRC count was 0 on every trial.
- ``final/scan_chains.txt`` was copied only when make ran the rule of the
  final netlist's files, which a build that reaches the partition through
  the top's targets skipped in a trial; run R28's release path copied it.
  The rule is mended after the release commit, with no change to any
  layout.
- The weaknesses of release 1.7 (section 3.5) still hold, but for its two
  missed targets.

3 Release 1.7
=============

Release 1.7 repairs four faults at the register port and the replay
window, found on release 1.6, at both grades. Both levels are synthesized
and laid out afresh inside release 1.2's outlines, ports and pins, and both
LEFs stay equal to release 1.2's. The figures of this section are those of
run R26, ``make release`` on a clean checkout of commit c2adee1 continued
on commit 8ae50e5, and of run R27, which signed off both levels of both
grades on those layouts with the top bench of commit 54390ad (section
3.3), against run R25, the same target on release 1.6's commit e8b377e.

3.1 Faults
----------

The faults of release 1.6 and their causes are listed below.

.. table:: Faults mended in release 1.7

   ==  ==========================================  ====================================================
   #   Fault                                       Cause
   ==  ==========================================  ====================================================
   1   A transfer that timed out before the        The AHB slave passed a request to the crossing only
       crossing took it was never performed, also  while the crossing was free, and ended a timed-out
       with ``clk`` at 1.0 GHz                     transfer by dropping a request not yet passed
   2   A key or policy read could wait without     The read took its slot only on a bubble entering
       bound for its lookup slot                   stage 4, a stall of two cycles, or an empty stage 4,
                                                   and a stall that came and went in every cycle took
                                                   in each bubble that its request made
   3   With ``REPLAY_WINDOW`` 0 a replay of PN     A result of 2^64 was written as 2^64 - 1, which
       2^64 - 1 was released                       still accepts PN 2^64 - 1
   4   A ``STATUS`` read right behind a write of   The read data register took the bit on the edge on
       1 returned the old 1                        which the write cleared it
   ==  ==========================================  ====================================================

3.2 Changes
-----------

RTL (interface specification, sections 4.1, 4.2, 4.4 and 5.1; design
specification, sections 3.2, 3.3 and 4):

- ``ahb_slave`` keeps one request that times out before the crossing takes
  it, with its write data, and passes it ahead of the next request once the
  crossing is free. A request that times out while another still waits in
  the slave is not performed, and ``rst_n`` and ``ahb_hresetn`` drop a kept
  request.
- ``sc_lookup`` also takes a read's slot on a running cycle with stage 1
  empty, holding stages 1 to 3 for that edge while stage 4 takes a bubble,
  and keeps ``mac_head_ready`` low for the read while the next cycle is
  stalled. The slot comes in cycle 3, 4 or 5 after ``cfg_valid`` and
  ``cfg_done`` in cycle 6, 7 or 8, and the request repeated every six
  cycles is gone.
- ``replay_update`` keeps an end bit for each SA beside both window
  copies (256 flip-flops), so a LAPN of 2^64 rejects every later frame of
  the SA at the lookup and at its verdict until a window write. The loop
  compares in 65 bits, and a ``WINDOW`` read returns 2^64 - 1.
- ``ahb_slave``'s read data sees a ``STATUS`` clear written in the same
  cycle.

The reference model follows the window end. The tests of each fault are
listed in the verification document, section 8.

Flow:

- The partition without its clock entry is still laid out to time the
  top's synthesis, placement and tree stage, but no longer held to run
  R22's final DEF, and neither level's placement to run R22's.
- The top's tree bounds the way between two of its cells to 100 um. Over
  the new partition views the tree builder had driven three partitions'
  leaves from one buffer over up to 320 um of wire, and the farthest clock
  pin came 109 to 151 ps after its aim (2,900 hold buffers and -141 ps of
  top setup in the first trial). A balance step that leaves a pin later is
  undone.
- The partition's scan outputs are repaired against a budget 250 ps
  tighter than the constraints give, since the top's routes from them take
  up to 230 ps and a last flop's x1 output left the top's scan output paths
  104 ps short. At 1.1 GHz ``desc_ready`` is repaired against 60 ps instead
  of 40.
- A failed project check no longer stops ``make signoff`` or ``make
  release``, which still fail at their end.

Tried and left out: a tree bound of ``-max_skew`` 10% of the period (one
grade met, the other left a partition 109 ps late), and a branch of its own
for the partition pins with the register tree delayed at its root (pins
within 5 ps at SS, but 33 to 55 ps late at FF, and the hold cells that
followed cost 100 ps of setup at the top).

3.3 Release
-----------

Release 1.7 is signed off at both levels of both grades by run R27 on
commit 54390ad: SIGNOFF PASS for ``msrx_port``, ``msrx_top``,
``msrx_port_g1100`` and ``msrx_top_g1100``. Run R26 had given SIGNOFF PASS
for the partition at both grades, but both tops failed the sign-off's
mutation check, 25 of 30 drawn mutants caught against a bar of 26. The top
bench then took a window to its end at every port and read the tables
under a running lookup, and both tops caught 26 of 30 and 16 of 20 (run
R27's record, section 2). Run R27 ran no layout stage: the layouts, and
every sign-off figure, are run R26's. The project checks passed 10 of 11
at each grade on those layouts in run R26; ``check-layout-targets`` failed
on the partition's utilization, which stays a miss (section 3.5). The
hand-off, the release bars and the proofs of the release target did not
run, and neither run is one uninterrupted ``make release``.

3.4 The releases compared
-------------------------

The sign-off figures of runs R26 and R27 (the same layouts) are listed
below against run R25's (release 1.6).

.. table:: Sign-off figures of releases 1.6 and 1.7

   ==============================  ======================  ======================
   Figure                          1.0 GHz, R25 / R26      1.1 GHz, R25 / R26
   ==============================  ======================  ======================
   Partition setup, hold           +59.9 / +82.0 ps,       +45.7 / +42.4 ps,
                                   +11.9 / +12.0 ps        +11.9 / +11.9 ps
   Top setup, hold                 +60.6 / +61.8 ps,       +34.7 / +9.2 ps,
                                   +11.7 / +11.9 ps        +11.9 / +11.9 ps
   Flat setup (functional, SS)     +49.8 / +44.5 ps        +24.4 / +10.7 ps
   Partition power at TT           45.9 / 46.3 mW          50.4 / 50.8 mW
   Block power at TT               229.4 / 231.2 mW        251.5 / 253.4 mW
   Drop, partition + top (VDD)     1.63 / 1.62%            1.79 / 1.78%
   Partition placed cells          19,818 / 21,508         19,882 / 21,570
   Top's own placed cells          26,036 / 27,650         26,557 / 27,236
   Partition utilization           53.7 / 55.6%            53.8 / 55.7%
   Partition clock latency (SS)    181.5 / 183.6 ps        174.8 / 175.6 ps
   Top mutants caught (R27)        28 of 30 / 26 of 30     28 of 30 / 26 of 30
   ==============================  ======================  ======================

The top's own placed cells exceed the plan's 27,000 at both grades
(27,650 and 27,236). The scan chains keep at most 541 flops, and the edges
at the partitions' ``clk`` pins stay within 6.0 to 25.0 ps (7.3 to 23.8 ps
at 1.0 GHz).

3.5 Known weaknesses
--------------------

- The partition's utilization is 55.6% and 55.7% at both grades, over the 54% that
  the floorplan targets ask, because the outline is frozen and the window
  end bits add 176 um2 of cells in synthesis (256 flip-flops with their
  decode and two read selects). ``check-layout-targets`` fails on it at
  both grades; no figure was eased to hide it.
- Only one timed-out request is kept beyond the one that the crossing
  holds, so a third transfer that times out while ``clk`` stays stopped is
  not performed, as section 5.1 of the interface specification states. No
  test times out a third transfer.
- A ``WINDOW`` read of an SA at its window's end returns 2^64 - 1, the
  same as one whose LAPN is 2^64 - 1.
- The top bench ends the window of one SA of each XPN SC at each port, not
  all 256, so the top's mutation draw left survivors in single rows of
  port 0's and port 2's end bits' write (survivors 28, 94 and 102), which
  the partition bench's sweep of every SA catches. Port 2's slot request
  hold and ``run_next`` (survivors 4 and 95) survive at the top; the same
  changes at every port fail the top bench at port 0. A clock gate forced
  open (survivor 15, possibly equivalent, no proof run), a counter bank's
  drop sum past 127 (survivor 24) and a kept request's bus reset
  (survivor 106) also survive (run R27's record).
- The ``CTRL`` and ``REPLAY_WINDOW`` write against traffic of section 6 of
  the interface specification has no test.
- The top's tree bound of 100 um was read off trial layouts of both grades
  at 4 threads and the release run; one more change of the partition views
  can move the tree builder's partition branch again, which the balance
  reports but cannot mend.
- The scan output margin (250 ps) and the 1.1 GHz ``desc_ready`` margin
  (60 ps) were each read off one trial layout.
- Release 1.7 was not made by one uninterrupted ``make release``
  (section 3.3), and the release bars, the hand-off, the documents'
  generated tables and pictures and the proofs were not run on it.
- The weaknesses of release 1.6 (section 4.5) still hold.

4 Release 1.6
=============

Release 1.6 is a clock-structure release of the partition, at both
grades. The RTL, the locked testbench, the locked limits, synthesis,
floorplan, macro and pin placement, grid and placement are release 1.4's:
the flow rebuilds release 1.4's partition to run R22's final DEF, and
both levels' placed DEF files equal run R22's. Each level of each grade is
laid out again from its clock tree stage, and both LEFs stay equal to
release 1.2's.

4.1 Cause
---------

Since release 1.4 the register file gates' branch root, a BUFx12 at the
gates' centre, hung on the ``clk`` port net beside the register tree's
root, so the pin loaded the top's tree with 13.4 fF at SS and 13.9 fF at
FF (1.4 fF in release 1.3). The partition was signed off with ``clk``
driven by the constraints' driving cell, which gave 59 to 61 ps at SS and
26.7 to 27.6 ps at FF at the pin, while run R22's top delivered up to 56.6
ps at SS and 31.2 ps at FF (``u_port2``, 1.0 GHz): the partition's timing
rested on an edge that the top did not promise.

4.2 Changes
-----------

- The partition's tree stage puts one ``BUFx12_ASAP7_75t_L`` beside the
  ``clk`` pin, found by query, in place of the tree builder's root; it is
  the port net's only load. The register tree's first level hangs on it as
  a ``BUFx12f``, one size stronger, which takes back the load that the
  gates' branch adds to the entry. The branch's root, a ``BUFx16f``, stands
  beside that first level, so that the entry drives one trunk, and its
  branch buffers are ``BUFx6f``. The pin's capacitance is 1.36 to 1.60 fF.
- ``clk`` keeps its driving cell: the sign-off's constraint check requires
  one on every input, clocks included, and rejected a stated transition.
  Into the new pin it gives 15.3 to 17.0 ps at SS and 7.7 to 8.1 ps at FF.
  The integration notes promise a range of 6.0 to 25.0 ps at the pin, and
  ``check-clock-pins`` holds the top's final layout to it at every corner
  and mode (signoff checks document, section 2.8).
- Release 1.4's partition is rebuilt in ``port_1.4`` (``CLOCK_ENTRY=0``),
  and its views time the top's synthesis, placement and tree stage, so the
  top's tree keeps release 1.4's branches (its tree stage equals run R22's
  by checksum). A new stage, ``3_1_views``, reads the partition's own views
  and brings each partition's registers back to the arrival that the tree
  stage gave them, by resizing the leaf that drives the pin and, where
  that helps, one buffer ahead of it; setup and hold are then repaired
  again.
- At 1.1 GHz the partition repairs the paths from ``desc_ready`` against a
  budget 40 ps tighter than its constraints (in the flow only), and its
  routed ECO makes the hold cells on the scan input chains smaller while
  each path keeps 15 ps of hold.

The trials behind these choices are in the run record of run R24.

4.3 Release
-----------

Run R24 is ``make release`` on a clean checkout of commit 67edd27 with an
empty build folder and 8 threads. Its ``make signoff`` checked the free
space, rebuilt release 1.4's partition of each grade to run R22's final
DEF, matched both levels' placed DEF files of each grade to run R22's and
both LEFs to release 1.2's, and gave SIGNOFF PASS at both levels of both
grades with ``--record``, each with the frozen check. The 1.0 GHz grade's
11 project checks passed; at the 1.1 GHz grade the clock spread check
stopped on a fault of its own script (it read the partition's grade
settings in an interpreter without the flow's clock entry switch), and
``make release`` stopped there, 68 minutes in. Commit 58a586d mends that
script and changes no flow input. The rest of the release target then ran
on it in the same clone and build folder, by the recipe's own targets in
its order: the 1.1 GHz grade's checks (11 of 11 passed), the hand-off of
each grade, the documents' tables and pictures, and ``signoff run
--release`` at both levels of both grades, one at a time, with ``make
proofs`` and ``make proof-status`` beside them. The release bars passed at both levels of both grades (4 of 4: each
partition 30 passed, each top 31 passed, nothing open), and ``make
proofs`` passed every task, ``head_in_cone_prove`` among them;
``head_in_valid`` and ``head_in_prove`` stayed undecided in ``make
proof-status`` (step 13 of 24 and frame 24 in 60 minutes), which is no
pass. The second part took 85 minutes. Release 1.6
is built by ``make release`` (or ``make signoff`` alone) on commit 58a586d;
releases 1.4 and 1.5 by ``make signoff`` on commits f30ecc2 and 654336c. The
run record gives the trials and the reports.

4.4 The releases compared
-------------------------

The figures of release 1.5 come from run R23 (commit 654336c) and those
of release 1.6 from run R24 (commits 67edd27 and 58a586d). The partition
registers' arrival is the pin's arrival in the top plus the partition
view's latency at the pin's transition, against the top's clock port, and
against the mean of the top's own registers in brackets, measured after
the run by ``make top-tree-measure MEASURE_STAGE=final`` on each top's
final layout with the sign-off's extracted parasitics. The transitions of
R23 are each pin's rising edge, as release 1.5's integration notes give
them; those of R24 are the range of rising and falling edges, early and
late, that ``check-clock-pins`` read (integration notes, section 8.6).

.. table:: Release 1.5 (R23) against release 1.6 (R24), 1.0 GHz grade

   ======================================  ============================  ============================
   Figure                                  R23                           R24
   ======================================  ============================  ============================
   ``clk`` pin capacitance, SS, TT, FF     13.39, 13.57, 13.85 fF        1.36, 1.45, 1.59 fF
   Transition at the pins, SS              35.4 to 56.6 ps               12.5 to 23.8 ps
   Transition at the pins, FF              19.3 to 31.2 ps               7.2 to 12.3 ps
   Partition latency, view, SS, FF (max)   187.2, 110.8 ps               183.7, 111.0 ps
   Partition latency, view, SS, FF (min)   143.3, 82.9 ps                153.9, 92.0 ps
   Registers' arrival, ``u_port0``, SS     461.5 ps (+7.6)               461.6 ps (+5.0)
   Registers' arrival, ``u_port1``, SS     468.1 ps (+14.2)              465.1 ps (+8.5)
   Registers' arrival, ``u_port2``, SS     474.1 ps (+20.2)              464.1 ps (+7.5)
   Registers' arrival, ``u_port3``, SS     467.0 ps (+13.1)              468.8 ps (+12.2)
   Registers' arrival, FF, four pins       275.6 to 288.0 ps             279.4 to 287.7 ps
   Top's registers, mean, SS, FF           453.9, 270.5 ps               456.6, 272.4 ps
   Flat setup, hold                        +36.8, +11.9 ps               +49.8, +11.7 ps
   Partition setup, hold                   +52.6, +11.9 ps               +59.9, +11.9 ps
   Top setup, hold                         +53.1, +11.9 ps               +60.6, +11.7 ps
   MAC heads at the top                    +157.0, +13.5 ps              +168.0, +18.1 ps
   Engine ports at the top                 +53.1, +13.2 ps               +60.6, +17.6 ps
   AHB-Lite ports at the top               +368.3, +30.8 ps              +369.5, +35.9 ps
   Window loop at SS                       +100.5 ps                     +109.2 ps
   Block, partition power at TT (l)        229.3, 45.9 mW                229.4, 45.9 mW
   Drop, sum per rail (l)                  1.65% VDD, 1.61% VSS          1.63% VDD, 1.43% VSS
   SLVT, partition, top                    1.3%, 7.1%                    1.5%, 6.0%
   Placed cells, partition, top's own      19,695, 25,974                19,818, 26,036
   ======================================  ============================  ============================

.. table:: Release 1.5 (R23) against release 1.6 (R24), 1.1 GHz grade

   ======================================  ============================  ============================
   Figure                                  R23                           R24
   ======================================  ============================  ============================
   ``clk`` pin capacitance, SS, TT, FF     13.28, 13.46, 13.74 fF        1.37, 1.46, 1.60 fF
   Transition at the pins, SS              34.8 to 37.4 ps               11.2 to 22.1 ps
   Transition at the pins, FF              19.0 to 22.8 ps               6.8 to 12.2 ps
   Partition latency, view, SS, FF (max)   183.2, 110.6 ps               183.5, 115.7 ps
   Partition latency, view, SS, FF (min)   142.4, 82.3 ps                151.7, 91.9 ps
   Registers' arrival, ``u_port0``, SS     472.7 ps (+11.5)              471.7 ps (+11.8)
   Registers' arrival, ``u_port1``, SS     474.5 ps (+13.3)              471.8 ps (+11.9)
   Registers' arrival, ``u_port2``, SS     486.5 ps (+25.3)              488.4 ps (+28.5)
   Registers' arrival, ``u_port3``, SS     470.6 ps (+9.4)               473.4 ps (+13.5)
   Registers' arrival, FF, four pins       282.0 to 296.7 ps             288.5 to 301.8 ps
   Top's registers, mean, SS, FF           461.2, 275.9 ps               459.9, 275.3 ps
   Flat setup, hold                        +20.4, +11.8 ps               +24.4, +11.8 ps
   Partition setup, hold                   +55.6, +12.0 ps               +45.7, +11.9 ps
   Top setup, hold                         +41.2, +11.8 ps               +34.7, +11.9 ps
   MAC heads at the top                    +112.9, +17.6 ps              +84.7, +17.8 ps
   Engine ports at the top                 +41.2, +17.8 ps               +38.9, +24.0 ps
   ``desc_ready`` hold at FF, top          +18.5 ps                      +27.3 ps
   AHB-Lite ports at the top               +373.7, +25.2 ps              +345.1, +26.8 ps
   Window loop at SS                       +143.0 ps                     +77.9 ps
   Block, partition power at TT (l)        251.3, 50.3 mW                251.5, 50.4 mW
   Drop, sum per rail (l)                  1.79% VDD, 1.74% VSS          1.79% VDD, 1.76% VSS
   SLVT, partition, top                    1.0%, 6.2%                    0.9%, 6.1%
   Placed cells, partition, top's own      19,535, 26,248                19,882, 26,557
   ======================================  ============================  ============================

The power of each grade by group, the current per rail and the static drop
at line rate, and the worst slack of the top by path group, are listed
below for run R24. These tables are written again by every release run,
and run R23's figures stand in the text of section 5.4 and in the table
above.

.. include:: tables/power_line_rate_main.rst
   :start-after: Do not edit

.. include:: tables/power_line_rate_g1100.rst
   :start-after: Do not edit

.. include:: tables/setup_groups_top.rst
   :start-after: do not edit.

.. include:: tables/hold_groups_top.rst
   :start-after: do not edit.

Against the bands of the plan (5 ps about R22's figure for latency,
arrival and each slack, better being no miss), the figures outside are:

- 1.0 GHz: ``u_port2``'s registers arrive 10.0 ps earlier at SS (R22 474.1
  ps, R24 464.1 ps). The stage over the new views matched each pin to the
  tree stage's arrival as that stage's two-corner session reads it, and
  for ``u_port2``, whose pin had the slowest edge in release 1.4 (56.5 ps),
  that figure lies 7 ps below the one-corner measurement. Flat and top
  hold are 0.2 ps below R22's, inside the band.
- 1.1 GHz: the partition's view latency at FF is 5.1 ps over R22's (115.7
  against 110.6 ps), and the registers of ``u_port0``, ``u_port2`` and
  ``u_port3`` arrive 5.1 to 6.6 ps later at FF. The top's setup is 6.5 ps
  below R22's (+34.7 against +41.2 ps), on its scan port paths; the MAC
  head ports' setup 28.2 ps below (+84.7 against +112.9 ps) and the
  AHB-Lite ports' 28.6 ps below (+345.1 against +373.7 ps), on a top laid
  out again from its tree stage; the window loop keeps +77.9 ps in place
  of +143.0 ps in a partition laid out again from its tree stage. Each
  keeps positive slack, and flat setup (+24.4 ps) and the ``desc_ready``
  hold at FF (+27.3 ps) are better than R22's.
- Both grades: the earliest register is 8.5 to 10.6 ps later in the views,
  so the registers spread less; the register files, whose branch now
  follows the entry buffer, sit 16 to 34 ps after their aim of 30 ps ahead
  of the registers' mean (release 1.4: within 10 ps), inside the clock
  spread check's 45.5 ps.

4.5 Known weaknesses
--------------------

.. table:: Known weaknesses of release 1.6

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Release run in two parts                       run R24's ``make release`` stopped at the 1.1 GHz grade's checks on
                                                  a fault of the clock spread check's script (commit 58a586d mends
                                                  it); the rest of the release target ran on that commit in the
                                                  same build folder (section 4.3), not as one uninterrupted run
   Stated transition not used                     the sign-off's constraint check requires a driving cell on
                                                  ``clk``, so the partition is timed with the driving cell's edge
                                                  (15.3 to 17.0 ps at SS, 7.7 to 8.1 ps at FF), not at the ends of
                                                  the 6.0 to 25.0 ps that the integration notes promise
   Range taken from the checked layouts           the promised range was read off the trial tops, which the release
                                                  run rebuilt unchanged; it holds their fastest edges at FF by 0.8
                                                  and 1.2 ps
   Figures outside the plan's bands               section 4.4: ``u_port2``'s registers 10.0 ps early at SS (1.0
                                                  GHz); at 1.1 GHz the FF latency +5.1 ps, three partitions'
                                                  registers 5.1 to 6.6 ps late at FF, top setup -6.5 ps, MAC head
                                                  ports -28.2 ps, AHB-Lite ports -28.6 ps, window loop +77.9 ps in
                                                  place of +143.0 ps
   Matching at the top                            the aims come from the tree stage's session with SS and FF
                                                  loaded, which reads ``u_port2`` 7 ps from a session at SS alone
   Register files against their aim               16 to 34 ps after the aim of 30 ps ahead of the registers' mean
                                                  (release 1.4: within 10 ps), inside the clock spread check's 45.5
                                                  ps
   1.1 GHz repairs read off one trial             the tighter ``desc_ready`` budget (40 ps, flow only) and the hold
                                                  cell recovery on the scan input chains (15 ps) answer the paths of
                                                  one trial layout; another layout may need others
   Release 1.4 partition in the flow              the flow lays release 1.4's partition out again in every build
                                                  (about 5 minutes a grade) for the top's synthesis, placement and
                                                  tree, which thus do not see the partition that they instantiate
                                                  until stage ``3_1_views``
   ``head_in`` proofs                             ``head_in_cone_prove`` passes on a cut that rests on a reading of
                                                  the left-out units; ``head_in_valid``, ``head_in_prove`` and
                                                  ``head_in_cone_valid`` stay undecided; the ``head_in_run`` tasks
                                                  never drove the macros' free read data (verification document,
                                                  section 7)
   Measurements of the record                     the tree-stage and final arrival figures come from the project's
                                                  own sessions (``tree_measure.tcl``), one corner at a time, not
                                                  from the sign-off command
   =============================================  ====================================================================

The weaknesses of release 1.5 (section 5.5) still hold but for the
partition's ``clk`` load and the ``head_in`` proofs, which this release
answers as above.


5 Release 1.5
=============

Release 1.5 is an analysis release on release 1.4's layouts, at both
grades. The RTL, flows, constraints, the locked testbench and the locked
limits are release 1.4's, and ``make signoff`` rebuilds both levels of both
grades to run R22's final DEF checksums, which it compares before each
sign-off. What changes is the activity that power, and the static drop
that rests on it, are judged on: the line-rate phase of each level's
workload run in place of the whole run. Each grade stays a drop-in for
release 1.4 of that grade, and every view but the power figures is
release 1.4's.

5.1 Cause
---------

Release 1.4's sign-off (run R22) took power over the whole workload run of
each level's bench. That run first installs the tables and windows through
the configuration ports and then sends its traffic, so over the whole
partition run the register files clocked 3.9 of their 24 clock pins per
cycle, where line rate clocks 8 (four table reads per head, and one window
read and one window write per copy per verdict). The block's 185.2 mW
(1.0 GHz) and 202.8 mW (1.1 GHz) were therefore not the figures that a
chip's rail and package budget needs.

5.2 Measured first
------------------

The traffic phase of each workload run was read from the run itself, since
the locked benches print no marks: ``tests/power_window/window_tb.sv``
instantiates a level's bench unchanged and watches from outside it the
head and verdict handshakes, the enables of the register files' clock
gates and the counter SRAMs' enables. Run in Verilator with the power
run's plusargs, each run ended at the same time as run R22's activity run
of that level and grade. The phase starts at the clock edge at which the
bench drives its first head and ends at the edge that takes its last
verdict; at the top it is the line-rate traffic at all four ports, which
ends at the last verdict before the bench's drain, ahead of a mixed tail
at 70% of heads that is left out.

.. table:: Traffic phase of the power workload runs

   ===============  ===================  ===================  =======  ============================  ======================
   Level, grade     First head (ns)      Last verdict (ns)    Cycles   Register file clock pins per  Counter SRAM enable
                                                                       cycle and partition, phase    duty, phase (whole
                                                                       (whole run)                   run)
   ===============  ===================  ===================  =======  ============================  ======================
   Partition, 1.0   1,669.5              4,085.5              2,416    7.49 of 24 (3.90)             --
   Partition, 1.1   1,519.245            3,717.805            2,416    7.49 of 24 (3.90)             --
   Top, 1.0         75,284.5             78,615.5             3,331    5.97 of 24 (0.15)             77.1% (2.0%)
   Top, 1.1         74,887.995           77,917.385           3,329    5.94 of 24 (0.14)             76.6% (1.8%)
   ===============  ===================  ===================  =======  ============================  ======================

The 1.1 GHz runs take ``+period_ns=0.909``, which the bench's clock gives
as 910 ps edges at its 1 ps resolution; the runs end at 4,714.5,
4,290.195, 170,619.74 and 168,845.74 ns. The partition's line rate comes
within 7% of the plan's 8 clock pins a cycle. The top bench's uniform
traffic runs each partition's register files at 5.97 pins a cycle, three
quarters of line rate, since it offers fewer heads per cycle than the
partition bench (3.25 counter updates a cycle over its four ports in its
measured 3,000 cycles).

Release 1.4's documents gave the counter SRAMs' enables as high in at
least 81% of cycles at the sign-off workload. Run R22's activity has them
high in about 2% of its whole run (1.9% at ``u_cnt_bank0``), and in 72 to
80% of the line-rate phase. Their power hardly follows the enable (22.6 mW
in both), so a gate would save the clock's share in the idle cycles,
about 5 mW at line rate; release 1.4's reason to keep them ungated, the
100 ps clock advance that keeps their input hold off the data paths,
stands.

5.3 Changes
-----------

- Each level's sign-off configuration at each grade sets ``[power]``
  ``from_ns`` and ``to_ns`` to the phase above, with the derivation in a
  comment beside the times. The power and ir checks then judge the block
  at line rate; the annotated-pin bar of the power check still passes.
- ``check-power-window`` (``make checks``, both grades) measures the phase
  again and fails unless the configurations hold it to the picosecond;
  ``check-power-window-bad`` rejects a window one cycle late.
- ``doc/tables/power_groups.py`` adds the current per rail and each rail's
  drop, and puts run R22's whole-run figures, saved in
  ``runs/power_groups_r22.json``, beside the release run's.
- Findings of the review of release 1.4 (design review document, section
  9): the ``head_in_run`` proofs read release 1.3's ungated register file
  wrapper on the ground of the gate proof, and run again (I1); the release
  commit holds every file of the release run, and ``make release`` runs
  the whole release, proofs included, with no step by hand (I2, I3);
  ``make signoff`` first checks that the build folder's file system has
  the 25 GB that a whole run needs, from run R22's use (I3); the
  partition's ``clk`` load is given in the integration notes (I4).

5.4 The releases compared
-------------------------

The figures of release 1.4 come from run R22 (commit f30ecc2) over each
level's whole workload run, and those of release 1.5 from run R23 (commit
654336c) over its line-rate phase, on the same layouts. The power of each
grade by group, the current per rail and the static drop are listed below.

The tables below are written again by every release run, so they give the
figures of the latest one.

.. include:: tables/power_line_rate_main.rst
   :start-after: Do not edit

.. include:: tables/power_line_rate_g1100.rst
   :start-after: Do not edit

At line rate the block draws 229.3 mW at 1.0 GHz (260 mW at most) and
251.3 mW at 1.1 GHz (285 mW at most), and a partition 45.9 and 50.3 mW (55
and 60 mW at most), against 185.2, 202.8, 35.2 and 38.5 mW over release
1.4's whole runs. The plan expected about 230 mW for the block and 46.5 mW
for a partition at 1.0 GHz, about 21 mW of it register file clocks; the
clock pins come to 20.2 mW per partition (22.2 mW at 1.1 GHz). They give
38.7 mW of the block's rise of 44.2 mW at 1.0 GHz, flops and logic 5.0 mW,
and the gates and the rest of the register files 0.4 mW. The counter SRAMs,
whose clocks are not gated, stay at 22.6 mW (24.8 mW at 1.1 GHz). The top's
own cells count at the top bench's traffic, which runs below line rate
(section 5.2), and each partition at its own run's line rate.

The current per rail rises from 264.5 to 327.6 mA at 1.0 GHz and from
289.7 to 359.0 mA at 1.1 GHz, 9.4 and 10.3 mA per bump site on average.
The partition's drop on VDD rises from 0.29% to 0.44% (0.31% to 0.49% at
1.1 GHz) and on VSS stays 0.57% (0.60%), within its 1.0%; the top's rises
by at most 0.04 points, to 1.21% and 1.04% (1.30% and 1.14%), within its
2.0%. The sums per rail are 1.65% and 1.61% at 1.0 GHz and 1.79% and 1.74%
at 1.1 GHz, within 3%.

Every other figure of the release run equals run R22's: both final DEF
files of each grade are R22's, and the slack of every path group, the
cells, the outlines and the scan chains are those of release 1.4 (section
6.3).

5.5 Release
-----------

One ``make release`` on a clean checkout of commit 654336c with an empty
build folder and 8 threads (run R23, 218 minutes) checked the free
space, rebuilt both levels of both grades to run R22's final DEF checksums
with both LEFs equal to release 1.2's, and gave SIGNOFF PASS at both levels
of both grades with ``--record``, each with the frozen check against
release 1.2's shape, and 10 of 10 project checks for each grade. It then
gathered each grade's hand-off, whose files equal run R22's but for the
dates in the GDS and SPEF headers, wrote the documents' tables and
picture, and ran ``signoff run --release`` at both levels of both grades,
which passed, with ``make proofs`` (passed) and ``make proof-status``
beside it. Nothing was done by hand. Release 1.5 is built by ``make
release`` (or ``make signoff`` alone) on commit 654336c, and release 1.4
by ``make signoff`` on commit f30ecc2. The run record gives the reports.

.. table:: Known weaknesses of release 1.5

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Top's own power below line rate                the top bench's uniform traffic runs each partition's register files
                                                  at 5.97 clock pins a cycle, three quarters of line rate, so the
                                                  top's own cells (45.8 and 50.1 mW) count at that traffic; each
                                                  partition counts at its own bench's line rate (7.49 pins a cycle)
   Partition's ``clk`` load                       13.4 fF at SS (1.4 fF before release 1.4): the pin drives the
                                                  gates' root buffer across the partition. The partition was signed
                                                  off with 61 ps of transition at SS and 28 ps at FF at the pin; run
                                                  R22's top gives up to 56.6 ps and 31.2 ps (``u_port2``, 1.0 GHz),
                                                  which the top's sign-off and the flat check time
                                                  (integration notes, section 8.5)
   Power of the memories                          estimates from typical views and fixed figures, with activity from
                                                  a simulation without cell delays (no glitch power)
   Window tied to the locked bench                the times are those of the bench as locked; a change of the bench,
                                                  its plusargs or the simulator's random draws moves them, which
                                                  ``check-power-window`` then reports
   Window check's compiler setting                the check builds the bench with the C++ compiler at -O0, where the
                                                  sign-off uses -O1; its times equal the sign-off's runs' ends
   Space figure                                   the 25 GB rests on run R22's final use and a quarter more, not on
                                                  a measured peak; run R23's build folder peaked at 19.9 GB, at its end
   ``head_in`` proofs                             ``head_in_raw`` runs again and finds its difference; ``head_in_valid``
                                                  reached step 13 of 24 and ``head_in_prove`` frame 23 in 60 minutes,
                                                  undecided, so the lost-reset survivor stays listed; both rest on the
                                                  gate proof's equality of the gated and ungated wrappers
   Counter SRAM enable, release 1.4's figure      release 1.4's documents gave the enables as high in at least 81% of
                                                  cycles at the sign-off workload; run R22's activity had them high
                                                  in about 2% of its whole run (section 5.2)
   First start of run R23                         stopped 34 minutes in: its clone stood where the sign-off command
                                                  found no lock, and the proofs would have run after the release
                                                  checks; the run was started again on commit 654336c
   =============================================  ====================================================================

The weaknesses of release 1.4 (section 6.4) still hold but for the
``head_in`` proofs, which run again, and the power that rested on the
partition bench's whole run.

6 Release 1.4
=============

Release 1.4 gates the clocks of the partition's register files and brings
both grades out again with it. Each register file clock pin runs only on a
cycle whose enable at that pin is high. The function, the lookup latency of
9 cycles, the window loop of one cycle, the registers, the ports and the
scan ports are release 1.3's, and the locked testbench passes unchanged at
both levels. The top's RTL does not change. Both levels of both grades are
laid out afresh inside release 1.2's outlines, ports, pin positions and pin
order, and each level's LEF equals release 1.2's byte for byte, so each
grade is a drop-in for release 1.3 of that grade. ``make signoff`` builds
and signs off release 1.4 at both grades and no longer rebuilds release
1.2.

6.1 Cause
---------

The power reports of run R20 are split by group below
(``doc/tables/power_groups.py``). A ``fakeregfile_64x64`` view charges
1.345 pJ on each edge of each of its two clock pins whatever its enables,
and no clock was gated, so the 48 register files' clock pins drew 258.2 mW
of the block's 402.3 mW at 1.0 GHz and 283.8 mW of 441.4 mW at 1.1 GHz.
Run R20 rebuilt release 1.2 to run R18's checksums, so its 1.0 GHz figures
are run R18's.

.. include:: tables/power_groups_r20.rst
   :start-after: Do not edit

6.2 Changes
-----------

The changes below were made for the cause above and for the findings of
the reviews of release 1.3 and of this release's plan (design review
document, sections 7 and 8). Run R21's record gives the trials.

- RTL: the ``regfile_64x64`` wrapper clocks its macro's read pin through a
  ``clock_gate`` enabled by ``read_enable`` and its write pin through one
  enabled by ``write_enable``. The window banks' read enables already hold
  the bank select. The wrapper's new ``scan_en`` is the gates' test enable,
  which ``sc_lookup`` and ``replay_update`` take from the partition's
  ``scan_en`` port. ``clock_gate`` is the kit's ``ICGx8DC_ASAP7_75t_R``,
  since the x1 gate's transition into a register file's 25 fF clock pin is
  357 ps at SS, past the 320 ps limit. No other unit changed.
- The top's eight counter SRAMs stay ungated. Their enable is on in at
  least 81% of cycles at the sign-off workload (corrected in section 5.2), so a gate would save at
  most about 4 mW, and it would take away the 100 ps clock advance that
  keeps their input hold off the data paths (release 1.2).
- Placement puts each gate beside its macro's clock pin, outside the halo,
  and keeps it there with the RTL's cell.
- The clock tree is built with the gates off the clock. Taken for
  registers, they made the tree two levels deeper (trial G2 of run R21).
  The gates then hang on a branch of their own from the clock port, a root
  buffer and a branch buffer for each macro, which the macro clock balance
  sets so that each register file is clocked 30 ps ahead of the registers'
  mean at SS, where release 1.3's macro tree had them.
- The 1.1 GHz grade's partition takes ``desc_ready`` up to 20 ps ahead of
  its mean clock (constraints document, section 7.1), and its hold repair
  keeps ``desc_ready``'s setup paths under 80 ps out of each repair. The top
  then puts no hold buffer ahead of any ``desc_ready`` (finding F1).
- The clock spread check reads each register file clock pin behind its
  gate in both modes, and its bounds come from the functional cycle in the
  shift mode too. The counter memories' tolerance is derived from their
  paths' slack (finding F3).
- The release 1.0 rebuild and release 1.1's ECO stage left the build.
  The outline, rows, macros and pins of release 1.2's final DEFs are kept
  in ``flow/shapes`` and start every sign-off's frozen check.

6.3 The releases compared
-------------------------

The figures of release 1.4 come from run R22, one ``make signoff`` on a
clean checkout of commit f30ecc2, and those of release 1.3 from run R20
on commit a8d0686. The power of both releases by group is listed below.

.. include:: tables/power_groups_main.rst
   :start-after: Do not edit

.. include:: tables/power_groups_g1100.rst
   :start-after: Do not edit

The block draws 185.2 mW at 1.0 GHz (260 mW at most) and 202.8 mW at
1.1 GHz (285 mW at most), and a partition 35.2 and 38.5 mW (55 and 60 mW at
most), from 402.3, 441.4, 89.5 and 98.2 mW in release 1.3. The register
files' clock pins fall from 64.6 to 10.5 mW per partition at 1.0 GHz: their
toggles at the partition's workload come to 3.9 of the 24 clock pins
running in every cycle, fewer than the 8 that the plan had assumed from
the top's traffic, so the block lands below the expected 230 and 252 mW.
Each partition counts in the block with its own run's figure. The gates
themselves add 0.1 mW per partition, the clock tree and the gates' branch
0.3 mW less than release 1.3's tree, and the counter SRAMs, the fixed macro
figure, flops and logic are unchanged. The counter SRAMs stay ungated and
draw 22.6 mW (24.7 mW at 1.1 GHz), about 2.8 mW per memory. Their enable is
on in at least 81% of cycles at the sign-off workload (corrected in section 5.2), so a gate would save
at most about 4 mW in all.

The worst slack of both grades by path group is listed below. The four
gate groups are the gates' enables, timed as clock gating checks against
the gates' clock pins.

The tables below are written again by every release run, so they give the
figures of the latest one.

.. include:: tables/setup_groups_port.rst
   :start-after: do not edit.

.. include:: tables/setup_groups_top.rst
   :start-after: do not edit.

.. include:: tables/hold_groups_port.rst
   :start-after: do not edit.

.. include:: tables/hold_groups_top.rst
   :start-after: do not edit.

The other figures of both grades are listed below, release 1.3 (run R20)
against release 1.4 (run R22).

.. table:: Release 1.3 against release 1.4, both grades

   ========================================  =====================  =====================  =====================  =====================
   Figure                                    1.0 GHz, 1.3           1.0 GHz, 1.4           1.1 GHz, 1.3           1.1 GHz, 1.4
   ========================================  =====================  =====================  =====================  =====================
   Partition setup, hold                     +29.0 ps, +8.7 ps      +52.6 ps, +11.9 ps     +39.0 ps, +11.9 ps     +55.6 ps, +12.0 ps
   Top setup, hold                           +53.4 ps, +7.1 ps      +53.1 ps, +11.9 ps     +11.4 ps, +11.4 ps     +41.2 ps, +11.8 ps
   Flat setup, hold                          +28.9 ps, +4.5 ps      +36.8 ps, +11.9 ps     +4.3 ps, +11.4 ps      +20.4 ps, +11.8 ps
   Flat engine ports, setup                  +67.6 ps               +36.8 ps               +4.3 ps                +20.4 ps
   MAC head ports at the top, setup, hold    +182.5 ps, +14.8 ps    +157.0 ps, +13.5 ps    +100.7 ps, +21.7 ps    +112.9 ps, +17.6 ps
   Engine ports at the top, setup, hold      +63.0 ps, +14.5 ps     +53.1 ps, +13.2 ps     +11.4 ps, +20.5 ps     +41.2 ps, +17.8 ps
   AHB-Lite ports at the top, setup, hold    +378.1 ps, +9.1 ps     +368.3 ps, +30.8 ps    +314.9 ps, +43.0 ps    +373.7 ps, +25.2 ps
   Crossings within one ``clk`` period       +613.1 ps              +612.8 ps              +536.9 ps              +534.0 ps
   Window loop                               +91.4 ps               +100.5 ps              +91.9 ps               +143.0 ps
   Partition view latency at SS, max, min    191.1, 169.5 ps        187.2, 143.3 ps        200.7, 154.6 ps        183.3, 142.4 ps
   Partition view latency at FF, max, min    113.8, 98.7 ps         110.9, 82.9 ps         120.8, 88.9 ps         110.6, 82.3 ps
   Top view latency at SS, max, min          415.6, 320.7 ps        442.8, 328.9 ps        428.4, 322.1 ps        455.7, 339.6 ps
   SLVT share, partition and top             1.5%, 6.4%             1.3%, 7.1%             1.4%, 8.9%             1.0%, 6.2%
   Placed cells, partition, top, block       20,049, 26,469,        19,695, 25,974,        19,632, 26,568,        19,535, 26,248,
                                             106,665                104,754                105,096                104,388
   Block power, workload at TT               402.3 mW               185.2 mW               441.4 mW               202.8 mW
   Partition power                           89.5 mW                35.2 mW                98.2 mW                38.5 mW
   Static drop, partition, VDD and VSS       0.59%, 0.55%           0.29%, 0.57%           0.65%, 0.59%           0.32%, 0.60%
   Static drop, top, VDD and VSS             1.18%, 1.03%           1.17%, 1.02%           1.30%, 1.13%           1.28%, 1.12%
   Static drop, sum of levels                1.78%, 1.58%           1.46%, 1.59%           1.95%, 1.72%           1.60%, 1.72%
   ========================================  =====================  =====================  =====================  =====================

The flat engine-port setup of release 1.3's 1.0 GHz grade was measured on
run R20's layouts with sign-off's parasitics (run R21); the others are the
flat check's own figures. The window loop and the partition's setup gain
because both grades' partitions are laid out afresh with the gated clocks,
which put the register files on a branch of their own and leave the
register tree with 3.7 ps of skew at the tree stage.

The placed cells of each grade by kind are listed below, with the gates and
their branch buffers apart.

The tables below are written again by every release run, so they give the
figures of the latest one.

.. include:: tables/cell_kinds_main.rst
   :end-before: .. hold buffers

.. include:: tables/cell_kinds_g1100.rst
   :end-before: .. hold buffers

The partition holds 1.8% fewer placed cells than release 1.2's at 1.0 GHz
and 0.5% fewer than release 1.3's at 1.1 GHz, and the top 1.9% and 1.2%
fewer, all within 5%. Each partition adds 24 gates and 13 branch buffers
(a root and one for each macro). Its tree and the gates' branch hold 179
and 180 buffers in the two grades, against 189 in release 1.2's partition
and 204 in release 1.3's 1.1 GHz partition, whose tree gave the register
files a macro tree of their own.

6.4 Release
-----------

One ``make signoff`` on a clean checkout of commit f30ecc2 with an empty
build folder and 8 threads (run R22, 125 minutes) laid out both levels of
both grades, held both LEFs of each grade to release 1.2's checksums, and
gave SIGNOFF PASS at both levels of both grades with ``--record``, each with
the frozen check against release 1.2's shape, and 9 of 9 project checks for
each grade. ``signoff run --release`` then passed at both levels of both
grades, and ``make handoff`` and ``make GRADE=g1100 handoff`` gathered each
grade's views into folders of their own. ``make proofs``, ``make model``,
``make unit`` and ``make bench-depths`` ran on the same clone and passed.
The run record gives the reports.

.. table:: Known weaknesses of release 1.4

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Flat engine-port setup of the 1.0 GHz grade    +36.8 ps (``gcm0_desc_ready`` into ``u_port0/u_desc_queue.count[4]``),
                                                  against +67.6 ps on release 1.3's layouts. The fresh partition's own
                                                  path from ``desc_ready`` through the ``count`` adder is longer than
                                                  that of release 1.0's layout, which release 1.3 kept at this grade;
                                                  the top puts no hold buffer ahead of it. The aim of no loss at this
                                                  grade is missed.
   Short hold path at ``desc_ready``, 1.1 GHz     ``desc_ready`` to ``count[4]`` shares every cell with the guarded
                                                  setup paths, so no hold delay can go on it; it kept +6.5 ps at FF
                                                  in the trial partition, under the 10 ps margin but positive. The
                                                  20 ps budget rests on one measured top layout.
   ``head_in`` proofs                             they read the gate wrapper and its model now, and no longer run:
                                                  the gated clocks stop them at elaboration, and with clocks as
                                                  signals they are far too slow. The survivor they cover is unchanged.
   Gate proof scope                               the proof compares the wrapper alone; the enables that each unit
                                                  gives its gates rest on the benches and mutants
   Power of the register files                    estimates from typical views and the partition bench's workload,
                                                  whose register file clocks run less than the top's traffic would
                                                  make them
   Grade's figures at the bench's period          the bench, coverage, mutation and gate-level runs of sign-off run at
                                                  the bench's 1.0 ns; only the power workload runs at 909 ps
   =============================================  ====================================================================

The weaknesses of releases 1.0 to 1.3 that the sections below list still
hold where this release did not answer them: typical-only memory views,
DRC on sampled windows, the ``head_in`` unbounded proof, and the window
read of a PN-0 head that no bench can observe.

7 Release 1.3
=============

Release 1.3 adds the 1.1 GHz speed grade ``g1100``, in which ``clk`` runs
at 909 ps. It is a drop-in for release 1.2: the RTL (release 1.1's), the
testbench, the registers, the latency of 9 cycles and the scan ports are
unchanged, and both levels keep release 1.2's outline, ports, pin positions
and pin order, with each level's LEF equal to release 1.2's byte for byte.
``hclk``, the shift mode, the uncertainty, the derates and the port budgets
of the top are those of the 1.0 GHz grade (constraints document, section
7). Release 1.2 stays the main grade, unchanged, and ``make signoff`` still
builds it to run R18's checksums before it builds the grade.

7.1 What limited the grade
--------------------------

Both levels were first laid out with release 1.2's flow and settings and
only the period changed (run R19). No path group fell short at sign-off.
The fresh partition's worst path is the descriptor ready input (+39.0 ps
against its 450 ps budget), and the window loop closed in one cycle with
+91.9 ps. The plan had expected the engine ports about 28 ps short at the
top, from release 1.2's +63.0 ps less the 90.9 ps of period, but the fresh
partition's own path from ``desc_ready`` is shorter than release 1.0's, and
the top met them with +25.7 ps. With the repair on the routed wires
described below, the engine ports kept +11.4 ps at the top and +4.3 ps in
the flat check. Three items stood in the way of a drop-in: the flow placed the partition's pins for the new netlist and so
changed its LEF, sign-off read 110 of the scan enable's pins at the top up
to 331.8 ps of slew against 320 ps, and the hold of the shift mode at SS
was as thin as in release 1.2 (+7.6 ps on an AHB input).

7.2 Changes
-----------

The changes below were each made for a report of run R19, and the run
record gives the figures.

- Both grades' constraints are the same files, with the period, the scan
  budgets, the bounds of ``rst_n`` and of both crossings and the
  partition's budgets as parameters. The grade's mode files set them and
  read the main files.
- The grade's partition is synthesized and laid out afresh at 909 ps with
  release 1.2's pins copied from its final DEF, and repairs its hold in the
  shift mode as well.
- Both levels add a repair on the routed, extracted layout at SS and FF in
  both modes (``flow/common/hold_eco.tcl``). It fixes slew with the test
  inputs free of their case values, since both modes hold the scan enable
  constant and the flow's repair saw no transition on its nets, and then
  hold to the 10 ps margin, adding buffers only. The shift mode's hold at
  SS rose from +7.6 to +36.0 ps at the top.
- The sign-off's power workload runs at the grade's period.
- The scan restitch by clock leaf, release 1.2's own, moved logic loads to
  the new last flop of a chain where repair had shared a buffer between the
  scan-out path and the logic. A trial top of R19 lost equivalence that
  way, and sign-off's equivalence check found it. The restitch now cuts the
  path where it leaves the logic. Release 1.2's layouts do not change.

No RTL change was needed, the SLVT share stayed far under its limit, and
no macro moved.

7.3 The grades compared
-----------------------

The figures of both grades below come from run R20, one ``make signoff``
on a clean checkout of commit a8d0686, which rebuilt release 1.2 to run
R18's checksums and then built and signed off the grade.

The tables below are written again by every release run, so they give the
figures of the latest one.

.. include:: tables/setup_groups_port.rst
   :start-after: do not edit.

.. include:: tables/setup_groups_top.rst
   :start-after: do not edit.

.. include:: tables/hold_groups_port.rst
   :start-after: do not edit.

.. include:: tables/hold_groups_top.rst
   :start-after: do not edit.

The other figures of both grades are listed below.

.. table:: 1.0 GHz grade against the 1.1 GHz grade, run R20

   ========================================  =======================  =======================
   Figure                                    1.0 GHz (release 1.2)    1.1 GHz (release 1.3)
   ========================================  =======================  =======================
   Partition setup, hold                     +29.0 ps, +8.7 ps        +39.0 ps, +11.9 ps
   Top setup, hold                           +53.4 ps, +7.1 ps        +11.4 ps, +11.4 ps
   Flat setup, hold                          +28.9 ps, +4.5 ps        +4.3 ps, +11.4 ps
   MAC head ports at the top, setup, hold    +182.5 ps, +14.8 ps      +100.7 ps, +21.7 ps
   Engine ports at the top, setup, hold      +63.0 ps, +14.5 ps       +11.4 ps, +20.5 ps
   AHB-Lite ports at the top, setup, hold    +378.1 ps, +9.1 ps       +314.9 ps, +43.0 ps
   Window loop                               +91.4 ps                 +91.9 ps
   SLVT share, partition and top             1.5%, 6.4%               1.4%, 8.9%
   Placed cells, partition, top, block       20,049, 26,469, 106,665  19,632, 26,568, 105,096
   Block power, workload at TT               402.3 mW                 441.4 mW
   Partition power                           89.5 mW                  98.2 mW
   Static drop, partition                    0.59% VDD, 0.55% VSS     0.65% VDD, 0.59% VSS
   Static drop, top                          1.18% VDD, 1.03% VSS     1.30% VDD, 1.13% VSS
   Static drop, sum of levels                1.78% VDD, 1.58% VSS     1.95% VDD, 1.72% VSS
   ========================================  =======================  =======================

The block draws 441.4 mW at the grade's workload, 9.7% more than the
1.0 GHz grade's 402.3 mW, close to the 440 mW that the clock alone would
give. Each partition rises from 89.5 to 98.2 mW: its register files, whose
views' power follows the clock and whose fixed figure rises from 1.2 to
1.32 mW each, from 80.5 to 88.4 mW, and its clock tree, flops and logic
from 9.0 to 9.8 mW, with the same leakage (1.6 mW). The top's counter
memories rise from 34.6 to 37.9 mW and its own cells from 9.7 to 10.7 mW.
The drops rise with the current, and their sums keep 1.05 and 1.28 points
of the 3% per rail.

The grade's placed cells by kind are listed below, and those of release
1.2 in section 8.

The tables below are written again by every release run, so they give the
figures of the latest one.

.. include:: tables/cell_kinds_g1100.rst
   :end-before: .. hold buffers

The partition holds 2.1% fewer placed cells than release 1.2's and the top
0.4% more, both within 5%. The partition is synthesized at 909 ps afresh
rather than patched, so its synthesis adds 218 logic cells and its repairs
differ in kind: 470 more setup buffers and 166 fewer rebuilt cells, 211
fewer slew buffers, and 1,168 hold buffers against release 1.2's 1,762,
441 of them added on the routed wires in both modes. The top adds 179 hold buffers, 307 of them on the
routed wires, and 224 fewer slew buffers.

7.4 Release
-----------

One ``make signoff`` on a clean checkout of commit a8d0686 with an empty
build folder and 8 threads (run R20, 119 minutes) rebuilt release 1.0 and
release 1.1's ECO, laid release 1.2's top out again to run R18's
checksums of both final DEFs and both LEFs, and gave SIGNOFF PASS at both
levels of release 1.2 with the project's checks passing (9 of 9). It then
laid out the 1.1 GHz grade, whose LEFs equal release 1.2's, and gave
SIGNOFF PASS at both levels of the grade under its own limits, with the
frozen check against release 1.2's final DEFs, and 9 of 9 project checks.
``signoff run --release`` then passed at both levels of the grade, and
``make handoff`` and ``make GRADE=g1100 handoff`` gathered both grades'
views into folders of their own. The run record gives the reports.

.. table:: Known weaknesses of release 1.3

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Flat setup margin of the engine ports          +4.3 ps flat (+11.4 ps at the top) on ``gcm3_desc_ready`` into
                                                  partition 3. The partition's hold arc at ``desc_ready`` asks for
                                                  about 114 ps after the clock at its pin, so the top puts two kit
                                                  hold buffers (about 91 ps at SS) ahead of an input whose long
                                                  path is the partition's worst. A trial that made the partition
                                                  meet that hold itself (engine inputs held 20 ps before the mean)
                                                  broke the partition's own setup by 33.5 ps and was dropped.
   Scan restitch by clock leaf                    a trial top of R19 lost equivalence when the restitch moved a
                                                  repair buffer shared with the logic; fixed in a8d0686, which
                                                  leaves release 1.2's layouts unchanged. The flow has no check of
                                                  its own for equivalence at each stage; sign-off's check found it.
   Grade's figures at the bench's period          the bench, coverage, mutation and gate-level runs of sign-off
                                                  run the RTL and netlists at the bench's 1.0 ns; only the power
                                                  workload runs at 909 ps
   Not run on the release commit                  ``make proofs``, ``make model``, ``make bench-depths`` and
                                                  ``make unit``, which depend on the RTL and bench alone, both
                                                  unchanged since release 1.1
   =============================================  ====================================================================

The weaknesses of release 1.2 (section 8) still hold for the 1.0 GHz
grade, and those of releases 1.0 and 1.1 for both.

8 Release 1.2
=============

Release 1.1 placed 36,696 cells at the top, 11,570 of them hold buffers.
Measured on its databases (run R18's record, section 1), the causes were
the shift mode's 40 ps hold margin, which put 5,954 buffers on scan inputs
that were short of hold at only 24 of 3,896 flops before repair, and the
memories' 50 ps input hold met on 2,156 data paths. The kit's hold buffers
were kept out of repair, so 8,596 of the buffers were BUFx2. Release 1.2
changes only how the top is laid out from the scan stage on. The RTL, the
partition (held to run R14's DEF checksum) and the testbench are release
1.1's, and the top keeps its outline, ports, pins, floorplan, macros,
power grid and clock entry, with its LEF equal to release 1.1's.

The changes, decided by the trials of run R16:

- The top's eight chains keep their flops and ports and are stitched
  again by clock leaf once the tree is built, so 3,637 of 3,888 scan inputs
  take their data from a flop on the same leaf (3,147 before).
- Both modes repair hold to a 10 ps margin, set from the measured gap
  between the flow's estimate and sign-off's FF hold, and only the paths
  between the two clock trees in shift mode keep 20 ps (constraints
  document, section 6). No hold check leaves either mode.
- Hold repair may use the kit's RVT hold buffers ``HB1xp67`` to
  ``HB4xp67``.
- The counter memories' clock is aimed 100 ps ahead of the registers by
  driving each memory's own leaf buffer one level higher in the tree, so
  their input hold no longer falls on the data paths.

.. table:: Release 1.1 against release 1.2

   ========================================  =======================  =======================
   Figure                                    Release 1.1, R14         Release 1.2, R18
   ========================================  =======================  =======================
   Top placed cells                          36,696                   26,469
   Top cells from synthesis (logic, flops)   18,466                   18,508
   Top clock tree and balance buffers        228                      235
   Top port buffers                          1,855                    1,855
   Top slew, load and fanout buffers         4,161                    4,184
   Top setup repair cells                    415                      437
   Top hold buffers, functional mode         3,097                    734
   Top hold buffers, shift mode              8,473                    515
   Hold buffers at scan inputs               7,259                    169
   Hold buffers at memory pins               2,156                    418
   Hold buffers at partition pins            1,228                    53
   Hold buffers, clock tree crossings        172                      190
   Hold buffers at ports and other logic     755                      419
   Kit hold buffers among them               0                        1,078
   Block placed cells                        116,892                  106,665
   Partition setup, hold                     +29.0 ps, +8.7 ps        +29.0 ps, +8.7 ps
   Top setup, hold                           +27.0 ps, +11.4 ps       +53.4 ps, +7.1 ps
   Flat setup, hold                          +26.9 ps, +8.7 ps        +28.9 ps, +4.5 ps
   Block power                               402.8 mW                 402.3 mW
   SLVT share, partition and top             1.5%, 4.7%               1.5%, 6.4%
   Static drop, sum of levels                1.78% VDD, 1.58% VSS     1.78% VDD, 1.58% VSS
   ========================================  =======================  =======================

The hold buffers of each mode by path group, the scan pairs before repair
and the gap between the flow's estimate and sign-off are in run R18's
record, for both releases. The top's worst hold, +7.1 ps, and the flat
check's, +4.5 ps, are on one AHB input path in shift mode at SS, a corner
at which the flow does not repair hold. The functional and the fast-corner
hold of every path group stay at +8.7 ps or more.

Placed cells are standard cells without fill, decap and tap cells, as the
sign-off command counts them, and are listed by kind below for release 1.2,
the partition's ECO of release 1.1 included.

The tables below are written again by every release run, so they give the
figures of the latest one.

.. include:: tables/cell_kinds.rst
   :end-before: .. hold buffers

Each partition is within its plan. The top's cells from synthesis (18,509)
are 16% over the first plan of 16,000, and the layout flow adds 7,960 more:
4,184 slew, load and fanout buffers, 1,855 port buffers, 1,249 hold
buffers, 437 setup repair cells and 235 clock buffers. The top's planned
size is therefore about 26,500 placed cells and the block's about 107,000.
Most of the slew buffers sit on nets into or over the partitions and
memories, which global routing's repair sharpens. Section 4.5 of the
floorplan document gives the hold buffers by stage, mode and destination.

One ``make signoff`` on a clean checkout of commit 7e95fc7 rebuilt release
1.0, made release 1.1's ECO, laid the top out again, gave SIGNOFF PASS for
``msrx_port`` and ``msrx_top`` and ended with the project's own checks
passing (run R18). ``signoff run --release`` then passed at both levels on
R18's databases, and ``make handoff`` gathered the views of both levels from
them (24 files). The partition's hand-off files equal release 1.1's but for the dates in
the SPEF headers and the GDS structures. ``make proofs``, ``make model``
and ``make bench-depths`` ran on the same clone and passed (run R18's
record), and the benches, coverage, mutation and gate-level simulation of
both levels ran inside its sign-off.

Each release is built from its own commit. ``make signoff`` on commit
7e95fc7 builds release 1.2, and on commit a8d0686 release 1.3, whose
``make signoff`` builds release 1.2 and then the 1.1 GHz grade (README,
section 3). On those commits ``make release-1.0`` builds release 1.0 from
commit fefd9af with that commit's own flow into ``build/release_1.0``, and
``make signoff`` does so first. Release 1.1 is ``make signoff`` on commit
83a4621.

.. table:: Known weaknesses of release 1.2

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Hold at SS in shift mode                       +7.1 ps at the top and +4.5 ps flat, on the AHB write data into
                                                  ``u_ahb_cdc``; the global route's estimate reads these paths far
                                                  better than the routed wires (run R19)
   Global route's hold repair                     about 900 of the 1,249 hold buffers come after global routing's
                                                  electrical repair speeds up the nets into the partitions and
                                                  memories
   Memory clock advance                           the memories arrive 48 to 90 ps ahead of the registers; their
                                                  input setup keeps over 200 ps (e)
   Margins                                        set from R14 and the trials of R16; the flow's estimate read
                                                  partition pins up to 15.2 ps better than sign-off on R18, away
                                                  from the margin
   Not laid out again for release 1.3             release 1.2 keeps its thin hold at SS in shift mode (+7.1 ps at
                                                  the top, +4.5 ps flat); the 1.1 GHz grade answers it by
                                                  repairing hold at both corners
   =============================================  ====================================================================

The weaknesses of release 1.1 (section 9) still hold, except two: the cell
table is now made from both release layouts with the ECO's cells, and the
top's frozen check now starts from release 1.1's final top DEF.

9 Release 1.1
=============

Release 1.0 dropped every head whose PN field is 0 as malformed. Under the
XPN suites 2 and 3 that field is the low half of the 64-bit packet number,
so an XPN SA lost a good frame each time its packet number crossed a
multiple of 2^32, about every 7 s at one port's minimum-frame rate.
Release 1.1 drops such a head only under suites 0 and 1, at stage 5 where
the policy read gives the suite, and counts it in ``BAD_TAG_COUNT`` as
before. Section 9 of the interface specification lists what a user sees
change, and finding P1 of the design review gives the case and its test.
The ports, registers, latency and head rate are unchanged.

The change was made as a functional ECO on release 1.0's partition, which
``make release-1.0`` rebuilds from commit fefd9af and holds to R13's DEF
checksums. The new RTL is synthesized, the fan-in cones of the 47 register
and macro inputs whose function changed are copied into the released
database, with every released cell locked, and only the nets whose pins
changed are routed again (section 5.4 of the floorplan document as of that
release). The top's
database is release 1.0's, with its GDS merged again with the new
partition. The figures of run R14 (commit 83a4621) are listed below.

.. table:: ECO of release 1.1, run R14

   ==========================================  ====================  ====================
   Figure                                      Release 1.0 (R13)     Release 1.1 (R14)
   ==========================================  ====================  ====================
   Partition cells added, removed, resized     --                    188, 139, 0
   Partition cells moved                       --                    0
   Partition nets rerouted                     --                    405 of 21,261
   Partition placed cells                      20,000                20,049
   Partition setup, hold at sign-off           +56.6 ps, +8.7 ps     +29.0 ps, +8.7 ps
   Top setup, hold at sign-off                 +26.9 ps, +11.4 ps    +27.0 ps, +11.4 ps
   Flat setup (SS), hold (FF)                  +27.3 ps, +8.7 ps     +26.9 ps, +8.7 ps
   Partition power, static drop VDD            89.5 mW, 0.59%        89.5 mW, 0.59%
   Top frozen check                            --                    netlist, ports and
                                                                     tree unchanged
   ==========================================  ====================  ====================

Of the 188 cells added, 147 are the patch (the new drop at stage 5, the
counter's steps of one and two and the parse without the PN test) and 41
are buffers that repair added for hold and slew on the new nets. The 139
removed cells are gates of release 1.0 that nothing reads any more; the
partition's frozen check names each of them. The partition's worst path is
now the ECO's own, from the stage 5 PN register through the zero test to
``BAD_TAG_COUNT`` (+29.0 ps). The partition's LEF equals release 1.0's,
and the integration notes give how far each Liberty arc moved.

``signoff run --release`` passed at both levels on R14's databases, and
``make handoff`` gathered the views of both levels from them. ``make
proofs``, ``make model`` and ``make unit`` passed on the same commit (the
run record gives their figures). Commit 89058c3 later changed only the
top bench's ``pn_zero`` run, and run R15 passed the top's bench, coverage,
mutation and gate-level checks on it again.

Release 1.0 is built by ``make release-1.0`` from commit fefd9af, with that
commit's own flow, into ``build/release_1.0``, and stays buildable as long
as the checkout holds that commit.

.. table:: Known weaknesses of release 1.1

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Partition setup margin                         +29.0 ps, down from +56.6 ps: the worst path is the ECO's, from
                                                  the stage 5 PN register through the zero test to the counter
   Top frozen check                               the sign-off command takes no start layout equal to the final one,
                                                  so the top's placement, pins, outline and wiring are held by the
                                                  DEF's checksum against R13, and its frozen check starts from the
                                                  netlist
   Window read of a dropped head                  a PN-0 head under suite 0 or 1 must not read the window, which
                                                  leaves no trace at the ports, so no bench run can check it
   Cell table                                     the placed cells by kind are those of release 1.0; the ECO's
                                                  cells are counted apart
   =============================================  ====================================================================

The weaknesses of release 1.0 (section 10) still hold.

10 Release 1.0
==============

Release 1.0 gives the figures of commit fefd9af, built by run R13.
``signoff run --release`` passed at both levels on R13's databases, and
``make handoff`` gathered the views of both levels from them. Nothing is
open in ``signoff/pending``. The items below are not misses of a limit,
but each is a known weakness of this release, with its figure.

.. table:: Known weaknesses of release 1.0

   =============================================  ====================================================================
   Item                                           Figure
   =============================================  ====================================================================
   Memory timing, power and drop are estimates    typical-only views, cell delays derated by 10%, macro power of
                                                  the specification (1.2 and 1.5 mW) on top of the view's
   Surviving mutant, top                          bit 7 of a counter bank's merged drop count, shown unreachable by
                                                  a proof (a pending entry merges fewer than 32 drops)
   Surviving mutant, partition                    lost reset of ``head_in``'s ``run`` register changes only
                                                  ``desc_data`` while ``desc_valid`` is 0. The unbounded proof did
                                                  not finish, and the bounded one reached 12 cycles.
   Head counters of a port                        no run passes bit 16 of ``NO_SC_COUNT`` and the others (2^31
                                                  heads would be needed)
   Top's cell count off plan                      36,696 placed cells against about 16,000, of which 11,570 are hold
                                                  buffers; release 1.2 takes the top to 26,469 (section 8)
   Frozen 2:1 window select                       estimated from the present paths (+509.1 ps at bank A0), since
                                                  no frozen layout exists
   DRC                                            the flow's deck on a sample of windows (36 of 132 in the
                                                  partition, 266 of 1,326 at the top)
   Not analysed                                   power intent (none needed, one supply), electromigration,
                                                  crosstalk, dynamic drop, chip-level timing
   CI time                                        20.6 minutes at the previous landing against the aim of 20.
                                                  ``make ci`` of this release took 13 minutes here with 8 threads.
   =============================================  ====================================================================

The integration notes list the hand-off files and what rests on estimates.
