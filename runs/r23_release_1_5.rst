..
   ----------------------------------------------------------------------------
   r23_release_1_5.rst
   Release run of release 1.5
   ----------------------------------------------------------------------------

R23 Release 1.5
===============

Run R23 is one ``make release`` on a clean clone of commit 654336c with an
empty build folder and 8 threads, from 10:41 to 14:20 (218
minutes). Its ``make signoff`` checked the free space, rebuilt both levels
of both grades, compared both final DEF files of each grade with run R22's
checksums and both LEFs with release 1.2's, signed each level off with
``--record`` and ran the project's checks of each grade (116 minutes). It
then gathered each grade's hand-off, wrote the documents' picture and
tables, and ran the release bars at both levels of both grades one at a
time, with ``make proofs`` and ``make proof-status`` beside them. Nothing
was done by hand. A first start on commit c5384d5, in a clone that stood
where the sign-off command found no lock (it reported ``lock`` not
applicable), was stopped 34 minutes in; commit 654336c also moved the
proofs beside the release checks, which would otherwise have added 100
minutes after them.

1 Measured first
----------------

The traffic phase of each power workload run, read by
``tests/power_window/window_tb.sv`` beside the locked bench in Verilator
with the run's plusargs, is given in the releases document, section 1.2,
and stands beside the times in each sign-off configuration. The four runs
ended at 4,714.5, 4,290.195, 170,619.74 and 168,845.74 ns, as run R22's
activity runs did. Inside the phase the partition runs 7.49 of its 24
register file clock pins per cycle (3.90 over the whole run), the top 5.97
and 5.94 per partition (0.15 and 0.14), and the counter SRAMs are enabled
in 77.1% and 76.6% of cycles (2.0% and 1.8%). ``check-power-window``
measured the same times in the run's checks of both grades.

2 Sign-off
----------

Every sign-off of the run passed, as the lines below from its log show.

::

    space-check: 89 GB free under build/, a whole run needs 25 GB (run R22)
    port/final/msrx_port.def: OK            (each grade, against run R22)
    top/final/msrx_top.def: OK              (each grade, against run R22)
    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    10 passed, 0 failed                     (project checks, each grade)

The power checks judged the window, as their notes show.

::

    msrx_port        note: activity is counted from 1669.5 to 4085.5 ns of the run's 4714.5
    msrx_top         note: activity is counted from 75284.5 to 78615.5 ns of the run's 170620
                     note: each msrx_port counts with the 45.88 mW of its own run
    msrx_port_g1100  note: activity is counted from 1519.24 to 3717.8 ns of the run's 4290.19
    msrx_top_g1100   note: activity is counted from 74888 to 77917.4 ns of the run's 168846
                     note: each msrx_port counts with the 50.31 mW of its own run

The release bars gave the lines below.

::

    SIGNOFF PASS msrx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS msrx_port_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top_g1100: 31 passed; not applicable: antenna, rebuilt, faults
    release checks: 4 passed, 0 failed      (100 minutes, one at a time)

Every recorded figure but ``power_mw`` equals run R22's
(``runs/signoff.csv``): slack, cells, wire length and areas of both levels
of both grades. The picture and the window read tables are R22's byte for
byte.

3 Power, current and drop
-------------------------

.. include:: ../doc/tables/power_line_rate_main.rst
   :start-after: Do not edit

.. include:: ../doc/tables/power_line_rate_g1100.rst
   :start-after: Do not edit

The drop-sum check read, at 1.0 GHz and 1.1 GHz:

::

    VDD       0.443%   1.211%   1.654%  FILLER_535_3899 at (212.9, 146.6) um
    VSS       0.569%   1.036%   1.605%  u_cnt_bank5.u_sram.u_macro at (224.2, 159.5) um
    VDD       0.486%   1.300%   1.786%  u_cnt_bank1.u_sram.u_macro at (188.0, 159.8) um
    VSS       0.599%   1.139%   1.738%  u_cnt_bank5.u_sram.u_macro at (224.2, 159.5) um

4 Around the sign-off
---------------------

- Space: the check found 89 GB free against the 25 GB asked. The build
  folder held 11.2 GB when the release checks began and 19.9 GB at the
  end, its peak (sampled every minute by the run's driver, outside the build).
- Layouts: both final DEF files of each grade equal run R22's checksums,
  and both LEFs release 1.2's. Every hand-off file of both grades equals
  run R22's but for the dates in the GDS and SPEF headers (GDS compared
  record by record without the library and structure dates, SPEF line by
  line without its ``*DATE``).
- Checks: 10 of 10 for each grade, ``check-power-window`` among them; the
  first grade built the window monitor's two models and the second reused
  them.
- Tables: ``make release-tables`` wrote the slack and cell tables with the
  same figures as run R22's. The partition's hold buffers at global route
  now split by mode from the run's own log (255 functional, 29 shift, 284
  in all), where run R22's table, written from the log of its 4-thread
  hand-off rebuild, had all 284 under the functional mode and called the
  split an estimate.
- CI: ``make ci`` on a fresh clone of commit c5384d5 (the same code as
  654336c but for the release target's order of proofs) with an empty
  HOME passed 11 of 11 steps in 1,851 s with 4 threads, beside the first
  start of this run; after the run, ``make ci`` on a fresh clone of commit
  30eff04 (release commit plus documents) with an empty HOME passed 11 of
  11 steps in 1,058 s with 8 threads.
- Proofs, beside the release checks: ``make proofs`` passed every task
  (``bound_128`` and ``bound_32`` by k-induction, ``reach_24`` found its
  trace at step 157, ``gate_scan_low`` and ``gate_scan_free`` passed in 8
  minutes each, ``gate_wrong_enable`` failed in step 1 as it must,
  ``head_in_raw`` found its difference at step 10 in 17 seconds). ``make
  proof-status`` printed the lines below after 60 minutes; ``make release``
  reports them and goes on.

::

    head_in_valid: UNDECIDED after 60 minutes, no pass (last engine line: engine_0: 13 +)
    head_in_prove: UNDECIDED after 60 minutes, no pass (last engine line: frame 23)
    make release exit 0 after 218 minutes

- Not run: ``make model``, ``make unit`` and ``make bench-depths`` did not
  run on this release; the RTL and the benches are release 1.4's, on whose
  clone they passed (run R22).

