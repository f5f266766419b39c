..
   ----------------------------------------------------------------------------
   runs.rst
   Table of implementation runs
   ----------------------------------------------------------------------------

=========
MSRX runs
=========

1 Run table
===========

Each run that decided something is listed below with the commit it ran on.
R06 ran on the layout of 5b9c4ba with the macro straps of R06, and R08 on
the same layouts with the partition's grid of R06.
Setup slack is at SS and hold slack at FF, from the flow's own extraction
unless the stage is sign-off. Utilization is standard cells plus macros over
the core. A dash marks a figure that the stage does not give.

.. table:: Runs

   ====  ==========  =========  =================  ========  ========  =========  ========  =====  ==============
   Run   Commit      Level      Stage reached      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area, util.
   ====  ==========  =========  =================  ========  ========  =========  ========  =====  ==============
   R01   dd39ba9     port       synthesis          met       0         --         --        --     13,792 cells
   R01   dd39ba9     top        synthesis          met       0         --         --        --     18,519 cells
   R02   e223d79     port       placement          +61       0         --         0.099     --     48.8%
   R02   e223d79     top        placement          -8        -8        --         0.100     --     40.9%
   R03   e223d79     port       clock tree         +46       0         +0.7       --        --     49.9%
   R03   e223d79     top        clock tree         -44       -358      +6.4       --        --     41.0%
   R04   d08b253     port       GDS                +72       0         +9.0       0         0      55%
   R04   d08b253     top        GDS                +42       0         +9.2       0         0      42%
   R05   5b9c4ba     port       sign-off           +80       0         +8.9       0         0      54.8%
   R06   5b9c4ba     port       sign-off (ir)      +61       0         +9.4       0         0      --
   R07   ee56420     port       sign-off (ir)      +40       0         +9.2       0         0      --
   R08   5b9c4ba     top        sign-off           +32       0         -2.1       0         0      --
   R09   ee56420     port       sign-off PASS      +58       0         +9.1       0         0      53.8%
   R10   6340ae1     top        sign-off           +28       0         +8.9       0         0      --
   R11   828c243     port       sign-off PASS      +57       0         +8.7       0         0      53.8%
   R11   828c243     top        sign-off PASS      +27       0         +11.4      0         0      --
   R12   6536e96     top        clean sign-off     -65       -125      +16.2      0         0      --
   R12   25e3a6f     both       clean sign-off     +57, +27  0         +8.7       0         0      53.8%
   R13   fefd9af     both       release            +57, +27  0         +8.7       0         0      53.8%
   R14   83a4621     both       release 1.1 ECO    +29, +27  0         +8.7       0         0      53.8%
   R15   89058c3     top        bench rerun        --        --        --         --        --     --
   R16   7e95fc7     top        trials, timing     +53       0         +9.1       1         --     42.2%
   R17   1a1e1b4     port       clean sign-off     +29       0         +8.7       0         0      53.8%
   R18   7e95fc7     both       release 1.2        +29, +53  0         +8.7       1         0      53.8%, 42.2%
   R19   67f01e9     both       1.1 GHz trials     +39, +11  0         +11.4      0         --     53.2%, 42.2%
   R20   a8d0686     both       release 1.3        +39, +11  0         +11.4      0         0      53.2%, 42.2%
   R21   b3c4d25     both       gate trials        +50, +52  0         +12.1      0         --     53.6%, 42.2%
   R22   f30ecc2     both       release 1.4        +53, +53  0         +11.9      0         0      53.6%, 42.2%
   R22   f30ecc2     both       1.4 at 1.1 GHz     +56, +41  0         +11.8      0         0      53.6%, 42.2%
   R23   654336c     both       release 1.5        +53, +53  0         +11.9      0         0      53.6%, 42.2%
   R23   654336c     both       1.5 at 1.1 GHz     +56, +41  0         +11.8      0         0      53.6%, 42.2%
   R24   58a586d     both       release 1.6        +60, +61  0         +11.7      0         0      53.7%, 42.2%
   R24   58a586d     both       1.6 at 1.1 GHz     +46, +35  0         +11.9      0         0      53.8%, 42.2%
   R25   e8b377e     both       release 1.6        +60, +61  0         +11.7      0         0      53.7%, 42.2%
   R25   e8b377e     both       1.6 at 1.1 GHz     +46, +35  0         +11.9      0         0      53.8%, 42.2%
   R26   8ae50e5     both       1.7, top mutants   +82, +62  0         +11.9      0         0      55.6%, 42.3%
   R26   8ae50e5     both       1.7 g1100 mutants  +42, +9   0         +11.9      0         0      55.7%, 42.2%
   R27   54390ad     both       release 1.7        +82, +62  0         +11.9      0         0      55.6%, 42.3%
   R27   54390ad     both       1.7 at 1.1 GHz     +42, +9   0         +11.9      0         0      55.7%, 42.2%
   R28   b33f32b     port       trials             +54..+91  0         +5.3..+12  0         0      51.6..55.6%
   R28   49c53d2     both       release 1.8        +65, +58  0         +5.7       0         0      51.6%, 42.1%
   R28   49c53d2     both       1.8 at 1.1 GHz     +69, +48  0         +7.6       0         0      51.8%, 42.1%
   R29   3bfb930     both       top cells miss     +65, +50  0         +3.0       0         0      51.6%, 42.1%
   R30   72f52c3     top        1.0 GHz pin edge   +48       0         +4.8       0         0      42.1%
   R31   6869e55     both       release 1.9        +65, +51  0         +4.6       0         0      51.6%, 42.1%
   R31   6869e55     both       1.9 at 1.1 GHz     +69, +24  0         +6.0       0         0      51.8%, 42.0%
   ====  ==========  =========  =================  ========  ========  =========  ========  =====  ==============

The records below give the cause and fix of each.

2 Records
=========

.. toctree::

   r01_first_synthesis
   r02_placement
   r04_route_to_gds
   r05_port_signoff
   r06_port_power_grid
   r08_top_signoff
   r09_port_signoff_pass
   r10_top_signoff
   r11_supply_grid
   r12_clean_signoff
   r13_release
   r14_release_1_1
   r16_top_hold_trials
   r18_release_1_2
   r19_grade_trials
   r20_release_1_3
   r21_gate_trials
   r22_release_1_4
   r23_release_1_5
   r24_release_1_6
   r25_release_1_6
   r26_release_1_7
   r27_release_1_7
   r28_release_1_8
   r31_release_1_9
