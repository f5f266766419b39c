..
   ----------------------------------------------------------------------------
   r18_release_1_2.rst
   Clean sign-off and release of release 1.2
   ----------------------------------------------------------------------------

R18 Top hold repair at its cause and release 1.2
================================================

``make signoff`` ran on a fresh clone of commit 7e95fc7 with an empty build
folder and ``THREADS=8``. It rebuilt release 1.0 from commit fefd9af, made
release 1.1's ECO on the released partition, laid the top out again from
its netlist with the flow of trial T7 (run R16), ran the sign-off command at
both levels with ``--record`` and the project's checks. It took 54 minutes
and ended with exit status 0: SIGNOFF PASS at both levels and 9 of 9
project checks passing. The partition's final DEF matched run R14's
checksum, and the top's LEF matched release 1.1's byte for byte. This run
gives the figures of release 1.2.

.. code-block:: text

   release 1.0 rebuilt from fefd9af
   port/final/msrx_port.def: OK                  (R13, then R14 in runs/release_1.1.md5)

   msrx_port
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.029023 hold_slack_ns=0.008692 power_mw=89.522
   SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   msrx_top
   top/views/msrx_top.lef: OK                    (release 1.1's LEF)
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed        ports, pins, pin_order, outline: 0 changes
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed        402.3 mW, workload_uniform, TT
   PASS  ir           2 of 2 items passed        VDD 1.1814 %, VSS 1.0331 %
   PASS  mutants      2 of 2 items passed        29 of 30, control 20 of 20
   PASS  drc          3 of 3 items passed
   figures: synth_cells=18509 power_mw=402.35 setup_slack_ns=0.05336 hold_slack_ns=0.007056
   SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record

   flat_timing
     mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  top setup  top hold   source
     func   SS           28.9        0.0      29.8       0.0       53.4      32.4  signoff
     func   FF          244.8        0.0       8.7       0.0      247.3       9.1  signoff
     shift  SS         4543.6        0.0       4.5       0.0     4552.3       7.1  signoff
     shift  FF         4744.8        0.0       8.7       0.0     4747.7       9.7  signoff
   scan_shift: 48 chains of 113 to 541 flops, 7688 bits compared
   clock_spread: FF clk all levels: skew 59.1 ps, limit 100.0 ps
   slvt: top: 1702 of 26469 cells SLVT, 6.4% (limit 35%)
   drop_sum: VDD 0.594% + 1.181% = 1.776%, VSS 0.548% + 1.033% = 1.581%
   make checks: 9 passed, 0 failed

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
file now holds R18's figures. The top's frozen check counts 3,612 cells
added and 13,839 removed against release 1.1's layout, which it reports and
does not judge, since only ports, pins, pin order and outline are kept.

1 The cause, measured on release 1.1
====================================

The tables below were made with ``doc/tables/hold_cause.py`` from run R14's
top, before any new layout. The tree stage was rebuilt from R14's placement
with release 1.0's partition views and ``flow/top/settings.tcl`` overlaid
with ``scan_leaf_order 0`` and an empty ``macro_clock_advance``, which
gives R14's tree exactly. The final netlist was measured with
``hold_measure.tcl`` at global route on release 1.1's views, as R14's
sign-off read it, and compared with that sign-off's FF hold::

    python3 doc/tables/hold_cause.py doc/tables/hold_cause_r14.rst --run R14 \
        --before TREE/3_cts --measure MEASURE --signoff R14/signoff/msrx_top \
        --level R14/release_1.0/build/top --margin 15 40

.. include:: ../doc/tables/hold_cause_r14.rst

Scan inputs were short of hold at only 24 of 3,896 flops before repair, and
81% of consecutive pairs already shared a clock leaf. The shift mode's
40 ps margin then put 5,954 buffers on scan inputs, and the memories' 50 ps
input hold, met on the data paths, took 2,156. In the functional mode the
flow's estimate read scan inputs, memory pins and other logic at most
8.7 ps better than sign-off and partition pins 16.1 ps. In shift mode it
read other logic up to 17.9 ps and the crossings 16.6 ps better, on
endpoints that the 40 ps margin had left 22 ps or more above zero.

2 The changes
=============

The trials of run R16 decided each change. In short:

- The top's own eight chains keep their flops and ports and are stitched
  again leaf by leaf after the tree (``scan_restitch``).
- Both modes repair hold to 10 ps above the 10 ps uncertainty, and the
  paths between the two clock trees in shift mode to 20 ps, applied as
  uncertainty on their capturing clock pins in the flow alone.
- Hold repair may use the kit's RVT hold buffers ``HB1xp67`` to
  ``HB4xp67``, kept out of every other repair.
- The memories' clock is aimed 100 ps ahead of the registers, with each
  memory's leaf buffer driven one level higher in the tree.
- No hold check leaves either mode (constraints document, section 6).

The same tables on the release layout are below.

.. include:: ../doc/tables/hold_cause.rst

Every group's sign-off FF hold is positive in both modes. The AHB ports end
at +9.1 ps in the functional mode and +26.4 ps in shift mode, the paths
between the clock trees at +29.8 ps and the bus reset's bypass at +67.1 ps
in shift mode. The top's worst hold at any corner is +7.1 ps, on
``ahb_hwdata[2]`` into ``u_ahb_cdc.held_wdata[2]`` in shift mode at SS,
where the flow does not repair. Of the 1,249 hold buffers, 1,078 are the
kit's hold buffers and 171 are BUFx2, 170 of them from the tree stage's
repairs.

3 Before and after
==================

.. table:: Release 1.1 (R14) against release 1.2 (R18)

   ====================================  ======================  ======================
   Figure                                Release 1.1, R14        Release 1.2, R18
   ====================================  ======================  ======================
   Top placed cells                      36,696                  26,469
   Top hold buffers, func and shift      3,097 and 8,473         734 and 515
   Hold buffers at scan inputs           7,259                   169
   Hold buffers at memory pins           2,156                   418
   Hold buffers at partition pins        1,228                   53
   Scan pairs on one clock leaf          3,147 of 3,888          3,637 of 3,888
   Block placed cells                    116,892                 106,665
   Partition setup, hold                 +29.0 ps, +8.7 ps       +29.0 ps, +8.7 ps
   Top setup, hold                       +27.0 ps, +11.4 ps      +53.4 ps, +7.1 ps
   Flat setup, hold                      +26.9 ps, +8.7 ps       +28.9 ps, +4.5 ps
   Block power (top's sign-off)          402.8 mW                402.3 mW
   SLVT share, partition and top         1.5%, 4.7%              1.5%, 6.4%
   Static drop, sum of levels            1.78% VDD, 1.58% VSS    1.78% VDD, 1.58% VSS
   ``make signoff`` time                 49 min                  54 min
   ====================================  ======================  ======================

The cells by kind of both release layouts, the partition's ECO included,
are in section 4.5 of the floorplan document. The top's cells other than
hold buffers are 25,220 (25,126 in release 1.1). Synthesis against release
1.1's partition view gave 42 more, the tree 19 more buffers, the memories
none of their 12 balance buffers, and setup and electrical repair 45 more. The flat hold of +4.5 ps is
at SS in shift mode on the same AHB input path as the top's +7.1 ps, read
through the partitions' netlists; at FF both modes read +8.7 ps, as in
release 1.1.

The release layout is shown below.

.. image:: images/r18_msrx_top.png
   :alt: Routed msrx_top, run R18

4 Release bars, hand-off, proofs and models
===========================================

``signoff run --release`` ran at both levels on the same clone after
``make signoff`` and passed with nothing open:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS msrx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS msrx_top: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then gathered 24 files. The partition's files equal those
of R14's hand-off but for the dates in the SPEF headers and the GDS
structures. The top's LEF equals R14's byte for byte, and its Liberty views
changed in every arc (integration notes, section 8.2).

``make proofs`` and ``make model`` ran on the clone after ``make signoff``.
``bound_128`` and ``bound_32`` passed by k-induction, ``reach_24`` found
its trace (a failed assertion at step 157) as it must, in 22 minutes, and
the three Murphi models found no error in 3 minutes:

.. code-block:: text

   cnt_bank_merge_bound_128  summary: successful proof by k-induction.
   cnt_bank_merge_bound_32   summary: successful proof by k-induction.
   cnt_bank_merge_reach_24   summary: engine_0 (abc bmc3) returned FAIL (trace, step 157)
   messages                  4156022 states, 14743712 rules fired in 67s.
   window_pipeline           13449766 states, 27171464 rules fired in 86s.
   window_pipeline_writes    1932870 states, 3867124 rules fired in 11s.

``make bench-depths`` started with ``make signoff`` on the same clone and
passed every run at depths 4, 8 and 16 (workload at a head rate of 100%,
stalls with seeds 2 and 5) in 167 minutes, most of it the compiler's, beside
the other runs:

.. code-block:: text

   depth 16 +test=workload: PASS (head rate 100%)
   depth 16 +test=stalls +seed=2: PASS
   depth 16 +test=stalls +seed=5: PASS
   bench-depths exit 0 after 10023 s

5 Not run or not judged
=======================

The trials of run R16 ran sign-off's timing checks alone. A clean run of
trial T6's flow (commit 1a1e1b4, run R17) passed its partition sign-off and
was stopped there when T7 replaced it. ``make unit`` did not run on release
1.2, whose RTL is release 1.1's; it last passed in run R14.

``make ci`` ran on a fresh clone of commit f5c845e, which differs from
7e95fc7 only in documents, the table scripts and the make targets that run
them, with an empty ``HOME`` and 8 threads. It passed 10 of 10 steps in 1,118 s, while the depth
runs compiled beside it::

    10 passed, 0 failed
    ci exit 0 after 1118 s
