..
   ----------------------------------------------------------------------------
   r21_gate_trials.rst
   Clock gate and engine-port trials of release 1.4
   ----------------------------------------------------------------------------

R21 Register file clock gates, trials
=====================================

Run R21 laid out the gated RTL (commit e26d975) in scratch build folders
with the flow as it was written, commits b3c4d25 to 88f064b. A partition
took about a minute on 4 threads, a top about five. Sign-off ran in full on
one trial partition of each grade, and its timing checks on one trial top.

1 Before any change
-------------------

The sign-off power reports of run R20 were split into groups by
``doc/tables/power_groups.py`` (``power/instances.tsv``, the activity of each
register file clock pin and the view's 1.345 pJ per edge). Run R20 rebuilt
release 1.2 to run R18's checksums, so its 1.0 GHz figures are run R18's.
The register files' clock pins draw 64.6 mW of each 1.0 GHz partition's
89.5 mW, and 258.2 mW of the block's 402.3 mW.

.. include:: ../doc/tables/power_groups_r20.rst

2 Clock tree with the gates
---------------------------

Each trial placed the gates beside their macros' clock pins. They differed
in how the gates joined the tree; the partition's view latency is the
``max_clock_tree_path`` of its clock pin at the table's first slew.

.. table:: Gate trials on the 1.0 GHz partition

   =====  ===========================================  ===================  ==================  =========================
   Trial  Gates in the tree                            Macros against aim   View latency, SS    Result
   =====  ===========================================  ===================  ==================  =========================
   G1     sinks of the builder, nets behind the        -12 to +8 ps         227.0 ps            top's partition 3 clock
          gates left unbuffered (``-clk_nets``)                                                 58 ps late, top setup
                                                                                                -19.6 ps; dropped
   G2     sinks of the builder, its buffer behind      -10 to +15 ps        221.8 ps            tree two levels deeper;
          each gate removed                                                                     dropped
   G3     off the clock during the build, then hung    up to 99 ps late     --                  upper levels loaded by
          on the nearest leaf and moved up                                                      the gates' wires; dropped
   G4     as G3, through a branch buffer per macro     -13 to +4 ps         230.5 ps            registers 30 ps later;
                                                                                                dropped
   G5     off the clock during the build, then a       -4 to +9 ps, no      187.2 ps (191.1 in  adopted
          branch of their own from the clock port      buffer added         release 1.3)
   =====  ===========================================  ===================  ==================  =========================

In G5 the register tree alone read 197.9 to 201.6 ps of insertion at SS
(3.7 ps of skew) before the gates were hung. The routed 1.0 GHz partition
met setup by +50.4 ps and hold by +12.4 ps in the flow, and its top by
+51.7 ps and +12.1 ps. Sign-off ran in full on that partition: every check
passed but the run record, which a scratch configuration has none of. Its
power was 35.2 mW (89.5 mW in release 1.3), with the register files' clock
pins at 10.5 mW (64.6 mW); its worst setup at SS was +52.6 ps (engine port
``desc_ready``), its worst hold +11.9 ps at FF, and the gates' enables kept
+251.1 ps of setup and +88.7 ps of hold.

A trial top of the 1.1 GHz grade left partition 3's clock 58 ps late after
one level of lift; two levels (``macro_clock_lifts``) brought it to 55 ps,
since its leaf is fed over 215 um of wire from the macro tree's second
level, and the change was dropped. The partition's own latency fell from
200.7 to 182.9 ps at SS in that grade.

3 Engine ports of the 1.1 GHz grade
-----------------------------------

On release 1.3's layouts, ``desc_ready`` reached partition 3 12.3 ps ahead
of the partition's mean clock at the top's tree stage, 0.4 ps inside the
top's 10 ps margin, and the top put two hold buffers ahead of it. Three
attempts gave the partition a minimum arrival budget at that pin.

.. table:: Engine-port attempts on the 1.1 GHz partition, release 1.3's flow

   =========  ==========================================  ================  =========================
   Attempt    Change                                      Setup SS, hold    Result
                                                          FF (flow)
   =========  ==========================================  ================  =========================
   baseline   none                                        +34.8, +12.3 ps   --
   A1         minimum of -20 ps at ``desc_ready`` only    -41.9, +12.3 ps   hold repair sized the
                                                                            port buffer into a hold
                                                                            cell; dropped
   A2         A1, hold repair with 30 ps setup margin     -54.2, +12.3 ps   same; dropped
   A3         A1, ``desc_ready``'s setup paths under      +28.7, +6.5 ps    adopted
              80 ps kept out of hold repair
   =========  ==========================================  ================  =========================

With A3 the top's tree stage read +21.3, +27.5, +48.0 and +118.1 ps of hold
at the four ``desc_ready`` pins and buffered none, and the flat engine-port
setup rose from -2.8 to +42.9 ps on the flow's own extraction (sign-off's
parasitics had read +4.3 ps on the baseline). On the gated partition of
release 1.4, the grade's top read +21.5 to +118.9 ps there before repair.

4 What was not checked
----------------------

The trials ran sign-off in full on one partition of each grade only. The
flat figures of section 3 come from the flow's extraction, not sign-off's.
The release run (R22) measures every figure again.
