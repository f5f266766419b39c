..
   ----------------------------------------------------------------------------
   r19_grade_trials.rst
   Measurements and trials of the 1.1 GHz grade
   ----------------------------------------------------------------------------

R19 The 1.1 GHz grade, measured first
=====================================

Run R19 laid out both levels of the 1.1 GHz grade (``g1100``) in
``build/g1100`` with the flow and settings of release 1.2 and only the
period changed to 0.909 ns (commits 77381a2 to 67f01e9 as they were
written). Each layout took under two minutes on 8 threads; sign-off's
timing checks (``--only timing``) then ran on each. Release 1.2's layouts
were rebuilt beside it with the parameterized constraints and matched run
R18's checksums of both final DEFs and both LEFs.

1 Before any change
-------------------

T1 synthesized both levels at 0.909 ns and laid the partition out afresh.
Synthesis met the period by its own estimate with 5 ps in hand (partition,
worst path ``desc_ready`` into the descriptor queue) and 4 ps (top, a
counter bank's lock row). The flow placed the partition's pins for the new
netlist, which moved them and changed the LEF, so T1 was not a drop-in.

T2 copied the pins of release 1.2's final DEF instead, and both levels'
LEFs then equalled release 1.2's byte for byte. Its worst slack by path
group at SS is listed below, at placement (the flow's estimate, ideal
clocks, after the placement stage's repair) and at sign-off on the routed
layout. A dash marks a group with more than 300 ps at placement.

.. table:: Partition at 0.909 ns, T2, worst setup slack at SS

   ===============================  =========  =========
   Path group                       Placed     Sign-off
   ===============================  =========  =========
   Window loop                      +67.9 ps   +91.9 ps
   Stage 5 PN to ``BAD_TAG_COUNT``  +100.4 ps  +91.0 ps
   Register file read               +101.0 ps  +62.4 ps
   Register file write              +192.2 ps  +151.8 ps
   MAC head ports                   +154.6 ps  +140.9 ps
   Engine ports                     +56.8 ps   +39.0 ps
   Counter and configuration links  +78.2 ps   +75.7 ps
   Scan ports                       +209.3 ps  +216.3 ps
   Other registers                  +59.9 ps   +61.0 ps
   ===============================  =========  =========

.. table:: Top at 0.909 ns, T2, worst setup slack at SS

   =========================  =========  =========
   Path group                 Placed     Sign-off
   =========================  =========  =========
   MAC head ports             +162.0 ps  +104.4 ps
   Engine ports               +46.3 ps   +25.7 ps
   AHB-Lite ports             --         +433.6 ps
   Scan ports                 -9.9 ps    +30.9 ps
   Clock crossings            +223.7 ps  +73.5 ps
   Counter memory read        +81.7 ps   +116.9 ps
   Counter memory write       --         +159.4 ps
   Counter read-modify-write  +0.4 ps    +39.1 ps
   Partition pins             +112.7 ps  +171.8 ps
   Other registers            +45.3 ps   +61.3 ps
   =========================  =========  =========

No path group fell short at sign-off. The plan had expected the engine
ports about 28 ps short, from release 1.2's +63.0 ps less the 90.9 ps of
period. The fresh partition's own paths from ``desc_ready`` are shorter
than those of release 1.0's layout (sign-off +39.0 ps against a 450 ps
budget, where release 1.2 had +75.6 ps at 1.0 GHz), and the top's wiring
from the engine ports is unchanged. At placement only the scan output of
partition 3's chain 3 was short (-9.9 ps), which the tree and repair
recovered.

Two items failed. Sign-off read the scan enable at 110 scan flops of the
counter banks and crossbar at up to 331.8 ps of slew, over the 320 ps
limit: the flow's repair saw no transition on that net, which both modes
hold constant by case analysis, while sign-off's slew check does not. And
the hold of the shift mode at SS was thin on the AHB inputs (flow +1.0 ps
on the routed wires, sign-off +7.6 ps on ``ahb_haddr[11]`` into the AHB
slave), where the global route's estimate had read over 30 ps, as in
release 1.2 (+7.1 ps on ``ahb_hwdata``).

2 The routed ECO
----------------

T3 added a stage after detailed routing (``4_2_eco``) that repairs on the
extracted wires, at SS and FF in both modes: slew with the test inputs free
of their case values, then hold to the level's 10 ps margin with no extra
group margins, adding buffers only and routing again only the nets that
they split. The partition repairs hold in shift mode as well, at every
stage. The hold figures of each mode and corner before and after the stage,
by the flow's own extraction, are listed below.

.. table:: Hold by the flow's extraction before and after the routed ECO, T3

   =========  =====  ======  ==========  ==========  =======
   Level      Mode   Corner  Before      After       Buffers
   =========  =====  ======  ==========  ==========  =======
   Partition  func   SS      +21.2 ps    +35.9 ps    306
   Partition  func   FF      +6.5 ps     +12.3 ps
   Partition  shift  SS      +22.3 ps    +35.9 ps    135
   Partition  shift  FF      +4.8 ps     +12.3 ps
   Top        func   SS      +31.9 ps    +36.9 ps    218
   Top        func   FF      +9.5 ps     +12.2 ps
   Top        shift  SS      +27.2 ps    +36.9 ps    89
   Top        shift  FF      +9.5 ps     +12.2 ps
   =========  =====  ======  ==========  ==========  =======

On T2's top the stage also took the scan enable's worst slew from 336.5 ps
to 122.5 ps with 49 buffers; on T3's top, laid out again with the new
partition views, it added 2 slew buffers.

T3's partition passed sign-off's timing checks with setup +39.0 ps and hold
+11.9 ps (FF), and T3's top with setup +11.4 ps and hold +11.4 ps (FF,
both modes); the shift mode's hold at SS rose from +7.6 to +36.0 ps. The
top's setup margin fell from +25.7 ps to +11.4 ps, on the same path, from
``gcm3_desc_ready`` into partition 3. The partition's view of that pin is
unchanged (setup arc 178.7 ps against 178.8 ps at the table's corner), and
its hold arc asks for about 114 ps of delay after the clock edge at the
pin, so the top's input path carries hold buffers, and the repair on the
routed wires added to them. Both levels' power and drop checks failed in
T2 and T3 only because the workload ran at 1.0 ns; with the grade's period
given to the bench the partition's power is 98.2 mW and its drop 0.65%.

3 A trial on the engine ports
------------------------------

T4 held the partition's engine inputs to change 20 ps before its
registers' mean clock arrival (a minimum input delay of -20 ps), so that
the partition would meet their hold on its own short paths and the top
would need no hold buffer ahead of ``desc_ready``. The partition's own
repair then put that delay where the long path from ``desc_ready`` runs as
well: its setup read -33.5 ps on the routed wires, from +39.0 ps, and T4
was dropped.

T4's top, laid out with T4's partition views, showed a fault of the flow.
Its tree stage lost equivalence with the netlist: sign-off's check found
two registers of ``u_cnt_xbar`` whose next state differs, and the power
workload failed its counter checks on the final netlists at either
period. The placed netlist was equivalent. A comparison of the two stages'
fan-in cones found the cause in the scan restitch by clock leaf: the
chain's scan-out path moved to the new last flop at its first buffer, which
repair had shared with the logic, so the logic's loads moved too
(``gen_queue[3].slot[143]`` in place of ``slot[124]``). The restitch now
cuts the path where it leaves the logic (commit a8d0686). T4's tree stage,
run again with the fix, is equivalent, and release 1.2's and T3's layouts
do not change.

4 Result
--------

T3 became the flow of release 1.3. The sign-off figures of both levels are
those of the release run R20, whose record gives them.

Not checked in R19: the project's checks of the grade, which run on the
release run's sign-off results.
