..
   ----------------------------------------------------------------------------
   r14_release_1_1.rst
   ECO, clean sign-off and release of release 1.1
   ----------------------------------------------------------------------------

R14 Functional ECO and release 1.1
==================================

``make signoff`` ran on a fresh clone of commit 83a4621 with an empty build
folder and ``THREADS=8``. It rebuilt release 1.0 from commit fefd9af, made
the ECO of release 1.1 on the released partition, merged the released top
with the new partition, ran the sign-off command at both levels with
``--record`` and the project's checks. It took 49 minutes and ended with
exit status 0: SIGNOFF PASS at both levels and 9 of 9 project checks
passing. The release bars were then applied to the same databases, and
``make handoff`` gathered the views. This run gives the figures of release
1.1.

.. code-block:: text

   release 1.0 rebuilt from fefd9af
   port/final/msrx_port.def: OK
   top/final/msrx_top.def: OK

   msrx_port
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 139 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: setup_slack_ns=0.029023 hold_slack_ns=0.008692 placed_cells=20049
            cells_added=188 cells_removed=139 cells_resized=0 cells_moved=0
   SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   msrx_top
   top/final/msrx_top.def: OK
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.027022 hold_slack_ns=0.011448 placed_cells=36696
            cells_added=0 cells_removed=0 cells_resized=0
   SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record

   flat_timing
     mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  top setup  top hold   source
     func   SS           26.9        0.0      29.8       0.0       27.0      34.8  signoff
     func   FF          220.7        0.0       8.7       0.0      236.7      14.0  signoff
     shift  SS         4535.6        0.0      13.6       0.0     4574.9      11.4  signoff
     shift  FF         4720.7        0.0       8.7       0.0     4736.4      20.0  signoff
   drop_sum: VDD 0.594% + 1.181% = 1.776%, VSS 0.548% + 1.033% = 1.581%
   window_path: worst bank A0, slack 408.5 ps (estimate)
   make checks: 9 passed, 0 failed

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
file now holds R14's figures.

1 The ECO
=========

The patch step compared the 6,114 register, macro and output inputs of the
new synthesized netlist with the released layout's netlist. 47 had
changed: ``BAD_TAG_COUNT``'s 32 bits, ``valid[6]`` of ``replay_check``, the
eight bits of the fence table's remaining counts, the read enables of the
four copy A window macros, and ``parse_valid`` and ``bad_tag_pulse`` of
``sectag_parse``. 36 of them differed only where ``BAD_TAG_COUNT`` steps by
two, which the random patterns did not reach and the SAT proof found. The
other 6,067 were proved equal. The stage itself took 11 s.

.. code-block:: text

   endpoints: 6114, changed: 47, of them 36 seen only by proof
   cells added: 147, nets added: 149, cells removed: 139
   released layout, extracted      worst slack max 47.06   min 8.84
   patched layout, placement wires worst slack max -586.53 min 9.32
   [INFO RSZ-0051] Resized 28 instances: 4 up, 0 up match, 1 down, 23 VT
   [INFO RSZ-0032] Inserted 39 hold buffers.
   patched layout, repaired        worst slack max 24.15   min 10.00
   patched layout, extracted       worst slack max 15.27   min 9.03
   eco: patch cells 147, cells added with repair 188, cells removed 139, released cells resized 0
   eco: nets rerouted 405

Before repair the new cells carried synthesis sizes on placed wires and
missed setup by 587 ps. Repair sized 28 of the new cells and added 39 hold
buffers and 2 slew buffers, all on new nets, with every released cell kept
from sizing. The detailed router reached 0 violations in its fifth pass.
The new cells lie between the window stacks, at a mean of (51.8, 45.7) um
before legalization. The stage's own extraction reads 10 ps more pessimistic
than sign-off's for this partition.

The first trial of the stage placed each new cell at the mean of every pin
on its nets. Cells on the ``run`` register's net, which reaches most of the
partition, went far from their logic and the fence table missed setup by
396 ps. The stage now averages the drivers of a cell's inputs and the loads
of its outputs, on nets of up to 16 pins. The first RTL counted with one
adder of both pulses, which synthesis built as a 24-gate ripple and which
missed setup by 348 ps after routing; the count now selects between steps
of one and two formed from the count alone.

.. table:: Before and after

   ==============================  ===================  ===================
   Figure                          R13                  R14
   ==============================  ===================  ===================
   Partition setup, hold           +56.6 ps, +8.7 ps    +29.0 ps, +8.7 ps
   Top setup, hold                 +26.9 ps, +11.4 ps   +27.0 ps, +11.4 ps
   Flat setup, hold                +27.3 ps, +8.7 ps    +26.9 ps, +8.7 ps
   Partition placed cells          20,000               20,049
   Partition power                 89.5 mW              89.5 mW
   Partition bench runs            11                   12
   Top bench runs                  10                   11
   Partition mutants all, control  30 of 30, 19 of 20   30 of 30, 19 of 20
   Top mutants all, control        29 of 30, 20 of 20   29 of 30, 20 of 20
   ``make signoff`` time           44 min               49 min
   ==============================  ===================  ===================

The partition's final DEF after the ECO is shown below.

.. image:: images/r14_msrx_port.png
   :alt: Routed msrx_port after the ECO of release 1.1, run R14

2 Checks of the ECO's own
=========================

Each check that the ECO adds was seen to fail once on a bad input. The
release rebuild's checksum check failed on the partition DEF of the ECO
(``port/final/msrx_port.def: FAILED``, exit status 1), and the stage
stopped when one removed cell was taken out of the committed frozen table
(``eco: signoff/msrx_port.frozen.toml differs from the patch``).

The sign-off command refuses a frozen start layout that equals the final
one (``frozen.start is the final layout itself``). The top's DEF is release
1.0's byte for byte, so the top's frozen check starts from release 1.0's
final netlist and holds its ports, netlist and clock tree, and
``make signoff-top`` holds the DEF itself to R13's checksum.

3 Release bars and hand-off
===========================

``signoff run --release`` ran at each level on R14's databases, the
partition first (14 minutes) and then the top (26 minutes), each with 8
cores. Both passed with nothing open, and the ``record`` check now compared
each run's figures with the ``runs/signoff.csv`` that R14 wrote.

.. code-block:: text

   SIGNOFF PASS msrx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS msrx_top: 31 passed; not applicable: antenna, rebuilt, faults
   report.json: msrx_port verdict PASS, release true, not run: none
   report.json: msrx_top verdict PASS, release true, not run: none

``make handoff`` then gathered the 24 files of both levels with their
checksums. Against release 1.0's hand-off, the partition's LEF, SDC files
and scan chain order are equal, and its GDS, netlist, Liberty views and
SPEF files changed. The top's LEF, netlist, SDC files and scan chain order
are equal, its GDS and Liberty views changed with the partition's, and its
SPEF files differ only in their date line. ``make view-delta`` found the
partition's LEF equal byte for byte and every Liberty arc in both
releases. The largest interface change is 6.6 ps (``cfg_addr`` setup at
SS); the integration notes, section 8.1, list every arc.

The proofs and the protocol models ran on the R14 clone of commit 83a4621
after ``make signoff``. ``make proofs`` took 16 minutes: ``bound_128`` and
``bound_32`` passed by k-induction, and ``reach_24`` found its trace of 24
merged drops in one entry, as it must (``DONE (FAIL, rc=0)``). ``make
model`` took 3 minutes, and each of the three Murphi models reported ``No
error found`` (4.2, 13.4 and 1.9 million states). ``make unit`` passed all
three seeds.

A later commit, 89058c3, changed only ``top:pn_zero``, which started the
ports' traffic one after the other. Run R15 ran the top's bench, coverage,
mutation and gate-level checks on that commit against R14's layouts:
all passed, with the top's eleven runs in 21.6 s (25.1 s in R14), 99.0% of
lines, 98.6% of branches, 29 of 30 mutants and 20 of 20 control mutants,
as in R14.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL msrx_top (not signed off): 6 passed

``make ci`` passed on a fresh clone of commit 89058c3 with an empty home
folder: 10 passed, 0 failed, in 14 minutes with 8 threads.

4 Not run
=========

The depth runs (``make bench-depths``) did not run on release 1.1; they
passed on commit fefd9af, and the change does not touch the descriptor
queue. The head_in proofs of the partition (``head_in_valid``,
``head_in_prove``) are not part of ``make proofs`` and did not run. A head
with PN field 0 under suite 0 or 1 must not read the window, which no run
can observe at the ports. DRC checks a sample of windows, as in R13.
