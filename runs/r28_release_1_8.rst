..
   ----------------------------------------------------------------------------
   r28_release_1_8.rst
   Trials and release run of release 1.8
   ----------------------------------------------------------------------------

R28 Release 1.8
===============

Release 1.8 brings the partition's utilization and the top's own placed
cells within their targets (releases document, section 1). Run R28 is
``make release`` on a clean clone of commit 49c53d2 with an empty build
folder and 8 threads, uninterrupted, started at 19:08 UTC.

1 Trials
--------

Release 1.7 missed two targets: the partition's utilization (55.6% and
55.7%, limit 54%) and the top's own placed cells (27,650 and 27,236,
plan 27,000). Its routed partition was read cell by cell first:

- 1,675 hold cells. The routed ECO found 8 ends under the 10 ps margin,
  the worst at +7.7 ps, and added 619 hold cells and 24 more as padding;
  global route had added 287, 33 and 20. The layout tool's hold repair
  pads ends that already meet the margin, and its own message says so::

      [INFO RSZ-0046] Found 8 endpoints with hold violations.
          0 |  0 |   0 | 0 | +0.0% |  8.014 | 0.000 | u_head_in.head_fields\[117\]$_DFF_P_/D
      final |  0 | 619 | 0 | +0.6% | 12.282 | 0.000 | u_sc_lookup.head4\[32\]$_DFF_P_/SI
      [INFO RSZ-9495] 26 endpoints meet hold too narrowly for coupling and variation. They are padded ...

- 798 hold cells on scan inputs, since the partition's chains kept their
  placement order after the tree, where the top's are stitched by clock
  leaf.
- 768 tie cells, one for each write mask pin of the twelve register
  files (33.6 um2), which placement's repair splits from the netlist's one.
- 3,771 inverters on the QN outputs of scan flops (171 um2), 2,524 of them
  feeding a single AO32 of an enable mux, because synthesis kept out the
  fractional-drive cells that take QN directly.

Trial layouts of the 1.0 GHz partition, each from the stage that it
changed, at 3 to 8 threads, are listed below with the flow's routed
figures (setup at SS, hold at FF after the ECO).

.. table:: Partition trials of run R28

   =====================================================  ========  =====  ==========  ======  =====
   Trial                                                  Cells     Util.  Hold cells  Setup   Hold
   =====================================================  ========  =====  ==========  ======  =====
   Release 1.7 (run R26's layout, rebuilt equal)          3,285.1   55.6%  1,675       +70.9   12.2
   ECO to a 6 ps margin                                   3,257.6   55.3%  1,204       +71.0   11.4
   ECO pads no end that meets 10 ps                       3,248.3   55.2%  1,044       +71.0   10.1
   Chains by clock leaf                                   3,247.8   55.2%  972         +53.9   12.3
   One tie cell per macro                                 3,261.7   55.4%  1,799       +70.9   12.3
   Ties, no padding at any stage                          3,205.0   54.9%  690         +62.6   10.1
   Ties, no padding, chains by leaf                       3,180.3   54.6%  425         +59.4   10.2
   The same, no fanout bound (24) in placement            3,170.8   54.5%  364         +91.2   10.2
   The same, power and area recovery at global route      3,177.8   54.6%  418         +60.5   10.1
   Ties, no padding, leaf, fractional-drive synthesis     2,848.3   51.6%  356         +75.4   10.1
   =====================================================  ========  =====  ==========  ======  =====

The levers of layout alone reached 54.5%: the cell area had to fall by
another 59 um2. Allowing the fractional-drive cells in synthesis cut the
partition's synthesized cells from 17,218 to 14,769 and their area from
2,499 to 2,157 um2 (an OAI22xp33 in place of an inverter and an AO32 at
4,716 enable muxes). The router met them with no violation, and a whole
sign-off of that partition passed DRC, LVS, gate-level simulation and
every other check but the record of figures (setup +64.7 ps, hold +9.4
ps). The fanout bound and the recovery were left out.

At 1.1 GHz, with no padding at any stage, the partition kept one end at
+5.3 ps (``u_desc_queue.stored[4]``), behind the ``desc_ready`` setup
paths that hold repair may not touch, and no later stage could repair it.
Padding at the tree stage alone gave +10.1 ps for 171 more hold cells, and
padding at the tree and at global route +10.3 ps for 389 more. The
partition therefore pads at its tree stage and nowhere else.

At the top, no padding at any stage left 244 fewer cells than padding at
the tree stage (26,784 against 27,028 at 1.0 GHz and 6 threads), with the
same 10.2 ps of routed hold, so the top pads nowhere. Its remaining hold
cells are real misses at global route on the partitions' inputs.

A trial of the top's stages alone, with release 1.7's partition and no
padding at any stage, took the top's own cells from 27,326 to 25,997 at
1.0 GHz and from 27,164 to 25,913 at 1.1 GHz at 4 threads (hold cells
1,794 to 341 and 1,907 to 355), with a restricted sign-off of +61.6 ps of
setup and +10.0 ps of hold at 1.0 GHz. Over the new partition the top
keeps more real misses at its partition inputs, and the trial layouts at
8 threads, equal to run R28's, read 26,640 and 26,732 cells with +57.6 and
+48.2 ps of setup and +5.7 and +7.6 ps of hold (slack, electrical and
clock checks of the sign-off alone).

2 Sign-off
----------

::

    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    11 passed, 0 failed                     (project checks, 1.0 GHz)
    SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    9 passed, 2 failed                      (project checks, 1.1 GHz)

The two project checks that fail at 1.1 GHz::

    clock_pins: u_port2/clk SS func 19.5 to 25.4 ps (stated 6.0 to 25.0 ps)
    clock_pins: FAIL: transition outside the stated range: u_port2/clk at SS func
    clock_spread: FAIL SS func: u_cnt_bank6.u_sram.u_macro/clk offset +49.6 ps, 50.4 ps off its aim of +100.0 ps, over 50.0 ps
    clock_spread: FAIL SS func: u_cnt_bank7.u_sram.u_macro/clk offset +49.6 ps, 50.4 ps off its aim of +100.0 ps, over 50.0 ps

The tree stage over the new partition views matched ``u_port2/clk``'s
arrival with a BUFx2 (LVT) in front of the pin, placed beside the leaf
buffer 14 um away, and the match does not look at the edge. The memories
were 25 to 49 ps late against their aim after the one lift that the
balance allows. Both are listed in ``signoff/pending``. No fix was tried:
each needs the tree stage of the 1.1 GHz top again and a whole sign-off.
At 1.0 GHz the pins read 6.9 to 23.6 ps and the memories 76.5 to 110.4 ps
ahead.

The sign-off figures, against run R26 (release 1.7):

.. table:: Run R28 against run R26

   ==============================  =====================  =====================
   Figure                          1.0 GHz, R26 / R28     1.1 GHz, R26 / R28
   ==============================  =====================  =====================
   Partition setup, hold (ps)      +82.0 / +64.7,         +42.4 / +68.7,
                                   +12.0 / +9.4           +11.9 / +9.5
   Top setup, hold (ps)            +61.8 / +57.6,         +9.2 / +48.2,
                                   +11.9 / +5.7           +11.9 / +7.6
   Flat setup, hold (ps)           +44.5 / +41.5,         +10.7 / +25.2,
                                   +11.9 / +9.4           +11.9 / +7.7
   Partition utilization           55.6 / 51.6%           55.7 / 51.8%
   Partition placed cells          21,508 / 17,180        21,570 / 17,520
   Top's own placed cells          27,650 / 26,632        27,236 / 26,724
   Block power at TT (l)           231.2 / 229.8 mW       253.4 / 252.1 mW
   Drop sum, VDD (l)               1.62 / 1.62%           1.78 / 1.79%
   ==============================  =====================  =====================

The pictures of the routed top and partition at 1.0 GHz are
``runs/images/r28_msrx_top.png`` and ``runs/images/r28_msrx_port.png``.

3 Release bars, hand-off and CI
-------------------------------

The hand-off of both grades and the documents' tables and pictures were
written by the run. ``signoff run --release`` passed at both levels of
both grades (release checks 4 passed, 0 failed: ``msrx_port`` and
``msrx_port_g1100`` 30 passed each, ``msrx_top`` and ``msrx_top_g1100`` 31
passed each). ``make proofs``, beside them, exited 0: the merge bounds of
128 and 32, both gate proofs with ``scan_mode`` low and free, and
``head_in_cone_prove`` (by k-induction) passed, and ``reach_24``,
``gate_wrong_enable`` and ``head_in_raw`` found the differences that they
must find. ``make proof-status`` left ``head_in_valid`` and
``head_in_prove`` undecided after 60 minutes (step 13 and frame 20), which
is no pass. ``make release`` ended at 22:40 UTC with exit 2 for one reason:
``make signoff`` had failed on the two 1.1 GHz project checks of section 2.

``make ci`` through ``.ci/run`` with an empty ``HOME`` and 4 threads, on
a fresh clone of commit 49c53d2 beside the release run, passed 11 of 11
steps in 1,980 s: the partition's mutation check 30 of 30 and 20 of 20,
the top's 26 of 30 and 16 of 20 with release 1.7's survivors (4, 15, 24,
28, 94, 95, 102 and 106), the placed partition proved equal to its RTL
(eqcheck exit 0) at 50.3% after placement, and both levels' early
sign-off.
