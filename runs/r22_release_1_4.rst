..
   ----------------------------------------------------------------------------
   r22_release_1_4.rst
   Release run of release 1.4
   ----------------------------------------------------------------------------

R22 Release 1.4
===============

Run R22 is one ``make signoff`` on a clean clone of commit f30ecc2 with an
empty build folder and 8 threads. It laid out both levels of both grades,
held both LEFs of each grade to release 1.2's checksums, signed each level
off with ``--record`` and ran the project's checks of each grade; it took
125 minutes. ``signoff run --release`` then ran at both levels of both
grades, and ``make handoff`` and ``make GRADE=g1100 handoff`` gathered the
views. ``make proofs``, ``make model``, ``make unit`` and ``make
bench-depths`` ran on the same clone beside it.

1 Sign-off
----------

Every sign-off of the run passed, as the lines below from its log show.

::

    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    9 passed, 0 failed                      (project checks, each grade)

The release bars gave the lines below.

::

    SIGNOFF PASS msrx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS msrx_port_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top_g1100: 31 passed; not applicable: antenna, rebuilt, faults

The main figures of each level are listed below against release 1.3's
(run R20). The releases document, section 1.3, lists the rest with the
power, slack and cell tables of both grades.

.. table:: Release 1.3 (R20) against release 1.4 (R22)

   ============================  ======================  ======================
   Figure                        1.0 GHz                 1.1 GHz
   ============================  ======================  ======================
   Partition setup, hold         +29.0, +8.7 ps to       +39.0, +11.9 ps to
                                 +52.6, +11.9 ps         +55.6, +12.0 ps
   Top setup, hold               +53.4, +7.1 ps to       +11.4, +11.4 ps to
                                 +53.1, +11.9 ps         +41.2, +11.8 ps
   Flat setup, hold              +28.9, +4.5 ps to       +4.3, +11.4 ps to
                                 +36.8, +11.9 ps         +20.4, +11.8 ps
   Block power                   402.3 to 185.2 mW       441.4 to 202.8 mW
   Partition power               89.5 to 35.2 mW         98.2 to 38.5 mW
   Drop sum, VDD and VSS         1.78%, 1.58% to         1.95%, 1.72% to
                                 1.46%, 1.59%            1.60%, 1.72%
   Placed cells, block           106,665 to 104,754      105,096 to 104,388
   ============================  ======================  ======================

2 Clock gates
-------------

Each gate's enable is timed as a clock gating check against the gate's
clock pin. The worst slack of each gate group is listed below; the shift
mode's hold equals the functional mode's.

.. table:: Clock gating checks by gate group, run R22

   ==================  ===================  ===================  ===================  ===================
   Gates               Setup SS, FF         Setup SS, FF         Hold SS, FF          Hold SS, FF
                       1.0 GHz              1.1 GHz              1.0 GHz              1.1 GHz
   ==================  ===================  ===================  ===================  ===================
   Window read (8)     +251.1, +619.5 ps    +217.3, +548.2 ps    +208.5, +100.5 ps    +222.8, +106.3 ps
   Window write (8)    +496.9, +749.1 ps    +486.1, +689.1 ps    +192.0, +93.5 ps     +185.4, +87.8 ps
   Table read (4)      +280.6, +606.5 ps    +300.0, +588.8 ps    +204.8, +98.9 ps     +187.2, +90.0 ps
   Table write (4)     +529.1, +760.3 ps    +442.7, +672.7 ps    +184.3, +88.7 ps     +194.5, +91.4 ps
   ==================  ===================  ===================  ===================  ===================

The window read gates' enables carry the bank select, which reaches the
gate from the lookup's SA register (``sa5`` into ``u_win_a2``) or the
configuration slot. The window read cycle itself, from each macro's gated
read clock through its read data and the select to the capture register,
kept +440.2 ps (copy A) and +563.6 ps (copy B) at SS at 1.0 GHz and +318.7
and +469.4 ps at 1.1 GHz (design specification, section 2.2).

The clock spread check read every register file clock pin behind its gate
within its 45.5 ps tolerance of the 30 ps aim, at SS and FF in both modes.
The registers of all levels spread 42.8 ps at SS at 1.0 GHz (43.9 ps at
1.1 GHz), against 100 and 90.9 ps. The partition's view latency at SS is
187.2 ps at 1.0 GHz (191.1 ps in release 1.3) and 183.3 ps at 1.1 GHz
(200.7 ps), and the top's 442.8 ps (415.6 ps) and 455.7 ps (428.4 ps), as
the integration notes list them (section 8.4).

3 Engine ports
--------------

At the 1.1 GHz grade's tree stage the top read +21.5 to +118.9 ps of hold at
the four ``desc_ready`` pins before its repair and put no hold buffer ahead
of any. The grade's flat engine-port setup is +20.4 ps, now on
``gcm0_vrd_data[24]`` into ``u_port0``, against +4.3 ps in release 1.3, and
meets the aim of +15 ps. At 1.0 GHz the flat engine-port setup is +36.8 ps
(``gcm0_desc_ready`` into ``u_port0/u_desc_queue.count[4]``), against
+67.6 ps on release 1.3's layouts: the fresh partition's own path through
the ``count`` adder is longer than that of release 1.0's layout, which
release 1.3 kept at this grade. That grade's aim of no loss is missed.

4 Around the sign-off
---------------------

``make proofs`` passed on the clone (bound_128 and bound_32 by
k-induction, reach_24 found its trace); the register file gate proof ran
on its own on the same RTL, since commit f30ecc2's ``make proofs`` did not
yet run it (section 5 of the verification document). ``make model`` found
no error in the three models and ``make unit`` passed. ``make bench-depths`` passed all nine runs at
depths 4, 8 and 16, with a head rate of 100% in each workload run.

The build folder filled the disk while the sign-off reports were copied
after ``make signoff``, so the script's hand-off, table and picture steps
failed with no output. They were run again by hand once space was freed.
The first hand-off ran with 4 threads, and since the thread count is part
of each stage's inputs it laid the main grade's partition out again; the
final DEF and all three timing views came out equal to the signed-off ones
by checksum. Every later step ran with 8 threads.

``make ci`` on a fresh clone of a2b50ae (f30ecc2 with the gate proof added)
with an empty HOME passed 10 of 10 steps in 1,956 s with 4 threads beside
the release run.

5 Layout
--------

The 1.0 GHz grade's final top is pictured below (``make
top-final-picture``).

.. image:: images/r22_msrx_top.png
   :alt: Routed msrx_top of the 1.0 GHz grade, run R22
