..
   ----------------------------------------------------------------------------
   r26_release_1_7.rst
   Trials and release run of release 1.7
   ----------------------------------------------------------------------------

R26 Release 1.7
===============

Release 1.7 repairs four faults at the register port and the replay window
(releases document, section 1). Run R26 is ``make release`` on a clean
clone of commit c2adee1 with an empty build folder and 8 threads, continued
in the same clone and build folder on commit 8ae50e5, which changes only
the top bench. It is not one uninterrupted release run, and release 1.7 is
not signed off: both tops miss the sign-off's mutation bar by one mutant.

1 Trials
--------

Trial layouts of both grades ran at 4 threads in a working folder, each
from the stage that it changed.

- First trial, release 1.6's flow on the new RTL: the top's tree stage left
  ``u_port3/clk`` 122.8 ps late and ``u_port2/clk`` 46.4 ps late, the top
  took 2,506 hold buffers at the tree stage and ended at -141.6 ps of setup
  (flow report), worst on ``u_port3/clk`` to ``scan_out[32]``. The tree
  walk showed three partitions' leaves on one BUFx12 at (181, 118) um over
  up to 320 um of wire.
- ``-max_skew`` 10% of the period: one grade met, the other again left a
  partition 109 ps late. A second lift of a late leaf loaded the trunk and
  moved the registers' mean by 100 ps; a lift that makes a pin later is now
  undone, and one lift stays the limit.
- A branch of its own for the partition pins, with the register tree
  delayed at its root: pins within 5 ps at SS but 33 to 55 ps late at FF,
  and the hold cells on ``desc_ready`` and the scan inputs left the top at
  -102.8 ps.
- ``-distance_between_buffers`` 100: every partition pin within 15 ps at
  both grades (-5.5 to +14.8 ps and +4.4 to +12.1 ps).
- Partition scan outputs: the last flop of each chain drove its pin with
  an x1 output (``delayed_lapn[58]`` to ``scan_out[2]``, 143.8 ps of
  clock-to-output at 198 ps slew), 220 ps inside its own budget but 104 ps
  short at the top. Repaired against 250 ps more, the top met.
- 1.1 GHz ``desc_ready``: against 40 ps the top missed by 4.2 ps behind two
  hold cells; against 60 ps it kept +9.8 ps in the flow.

The trial layouts passed the sign-off's slack check at all four
configurations: partition +82.0/+12.0 and +42.4/+11.9 ps, top +9.2 ps at
1.1 GHz.

2 Sign-off
----------

::

    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL msrx_top (not signed off): 29 passed; failed: mutants        (c2adee1)
    SIGNOFF FAIL msrx_top (not signed off): 29 passed; failed: mutants        (8ae50e5)
    SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL msrx_top_g1100 (not signed off): 29 passed; failed: mutants  (8ae50e5)
    10 passed, 1 failed                     (project checks, each grade: check-layout-targets)

Both tops' mutation check read::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    survivor 4 (all): rtl/port/head_in.sv:76: u_port2.u_head_in.stall_held stuck at 1 in '!stall_held'
    survivor 14 (all): rtl/port/replay_check.sv:124: u_port2.u_replay_check.end8 stuck at 0
    survivor 15 (all): rtl/lib/clock_gate.sv:21: u_port2...result_bank_write[3] stuck at 1 at pin ENA
    survivor 24 (all): rtl/top/cnt_bank.sv:79: bit 7 of 'entry_drop[e] + ...' stuck at 0
    survivor 28 (all): rtl/port/replay_update.sv:383: u_port2...result_sa[5] stuck at 0
    survivors 94, 95, 102, 104, 106 (control, 15 of 20 caught, bar passed)

Commit 8ae50e5 added key reads at every port and a kept request met by a
bus reset to the top bench, but the same mutants survived: the bench's
own reads answer within the 38 ``hclk`` cycles however the slot comes, so
a slower slot (survivors 4 and 95) shows only at the partition, where its
16-cycle bound is tested, and a kept request passed into a crossing that
is held in reset is lost there as well (survivor 106 may be equivalent; no
proof was run). Survivors 14 and 28 lie in the window end bits, which no
top test reaches. A trial with the heads' SC in a bank (not committed)
still left survivors 4 and 95. At the partition, the bench of commit
325197d catches all 30 and 20 drawn mutants.

Every other check of both tops passed, timing, DRC, LVS, power and drop
among them. The project checks fail only on the partition's utilization::

    utilization: build/port/final/msrx_port.def: cells 3285.1 um2, macros 2809.0 um2, ... 55.6% (limits 45 to 54%)
    utilization: build/g1100/port/final/msrx_port.def: cells 3297.5 um2, ... 55.7% (limits 45 to 54%)

Flat timing read +44.5/+11.9 ps at 1.0 GHz (top alone +61.8) and
+10.7/+11.9 ps at 1.1 GHz (top alone +9.2), functional mode, SS and FF.

3 Not run
---------

The hand-off, the documents' tables and pictures, the release bars
(``signoff run --release``) and the proofs of the release target did not
run on release 1.7: the first part was stopped when the main grade's top
failed its mutation check, and the second part ran only the sign-offs and
the project checks. The documents' generated tables and the README's
picture remain run R24's and R25's. ``head_in_cone_prove`` passed on the
new RTL outside the release target.

4 CI
----

``make ci`` through ``.ci/run`` with an empty ``HOME``, on a fresh clone of
commit 70e0e8c with 8 threads, ran 11 steps in 2,127 s and failed one::

    PASS ci-port-bench          (mutants 30 of 30 and 20 of 20)
    FAIL ci-top-bench           (fail all: 83.333 % (at least 85), 25 of 30 caught)
    10 passed, 1 failed

Every other step passed: synthesis of both levels, the placed partition,
its proof against the RTL, both levels' early sign-off and both checks'
bad cases. An earlier start on commit 325197d was stopped to free the
cores for the sign-offs.
