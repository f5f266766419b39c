..
   ----------------------------------------------------------------------------
   r20_release_1_3.rst
   Clean sign-off and release of release 1.3
   ----------------------------------------------------------------------------

R20 The 1.1 GHz grade and release 1.3
=====================================

``make signoff`` ran on a fresh clone of commit a8d0686 with an empty build
folder and ``THREADS=8``. It rebuilt release 1.0 from commit fefd9af, made
release 1.1's ECO, laid release 1.2's top out again, checked both final
DEFs and both LEFs against run R18's checksums, and signed off both levels
of release 1.2 with ``--record`` and its checks. It then built the 1.1 GHz
grade (``make signoff-grades``): the partition synthesized and laid out at
909 ps inside release 1.2's pins, both LEFs checked against release 1.2's,
the top laid out with the grade's partition views, both levels signed off
under the grade's limits with ``--record``, and the project's checks of the
grade. It took 119 minutes and ended with exit status 0. This run gives
the figures of release 1.3, and of the 1.0 GHz grade those of R18 again.

Two earlier starts were stopped before the grade's sign-off: one on commit
84e300a, whose top workload sign-off's power check refused (fixed in
1c87b0d), and one on 1c87b0d, stopped to take in the scan restitch fix of
a8d0686 (run R19's record and the releases document, section 1.2).

.. code-block:: text

   release 1.2, rebuilt
   port/final/msrx_port.def: OK                  (run R18, runs/release_1.2.md5)
   top/final/msrx_top.def: OK
   port/views/msrx_port.lef: OK
   top/views/msrx_top.lef: OK
   SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   make checks: 9 passed, 0 failed               (R18's figures, flat +28.9 / +4.5 ps)

   msrx_port_g1100
   port/views/msrx_port.lef: OK                  (release 1.2's LEF)
   PASS  frozen       4 of 4 items passed        ports, pins, pin_order, outline against release 1.2
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        3 of 3 items passed        98.2 mW, workload at 0.909 ns
   PASS  ir           2 of 2 items passed        0.652 %
   figures: synth_cells=15983 power_mw=98.199 period_ns=0.909 setup_slack_ns=0.038983 hold_slack_ns=0.011912
   SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   msrx_top_g1100
   top/views/msrx_top.lef: OK                    (release 1.2's LEF)
   PASS  frozen       4 of 4 items passed        ports, pins, pin_order, outline against release 1.2
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed        441.4 mW, workload_uniform at 0.909 ns
   PASS  drc          3 of 3 items passed
   figures: synth_cells=18644 power_mw=441.41 period_ns=0.909 setup_slack_ns=0.011428 hold_slack_ns=0.011376
            max_delays_ns=0.909
   SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record

   flat_timing, 1.1 GHz grade
     mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  top setup  top hold   source
     func   SS            4.3        0.0      36.0       0.0       11.4      36.0  signoff
     func   FF          188.3        0.0      11.4       0.0      202.1      11.4  signoff
     shift  SS         4471.9        0.0      36.0       0.0     4520.0      36.0  signoff
     shift  FF         4733.9        0.0      11.4       0.0     4747.5      11.4  signoff
   scan_shift: 48 chains of 113 to 541 flops, 7688 bits compared
   clock_spread: SS func clk  registers of all levels: spread 28.9 ps, limit 90.9 ps
   clock_spread: SS func clk  counter memories +71.9 to +91.7 ps ahead, aim +100.0 +/- 50.0 ps
   slvt: msrx_port: 284 of 19632 cells SLVT, 1.4% (limit 35%)
   slvt: top: 2373 of 26568 cells SLVT, 8.9% (limit 35%)
   drop_sum: VDD 0.652% + 1.295% = 1.948%, VSS 0.590% + 1.132% = 1.722%
   make GRADE=g1100 checks: 9 passed, 0 failed

After ``make signoff``, ``signoff run --release`` passed at both levels of
the grade on R20's databases, with nothing open:

.. code-block:: text

   SIGNOFF PASS msrx_port_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults     (1,192 s)
   SIGNOFF PASS msrx_top_g1100: 31 passed; not applicable: antenna, rebuilt, faults              (1,916 s)

``make handoff`` gathered the 1.0 GHz grade's views (24 files and the
checksum list). ``make GRADE=g1100 handoff`` stopped at the grade's SPEF
files on a8d0686, whose recipe misnamed the grade's sign-off folder; it
ran again on a06808b, which changes only that recipe, and gathered the
grade's 24 files in ``build/g1100/handoff`` with no view written anew.

``record`` is not applicable in a run that writes ``runs/signoff.csv``,
which now holds R20's figures for all four configurations. The figures of
the grade equal those of run R19's trial T3, whose layouts the run repeated
stage for stage (the routed repair's log matches line for line).

The worst flat setup path of the grade is ``gcm3_desc_ready`` into
``u_port3/u_desc_queue.count[4]`` (+4.3 ps); the top alone reads +11.4 ps
at the partition's pin. Its input carries two of the kit's hold buffers
ahead of the partition, because the partition's view asks for about 114 ps
of hold after the clock at that pin. The releases document lists it among
the grade's weaknesses.

The grade's crossings keep their 909 ps bound by +536.9 ps (``hclk`` to
``clk``, +558.1 ps the other way), and the ``hclk`` registers +314.8 ps of
setup, read from the grade's final top with sign-off's SS parasitics.

The grade's final layout is pictured below (``make GRADE=g1100
top-final-picture``).

.. image:: images/r20_msrx_top_g1100.png
   :alt: Routed msrx_top of the 1.1 GHz grade, run R20

Not run on this commit: ``make proofs``, ``make model``, ``make unit`` and
``make bench-depths``, which depend on the RTL and the bench alone, both
unchanged since release 1.1 (last passed on R18's clone).
