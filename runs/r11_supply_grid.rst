..
   ----------------------------------------------------------------------------
   r11_supply_grid.rst
   Supply grid for the drop of both levels
   ----------------------------------------------------------------------------

R11 Supply grid and both levels signed off
==========================================

The corrected top limits let the top's power and drop checks run. Fed at
its bump sites, the grid of R10 dropped 17.4% (VDD) and 18.8% (VSS) against
the top's 2.0% share, with the worst point in the middle of a partition.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 397 s
           fail drop/VDD: 17.361 % (at most 2), 122 mV at u_port3 (449.66, 58.037)
           fail drop/VSS: 18.769 % (at most 2), 131 mV at u_port3 (449.66, 57.781)

Three causes were found in the segment currents of that run and confirmed
one at a time with the same drop solver on the floorplan.

- The analysis takes a hardened block's current at the middle of each of
  its pin shapes. The partition's pins were whole M6 straps, so each strap's
  share of 89.5 mW entered at one point and reached it along 2 um of M6 from
  a single M7 strap.
- The M8 and M9 mesh (1.6 um straps every 25 um per rail, 0.401 ohm a
  square) could not spread 0.58 A between bumps 50 um apart.
- Each bump fed the mesh through a single 1.6 um point.

.. table:: Floorplan studies of the top's drop, partitions and memories only

   ========================================================  ==========  ==========
   Grid                                                      VDD         VSS
   ========================================================  ==========  ==========
   R10 grid, point sources                                   13.9%       12.0%
   Pins at crossings, R10 mesh, 16 um pads                   2.5%        2.6%
   Dense mesh, whole-strap pins, 16 um pads                  3.3%        3.1%
   Dense mesh, pins at crossings, point sources              1.7%        2.0%
   Dense mesh, pins at crossings, 16 um pads                 0.70%       0.73%
   ========================================================  ==========  ==========

All three changes went in (commit 828c243). The partition's supply pins are
the pieces of its M6 straps under M7 straps that the top draws from each
partition's origin, M8 and M9 carry 1.8 um straps every 5.6 um per rail,
and each bump is a 16 um pad over three straps of its rail
(``doc/floorplan.rst``, sections 1.5 and 2.5). With crossings every 10.8 um
the partition's own drop rose to 1.04% at its window stacks, over its 1.0%
share, so the crossings stand every 5.4 um.

.. image:: images/r11_top_grid.png
   :alt: Supply straps on M7 to M9 of msrx_top, run R11

Both whole runs, with ``--record``, ran on the flow and sign-off files of
commit 828c243 with the benches of that commit. Both give SIGNOFF PASS.

.. code-block:: text

   msrx_port
   PASS  ir           2 of 2 items passed, 862 s
           note: static, with ideal supplies: VDD over its 390 pin shapes on M6; VSS over its 388 pin shapes on M6
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=16015 die_area_um2=11421 power_mw=89.517 setup_slack_ns=0.056575 hold_slack_ns=0.008693
   SIGNOFF PASS msrx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   msrx_top
   PASS  power        4 of 4 items passed, 733 s
           note: each msrx_port counts with the 89.52 mW of its own run
   PASS  ir           2 of 2 items passed, 981 s
           note: static, with ideal supplies: VDD at the 840 points of power.sources; VSS at the 840 points of power.sources
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_update_rate=3.246 die_area_um2=1.2701e+05 power_mw=402.79 setup_slack_ns=0.026942 hold_slack_ns=0.011448
   SIGNOFF PASS msrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Both levels before and after the grid change

   ==========================  ===============  ===============
   Figure                      R09, R10         R11
   ==========================  ===============  ===============
   Partition setup, SS         +58 ps           +57 ps
   Partition hold, FF          +9.1 ps          +8.7 ps
   Partition drop VDD, VSS     0.54%, 0.55%     0.59%, 0.55%
   Top setup, SS               +28 ps           +27 ps
   Top hold                    +8.9 ps          +11.4 ps (shift SS)
   Top drop VDD, VSS           not measured     1.18%, 1.03%
   Sum of drops VDD, VSS       --               1.78%, 1.58%
   Top power                   not measured     402.8 mW
   ==========================  ===============  ===============

The top's worst drop is now at the counter memories (VDD 8.3 mV at
``u_cnt_bank1``, (188.0, 159.8) um), which take their supply from M4 rails
under the top's M5 straps; the partitions' pins see 2.4 mV. The sum of the
worst drops of both levels is from the project's ``drop_sum`` check. The
memories' and register files' power is estimated, since their views are
typical only.

The project's own checks ran on these layouts and pass (``make checks``, 8
of 8): flat timing +27.3 ps setup at SS and +8.7 ps hold at FF (the top
alone reads +26.9 and +14.0 ps in function mode), scan shift through all
chains, window read cycle +408.5 ps on copy A, clock skew 38 ps over all
registers of both levels at SS, layout targets, the bump list against the
floorplan, and the drop sum. Two top mutants and one partition mutant still
survive in these runs; the benches that catch two of them came after this
run (R12).
