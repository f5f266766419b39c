..
   ----------------------------------------------------------------------------
   r13_release.rst
   Clean sign-off, release bars and hand-off of release 1.0
   ----------------------------------------------------------------------------

R13 Clean sign-off and release 1.0
==================================

``make signoff`` ran on a fresh clone of commit fefd9af with an empty build
folder and ``THREADS=8``. It took 44 minutes and ended with exit status 0:
SIGNOFF PASS at both levels and 9 of 9 project checks passing. The sign-off
command's release bars were then applied to the same databases, one level
after the other, and ``make handoff`` gathered the views of both levels.
This run gives the figures of release 1.0.

.. code-block:: text

   msrx_port
   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS msrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   msrx_top
   PASS  slack        36 of 36 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS msrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   flat_timing
     mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  top setup  top hold   source
     func   SS           27.3        0.0      29.8       0.0       26.9      34.8  signoff
     func   FF          220.7        0.0       8.7       0.0      236.7      14.0  signoff
     shift  SS         4535.3        0.0      13.3       0.0     4575.3      11.4  signoff
     shift  FF         4720.7        0.0       8.7       0.0     4736.4      20.0  signoff
   drop_sum: worst drop per rail in % of 0.700 V, limit 3.0% for the sum
     VDD       0.594%   1.181%   1.776%  u_cnt_bank1.u_sram.u_macro at (188.0, 159.8) um
     VSS       0.548%   1.033%   1.581%  u_cnt_bank5.u_sram.u_macro at (224.2, 159.5) um
   window_path: bank A0, rdata_out[62] to u_replay_check.lapn7[62], clock 204.5, macro 239.8,
                select 256.2 in 3 cells, wire 20.0, capture clock 173.3, setup 24.0, slack 408.5 ps
   four-state check: 235202 clk and 117602 hclk cycles without an unknown control output
   make checks: 9 passed, 0 failed

1 What changed since R12
========================

The flow, the constraints and the RTL are those of R12, and the final DEF
files of both levels equal R12's byte for byte. The run covers the changes
below.

.. table:: Changes covered by R13

   ==================================  ====================================================================
   Change                              Effect in this run
   ==================================  ====================================================================
   Bench cases for requests that meet  the top bench has ten runs with ``meetings``, and the partition's
                                       ``fences``, ``review`` and ``models`` runs have new cases. Every run
                                       passed in RTL and in gate-level simulation.
   Four-state check in make checks     passed, 235,202 ``clk`` cycles checked
   Window read cycle by bank           all eight banks pass at SS, the worst A0 at +408.5 ps (estimate)
   L-shaped abstract of the top        the top's abstract leaves the notch free on every layer
   Resolved SDC in the hand-off        written from the final databases by ``make handoff``
   ==================================  ====================================================================

The new bench cases found two errors in the interface specification, which
commit 31a8cb7 corrected before this run. A window write reaches copy A on
the 4th edge after its slot edge, not the 5th, so a head accepted on the
slot edge reads the new LAPN. Counter reads are exact after 300 idle
cycles, not 160, because up to 16 updates of each port can wait in its
FIFO besides the 64 that the credits allow in flight. A burst of all four
ports into the 128 rows of one bank was still one count short 200 cycles
after the last head or verdict. The design was not changed.

.. table:: Before and after

   ==============================  ===================  ===================
   Figure                          R12                  R13
   ==============================  ===================  ===================
   Flat setup, hold (ps)           +27.3, +8.7          +27.3, +8.7
   Top drop VDD, VSS               1.18%, 1.03%         1.18%, 1.03%
   Top bench runs, time            9, 20.3 s            10, 21.6 s
   Top mutants all, control        29 of 30, 20 of 20   29 of 30, 20 of 20
   Partition mutants all, control  30 of 30, 19 of 20   30 of 30, 19 of 20
   Project checks                  8                    9
   ``make signoff`` time           46 min               44 min
   ==============================  ===================  ===================

2 Release bars
==============

``signoff run --release`` ran at each level on R13's databases, the
partition first (12 minutes) and then the top (21 minutes), each with 8
cores. Both passed with nothing open, and each report is marked as a
release.

.. code-block:: text

   SIGNOFF PASS msrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS msrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   report.json: msrx_port verdict PASS, release true, not run: none
   report.json: msrx_top verdict PASS, release true, not run: none

``make handoff`` then wrote the resolved SDC of each mode and gathered 24
files in ``build/handoff`` with their checksums: GDS, LEF, the Liberty views
of SS, TT and FF, netlist, SPEF of each corner, the SDC of each mode and the
scan chain orders of each level. The top's abstract was written with its
obstructions cut to the L (``views: 20 obstructions cut to 2 rectangles of
the die``).

.. image:: images/r12_msrx_top.png
   :alt: Routed msrx_top, run R12, whose layout R13 repeats

3 Not run
=========

The proofs of ``make proofs`` and the protocol models of ``make model`` did
not run after R12. The unit test passed on commit fefd9af outside ``make
signoff``, and so did every depth run at depths 4, 8 and 16, whose three
bench builds took 107 minutes. ``make ci`` passed on a fresh clone of commit
67d7f83, which adds only documents and the depth script to fefd9af: 10
passed, 0 failed, in 13 minutes with 8 threads.
