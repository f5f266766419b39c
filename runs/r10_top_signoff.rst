..
   ----------------------------------------------------------------------------
   r10_top_signoff.rst
   Top sign-off with shift-mode hold repaired
   ----------------------------------------------------------------------------

R10 Top sign-off
================

The whole run of ``signoff run signoff/msrx_top.toml --record`` on commit
6340ae1, with the partition of R09, passed 27 checks and failed two.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 72 s
   ERROR power        0 of 1 items passed, 361 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                with a power above zero
   ERROR ir           0 of 1 items passed, 361 s
   PASS  gatesim      16 of 16 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_update_rate=3.246 bench_lookup_latency=9 synth_cells=18397
            core_area_um2=1.2371e+05 setup_slack_ns=0.02828 hold_slack_ns=0.008924
   SIGNOFF FAIL msrx_top (not signed off): 27 passed; failed: power, ir

.. table:: Top before and after

   =====================  ==================  ==================
   Figure                 R08                 R10
   =====================  ==================  ==================
   Setup slack, SS        +32 ps              +28 ps
   Hold slack             -2.1 ps (shift FF)  +8.9 ps
   Mutants caught (all)   25 of 30            above the bar
   Levels                 no partition run    pass
   =====================  ==================  ==================

The shift-mode hold miss of R08 is repaired (commit 6340ae1), and the top
bench gained the tests that catch the mutants that survived R08 (commit
d967956 holds the bench as it stood when this run's mutation check read
it). Two survivors remain: a merged drop count of 128 or more in one pending
bank entry, which no bench run reaches, and the top bit of a 32-bit port
counter.

The power and drop checks stop on the locked limit's macro power for
``fakeregfile_64x64``, a macro of the partitions only. That item stays open
in ``signoff/pending``; the top's drop against its 2.0% share is therefore
not measured.

The project's own checks ran on these layouts: the flat timing of both
levels with each copy's extracted parasitics gives +21.1 ps setup at SS and
+9.2 ps hold at FF (the top alone on the partition views reads +28.3 and
+15.0 ps), the scan shift passes through all 48 chains (7,688 bits), clock
spread is 31 ps across all registers of both levels at SS with insertion
from 470 to 502 ps, and utilization, SLVT share and channels are within
their targets.
