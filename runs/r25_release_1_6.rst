..
   ----------------------------------------------------------------------------
   r25_release_1_6.rst
   Uninterrupted release run of release 1.6
   ----------------------------------------------------------------------------

R25 Release 1.6 in one run
==========================

Run R24 made release 1.6 in two parts (its record, section 3). Run R25 is
one uninterrupted ``make release RELEASE_RUN=R25`` on a clean clone of
commit e8b377e, release 1.6's last commit, with an empty build folder on a
new machine and 8 threads. It started at 04:30 and ended at 08:05 with exit
status 0, in 215 minutes; R24's two parts took 153, on a less loaded
machine (R25 shared the cores with the trials of release 1.7).

1 Sign-off and checks
---------------------

The release target's lines, in order::

    space-check: 120 GB free under build/, a whole run needs 25 GB (run R22)
    port_1.4/final/msrx_port.def: OK        (each grade, against run R22's final DEF)
    port/2_place/2_place.def: OK            (each grade, against run R22)
    port/views/msrx_port.lef: OK            (each grade, against release 1.2)
    top/2_place/2_place.def: OK             (each grade, against run R22)
    top/views/msrx_top.lef: OK              (each grade, against release 1.2)
    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    11 passed, 0 failed                     (project checks, 1.0 GHz)
    SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    11 passed, 0 failed                     (project checks, 1.1 GHz)
    release checks: 4 passed, 0 failed      (port 30, top 31 passed at each grade)
    release checks exit 0, proofs exit 0

``make proofs`` passed every task (``bound_128``, ``bound_32``,
``gate_scan_low``, ``gate_scan_free`` and ``head_in_cone_prove`` passed;
``reach_24``, ``gate_wrong_enable`` and ``head_in_raw`` found their traces,
as they must). ``make proof-status`` left ``head_in_valid`` undecided at
step 13 and ``head_in_prove`` at frame 23 after 60 minutes, which is no
pass, as in run R24.

2 Figures
---------

Every sign-off figure of the four configurations equals run R24's: the
recorded ``runs/signoff.csv`` was written again unchanged, the documents'
tables that the run writes differ from R24's only in the run's name, and
both pictures are byte for byte R24's. The figures of release 1.6 in the
releases document, section 2, therefore stand for R25 as well.

3 Not run
---------

As in R24, ``make model``, ``make unit`` and ``make bench-depths`` are not
part of the release target and did not run. The regenerated tables, which
name run R25, were not committed, since their figures are R24's.
