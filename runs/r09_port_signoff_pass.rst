..
   ----------------------------------------------------------------------------
   r09_port_signoff_pass.rst
   Partition sign-off passes
   ----------------------------------------------------------------------------

R09 Partition sign-off passes
=============================

With the grid of R07, the core widened to 101.52 um and the bench reading
only windows written in the run, the whole run of
``signoff run signoff/msrx_port.toml --record`` on commit ee56420 passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 73 s
   PASS  power        3 of 3 items passed, 533 s
   PASS  gatesim      20 of 20 items passed, 553 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 582 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  rtl          7 of 7 items passed, 588 s
   figures: bench_lookup_latency=9 bench_head_rate_pct=100 bench_verdict_rate_pct=100
            synth_cells=16015 core_area_um2=10964 power_mw=89.519 setup_slack_ns=0.057953
            hold_slack_ns=0.009145
   SIGNOFF PASS msrx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Partition before and after the grid and width changes

   ========================  ===============  ===============
   Figure                    R05              R09
   ========================  ===============  ===============
   Setup slack, SS           +80 ps           +58 ps
   Hold slack, FF            +8.9 ps          +9.1 ps
   Drop VDD, VSS             1.53%, 1.02%     0.54%, 0.55%
   Utilization               54.8%            53.8%
   Gate-level runs           8 of 18          20 of 20
   ========================  ===============  ===============

Utilization is from the project's layout check. The register files' power is
estimated: their views are typical only, and the drop rests on 1.2 mW per
macro added to their Liberty power (80.5 mW of the 89.5 mW total). One
mutant survives in control logic, a lost reset of the head input's ``run``
register; no trace at the ports showed a difference, and a test for it is
open. The window read cycle at SS, from the macro clock through the 4:1
bank select to its register, has 406 ps of slack on copy A and 519 ps on
copy B (project check, paths with the typical-only macro view are
estimates).
