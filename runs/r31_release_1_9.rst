..
   ----------------------------------------------------------------------------
   r31_release_1_9.rst
   Runs R29 to R31 of release 1.9
   ----------------------------------------------------------------------------

R29 to R31 Release 1.9
======================

Release 1.9 repairs the ``STATUS`` read in the data phase of a write of 1
while the port reset is in effect (releases document, section 1). The
change lies in the top's ``ahb_slave`` alone, so the partitions' inputs
are release 1.8's and only the tops of both grades are laid out again.

1 Run R29
---------

Run R29 was ``make release`` on a clean clone of commit 3bfb930 with an
empty build folder and 8 threads, started at 04:41 UTC. The repair was
written there as one next-value term that fed both the ``STATUS``
register and the read data. Both partitions came out equal to run R28's
(DEF, database, netlist, chains and views byte for byte, the GDS in every
record but the header dates) and signed off. The 1.0 GHz top signed off
too, but over its own placed cells target::

    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    placed_cells 27145    (target 27,000; run R28 26,632)
    setup +50.4 ps, hold +3.0 ps (FF, functional)

Synthesis mapped the changed top to 18,162 cells against release 1.8's
17,818 (the sign-off's own count), with no kind of cell that the change
explains: 102 more ``OAI22xp33``, 75 more ``NAND2xp33`` and 57 more
``OA21x2``, 45 fewer ``AND2x2`` and 42 fewer ``OAI322xp33``. Repair then
added 156 more buffers than in run R28, with the same 847 hold cells. The
project checks passed 11 of 11 at 1.0 GHz, since ``check-layout-targets``
holds the partitions' utilization and the SLVT shares but not the top's
own placed cells. R29 was stopped at 06:17 UTC, once the 1.1 GHz
partition had signed off (``SIGNOFF PASS msrx_port_g1100``).

The repair was then written with the register's code left as in release
1.8, the read's forward alone taking the reset (commit ecb63cc). Its
netlist is 18,164 cells in synthesis. Trial layouts of the tops at 8
threads over run R29's partitions read 26,820 placed cells at 1.0 GHz and
26,454 at 1.1 GHz, with the flow's routed slack at +36.4 and +10.3 ps and
at +23.9 and +10.2 ps. The two forms behave alike; the count differs by
how the repair falls on each netlist.

2 Run R30
---------

Run R30 ran the release target's steps for the tops of both grades on
commit 72f52c3 (the forward-only form), side by side in one clone, over a
build folder that held run R29's partitions and partition sign-offs. Its
1.0 GHz top signed off (setup +48.3 ps, hold +4.8 ps, 26,820 placed cells
of its own), but ``check-clock-pins`` failed::

    clock_pins: u_port2/clk SS func 19.5 to 25.5 ps (stated 6.0 to 25.0 ps)
    clock_pins: FAIL: transition outside the stated range: u_port2/clk at SS func

This is the miss that run R28 had at 1.1 GHz. When the tree stage over the
partition views matches each partition pin's register arrival, it kept the
pairing of buffers nearest the saved arrival whatever the edge it left at
the pin. At ``u_port2`` the pin was 13.8 ps early and no pairing could
bring it back, and the nearest one put a BUFx2 in LVT in front of the pin.
The flow's own extraction read R30's pins at 22.2 to 29.1 ps. The 1.1 GHz
top's sign-off was stopped once the cause was known.

The match now takes only pairings that keep the pin's edge within 22 ps
at SS on placement wires, and the fastest edge where none does (commit
1727abc). Trial layouts over R30's tree stages read the pins at 12.8 to
20.8 ps at 1.0 GHz and 14.7 to 20.8 ps at 1.1 GHz with the flow's
extraction, and the 1.1 GHz clock spread check passed there too.

3 Run R31
---------

Run R31 ran the same steps on commit 6869e55 in a clean clone, over a build
folder that held run R30's partitions (equal to R29's, rebuilt by the
flow's stamps) and run R29's partition sign-offs, both grades side by side
at 8 threads, from 07:03 UTC. The tops were synthesized and laid out from
the start. The hand-off, the documents' tables and pictures, and the
release bars at both levels of both grades followed, two bars at a time
at 7 threads. ``make proofs`` and ``make proof-status`` ran on commit
72f52c3, whose RTL and proof files are the release's.

::

    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    11 passed, 0 failed                     (project checks, 1.0 GHz)
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    10 passed, 1 failed                     (project checks, 1.1 GHz)
    SIGNOFF PASS msrx_top: 31 passed; not applicable: antenna, rebuilt, faults          (release bars)
    SIGNOFF PASS msrx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top_g1100: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS msrx_port_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 1.1 GHz check that failed was ``check-power-window``, whose partition
bench build shares ``build/power_window`` between grades and was built by
both grades' checks at once. Run again alone after the 1.0 GHz checks had
ended, it passed (``window: signoff/msrx_top_g1100.toml matches``), so
both grades pass 11 of 11, the last one outside the side-by-side run.
Both 1.1 GHz clock checks that release 1.8 missed now pass: the pins read
12.4 to 18.2 ps at SS and the counter memories are clocked 62.3 to 67.5 ps
ahead. At 1.0 GHz the pins read 11.9 to 18.4 ps and the memories 57.8 to
74.4 ps ahead.

``make proofs`` exited 0 with every task as in release 1.8, and
``head_in_valid`` and ``head_in_prove`` stayed undecided after 60 minutes
(step 13 and frame 20). ``make ci`` through ``.ci/run`` with an empty
``HOME`` and 4 threads, on a fresh clone of commit 72f52c3, passed 11 of
11 steps in 2,377 s; commit 6869e55 changes only the tree stage of the
top, which CI does not run.

The figures against run R28 (release 1.8):

.. table:: Run R31 against run R28

   ==============================  =====================  =====================
   Figure                          1.0 GHz, R28 / R31     1.1 GHz, R28 / R31
   ==============================  =====================  =====================
   Partition setup, hold (ps)      +64.7 / +64.7,         +68.7 / +68.7,
                                   +9.4 / +9.4            +9.5 / +9.5
   Top setup, hold (ps)            +57.6 / +51.3,         +48.2 / +24.4,
                                   +5.7 / +4.6            +7.6 / +6.0
   Flat setup, hold (ps)           +41.5 / +39.5,         +25.2 / +3.9,
                                   +9.4 / +9.4            +7.7 / +8.6
   Top synthesized cells           17,818 / 18,152        17,977 / 18,104
   Top's own placed cells          26,632 / 26,789        26,724 / 26,531
   Block power at TT (l)           229.8 / 229.8 mW       252.1 / 252.2 mW
   Drop sum, VDD (l)               1.62 / 1.62%           1.79 / 1.78%
   Partition pin edges at SS       6.9 to 23.6 ps         12.3 to 25.4 /
                                                          12.4 to 18.2 ps
   ==============================  =====================  =====================

The 1.1 GHz top's setup falls from +48.2 to +24.4 ps, and the flat setup
to +3.9 ps on the path from ``scan_in[35]`` to a scan input in
``u_port3.u_cnt_send`` in the functional mode. The tops' hold falls by 1.1
and 1.6 ps. The 1.1 GHz top's worst setup group is its scan ports
(+24.4 ps), and nothing else was tried on them.
The routed 1.0 GHz top is ``runs/images/r31_msrx_top.png``.
