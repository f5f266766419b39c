..
   ----------------------------------------------------------------------------
   r27_release_1_7.rst
   Sign-off of release 1.7 with the top bench's new tests
   ----------------------------------------------------------------------------

R27 Release 1.7 signed off
==========================

Run R27 signs off release 1.7 at both levels of both grades on commit
54390ad. Since run R26 (commit 8ae50e5) only the top bench, the
verification document and the Makefile's default run name changed, so no
layout input changed. The run used run R26's clone, moved to commit
54390ad, so that every stage's stamp, which holds the clone's paths, kept
its value, on a copy of run R26's build folder. ``make`` of every layout
target ran no stage at either grade, both tops' views kept release 1.2's
checksums and the bump source check passed. The sign-offs then ran one at a
time with ``--record`` and ``-j 14``.

It is not one ``make release``: a ``make release`` was started first and
stopped after a minute, inside the main grade's partition sign-off, when
the session's time left no room for the whole target. That stop emptied
the partition's sign-off folder, so the main grade's first top sign-off
failed its power, drop and level checks on the missing partition report
(below), and the partition and the top of the main grade were signed off
again in that order.

1 Top bench
-----------

Run R26 left the tops one mutant short of the bar (25 of 30 caught, bar
26). Commit 59d3624 adds two parts to the top bench's ``repairs`` run:

- Every SA of an XPN SC at each port (135 in all) reaches its window end
  with ``REPLAY_WINDOW`` 0 from 2^64 - 16, all ones or a random value
  below: the head at XPN 2^64 - 1 and its replay right behind it both pass
  the lookup, the first is released and the second discarded at its
  verdict, a head of another SA is released, a later head is late at the
  lookup, ``WINDOW`` reads all ones and a window write installs the SA
  again.
- 36 ``KEY`` and ``POLICY`` reads at each port with heads in every cycle
  (or at 80%) and ``desc_ready`` high always or at random (55 to 77%),
  each answered OKAY with the table's value while every descriptor is
  checked.

Before the commit, the bench ran against hand-made copies of the port RTL,
each with one change modelled on a survivor of run R26 and applied to all
four ports (a build of its own, not committed). Each copy failed the
``repairs`` run, and the repaired RTL passed all twelve runs::

    end bit ignored in the lookup's late check (survivor 14)   unexpected descriptor 0affffffffffffffff3a
    late check stuck at 0 (survivor 104)                        unexpected descriptor 0affffffffffffffff3a
    result SA bit 5 stuck at 0, every row (like survivor 28)    unexpected descriptor 20ffffffffffffffff30
    end bits' compare stuck at 1, inverted (like 94, 102)       a head of SA 110 after the window end: links still busy
    run_next held low (like survivor 4)                         descriptor expected a400000000623c17bb04 seen 0000...
    slot request's hold removed (like survivor 95)              KEY read 1 of port 0 while mac_head_ready alternates answered 1

On release 1.6's RTL (commit e8b377e) the window end part failed at port 0
(``result expected accept 0 seen 1``: the replay was released), and the
reads under a running lookup passed.

2 Sign-off
----------

::

    SIGNOFF FAIL msrx_top (not signed off): 27 passed; failed: power, ir, levels   (partition report missing)
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The first main grade top sign-off read ``macro.report: there is no file
build/signoff/msrx_port/report.json`` in its power, drop and level checks;
its mutation check passed. Both tops' mutation check read::

    pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    survivor 4 (all): rtl/port/head_in.sv:76: u_port2.u_head_in.stall_held stuck at 1 in '!stall_held'
    survivor 15 (all): rtl/lib/clock_gate.sv:21: u_port2...result_bank_write[3] stuck at 1 at pin ENA
    survivor 24 (all): rtl/top/cnt_bank.sv:79: bit 7 of 'entry_drop[e] + ...' stuck at 0
    survivor 28 (all): rtl/port/replay_update.sv:383: u_port2...result_sa[5] stuck at 0 in 'result_sa == 8'(sa)'
    survivors 94, 95, 102, 106 (control)

Survivors 14 and 104 (the end bit in port 2's late check) are now caught.
Survivors 28, 94 and 102 each change one row's compare of the end bits'
write (Yosys's ``$eq`` of one SA), and the top ends only one SA of each XPN
SC, about 34 per port, which did not include those rows; the partition
bench ends all 256. The hand-made copies changed every row, which is why
they failed. Survivors 4 and 95 are in port 2 only, and the random traffic
of port 2 did not meet the cases that the same change at port 0 did.
Survivor 15 opens a register file's write clock gate in every cycle, while
the macro's own write enable still decides the write, so it may be
equivalent; no proof was run. Survivor 24 needs 128 drops in one counter
bank entry before it is sent on, which no top test gives. Survivor 106 is
run R26's.

Every figure equals run R26's, as the layouts are the same::

    msrx_port        PASS  setup +82.0 ps  hold +12.0 ps  46.3 mW  21,508 cells  utilization 55.6%
    msrx_port_g1100  PASS  setup +42.4 ps  hold +11.9 ps  50.8 mW  21,570 cells  utilization 55.7%
    msrx_top         PASS  setup +61.8 ps  hold +11.9 ps  231.2 mW 27,650 cells
    msrx_top_g1100   PASS  setup  +9.2 ps  hold +11.9 ps  253.4 mW 27,236 cells

``runs/signoff.csv`` is unchanged against run R26's figures.

3 Not run
---------

The hand-off, the documents' generated tables, the release bars
(``signoff run --release``) and the proofs of the release target did not
run on release 1.7. ``make doc-images`` ran in the same clone after the
sign-offs and drew the routed layouts of the main grade below (run R26's
layouts, drawn in run R27), which the README now shows. The project checks were not run again; on the same
layouts run R26's passed 10 of 11 at each grade, ``check-layout-targets``
failing on the partition's utilization (55.6% and 55.7%, target 54%),
which stays a miss.

4 CI
----

``make ci`` through ``.ci/run`` with an empty ``HOME``, on a fresh clone of
commit d192081 (this record's text aside, the tree of run R27) with 8
threads, ran 11 steps in 1,205 s and passed every one::

    PASS ci-port-bench          (mutants 30 of 30 and 20 of 20)
    PASS ci-top-bench           (mutants 26 of 30 and 16 of 20)
    11 passed, 0 failed

5 Pictures
----------

.. image:: images/r27_msrx_top.png
   :alt: Routed msrx_top of the 1.0 GHz grade, release 1.7, run R27

.. image:: images/r27_msrx_port.png
   :alt: Routed msrx_port of the 1.0 GHz grade, release 1.7, run R27
