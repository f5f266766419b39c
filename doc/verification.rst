..
   ----------------------------------------------------------------------------
   verification.rst
   Required tests and the runs that cover them
   ----------------------------------------------------------------------------

=========================
MSRX verification summary
=========================

MSRX is verified at two levels. The partition bench drives one
``msrx_port`` through its head, verdict, counter and configuration ports,
and the top bench drives ``msrx_top`` through its four frame ports and the
AHB-Lite port. Both benches are self-checking and were written from the
interface specification and the design specification. A run passes only
when its last line is ``BENCH PASS``. The sign-off command runs every run
of both benches in Verilator and repeats them for coverage, mutation and
gate-level simulation. Partition bench runs are named ``port:RUN`` and top
bench runs ``top:RUN``.

The Last run column names the run that ran a test last. Run R18, a clean
``make signoff`` of commit 7e95fc7 (release 1.2), ran every bench run and
every project check, and ``make proofs``, ``make model`` and ``make
bench-depths`` ran on the same clone after it. Release 1.2 changes neither
the RTL nor the testbench of release 1.1, which run R14 (commit 83a4621)
ran first. Run R15 ran the top bench's runs, coverage, mutation and
gate-level simulation on commit 89058c3, which changed only
``top:pn_zero``.

Run R20, a clean ``make signoff`` of commit a8d0686 (release 1.3), ran every
bench run of both grades inside their sign-off, with coverage, mutation and
gate-level simulation on each grade's own netlists, and the project's checks
of both grades; its results equal R18's for the 1.0 GHz grade. The bench
runs at its own 1.0 ns clock in every check but the power workload, which
ran ``port:workload`` and ``top:workload_uniform`` at 909 ps on the 1.1 GHz
grade's final netlists. ``top:workload_uniform`` also passed on release
1.2's final netlists at 909 ps from three random start states of the
simulator, and on the RTL in the four-state simulator.

1 Benches
=========

The runs of the two benches are listed below. In R12 the top's nine runs
took 20.3 s together and the partition's eleven took 0.2 s, against a limit
of 40 s for each bench. In R13 the top's ten runs take 21.6 s together, and
the partition's eleven 0.15 s. In R14 the top's eleven runs took 25.1 s
together and the partition's twelve 0.22 s, and in R15, after
``top:pn_zero`` started the ports together, the top's took 21.6 s.

.. table:: Bench runs

   =====  ===========================================================  ========
   Bench  Runs                                                         Last run
   =====  ===========================================================  ========
   top    ``workload_uniform`` (seeds 1 and 8), ``workload_one_sa``,   R18
          ``workload_const_an``, ``resets``, ``cdc_reset_sweep``,
          ``ahb_errors``, ``stalls``, ``drop_carry``
   top    ``meetings``                                                 R18
   top    ``pn_zero``                                                  R18
   port   ``workload``, ``stalls`` (seeds 2 and 5), ``tables`` (seeds  R18
          2 and 3), ``malformed``, ``reset``, ``reset_phases``
   port   ``fences``, ``review``, ``models``                           R18
   port   ``pn_zero``                                                  R18
   =====  ===========================================================  ========

The cases added to ``port:fences`` and ``port:review`` after R12 follow the
earlier ones, which run as before. In ``port:models`` only the late head case
changed. Each new or tightened check was seen to fail once with its
expected outcome reversed in a copy of the bench.

For release 1.1 the bench models of both levels follow the rule of the
interface specification, section 3.1, for a PN field of 0, and each bench
has a ``pn_zero`` run. In ``port:malformed`` the heads whose PN field was
set to 0 as a broken rule now take the outcome of their suite. In the top
bench the packet numbers of an XPN SA cross a 2^32 boundary with a PN
field of 0 in good traffic, one no-SC or no-SA drop in 32 carries a PN
field of 0, and the malformed head that had only a PN field of 0 also has
bit 6 of its short length set. On the release 1.0 RTL both ``pn_zero`` runs
fail, and so do ``port:malformed`` and every top run but
``top:cdc_reset_sweep``, each at its first descriptor of a head with PN
field 0 or at a ``BAD_TAG_COUNT`` read. The other partition runs pass there.

2 Required tests
================

The tests that the specification requires, the runs or checks that cover
them and their last runs are listed below.

.. table:: Required tests

   ====================================  ===========================  ============================================================  ==========
   Test                                  Run or check                 What is checked                                               Last run
   ====================================  ===========================  ============================================================  ==========
   ``rst_n`` alone in mid-traffic        ``top:resets``               minimum length under mixed traffic on four ports, outputs     R18
                                                                      quiet from the 6th edge, ERROR for port transfers, heads
                                                                      again within 8 cycles, registers and counters at their reset
                                                                      values
   ..                                    ``port:reset``               minimum length with four fences held, outputs idle, fences    R18
                                                                      cleared, table and counters empty
   ..                                    ``port:reset_phases``        after each of 20 edges of a head sequence and behind a full   R18
                                                                      queue
   ..                                    ``top:meetings``             held over register transfers under traffic, counts from zero  R18
                                                                      after it
   ``ahb_hresetn`` alone in mid-traffic  ``top:resets``               cuts a transfer that crosses to ``clk`` while four ports      R18
                                                                      run, counters and windows exact after
   First access after ``rst_n``          ``port:reset``               configuration read in the first cycle after the release       R18
   ..                                    ``top:meetings``             counter read in the first ``hclk`` cycle, which answers       R18
                                                                      ERROR
   First access after ``ahb_hresetn``    ``top:resets``               key write and ``CTRL`` read in the first cycle                R18
   ..                                    ``top:cdc_reset_sweep``      read of another register of the same port after each step     R18
   ..                                    ``top:meetings``             read and write in the first cycle after transfers that the    R18
                                                                      reset dropped
   First access after both resets        ``top:resets``,              ``ID`` read, and a port write that answers ERROR, in the      R18
                                         ``top:cdc_reset_sweep``      first cycle
   Resets at minimum length              ``top:resets``,              16 ``clk`` and 4 ``hclk`` cycles for ``rst_n``, 4 ``hclk``    R18
                                         ``top:cdc_reset_sweep``,     cycles for ``ahb_hresetn``, alone and both together for the
                                         ``port:reset_phases``        longer
   ..                                    ``top:meetings``             both resets at their minimum length from time 0               R18
   Resets from a random start            gate-level simulation        every run from three random starts and from all ones, on the  R18
                                                                      synthesized and on the final netlist
   Resets across a transfer              ``top:cdc_reset_sweep``      each reset alone and both together in every cycle of a        R18
                                                                      window read and write that cross to ``clk``
   Head and verdict rate                 ``port:workload``            100% and 100% with full-rate heads and back-to-back verdicts  R18
   Lookup latency                        ``port:workload``, top       9 cycles for every unstalled head, limit 10                   R18
                                         workloads
   Counter update rate                   ``top:workload_uniform``,    3.246 and 3.201 in the workload mix (SCs drawn from 66, 3%    R18
                                         ``top:workload_one_sa``,     of heads repeated), 4.000 with one SA per port and with a
                                         ``top:workload_const_an``    constant AN, limit 2.4
   Protocol model cases                  ``port:models``              forwarding at a copy B read, a refused fifth window write,    R18
                                                                      replay heads on each side of a window write's slot edge
   PN field 0 (release 1.1)              ``port:pn_zero``             suites 0 to 3 in the stash and both banks, no SC, no SA,      R18
                                                                      late and not late with ``REPLAY_PROTECT`` set and clear,
                                                                      recovery to ``LAPN[63:32] + 1`` and the all-ones upper
                                                                      half, at full head rate back to back with malformed heads,
                                                                      counters read after. Fails on the release 1.0 RTL at its
                                                                      first descriptor
   ..                                    ``port:malformed``           four heads whose only change is a PN field of 0, on random    R18
                                                                      channels, with the outcome of their suite
   ..                                    ``top:pn_zero``              a quarter of all heads with PN field 0 on four ports at once  R18
                                                                      under mixed suites, with drops at stage 5, descriptors and
                                                                      no-SA drops on every port, every counter and window exact
                                                                      after
   Scan shift                            ``check-scan-port``,         every bit out of each of the 10 partition chains and 48 top   R18
                                         ``check-scan-top``           chains
   Four-state simulation                 ``check-four-state``         no unknown control output after reset in ``top:resets``,      R18
                                                                      from unknown registers and memories. Its bad case fails on
                                                                      a copy of the RTL whose descriptor queue's store flag has
                                                                      lost its reset
   Coverage                              sign-off coverage            lines and branches of both levels                             R18
   Mutants                               sign-off mutants             30 drawn mutants and 20 of control logic at each level        R18
   Gate-level simulation                 sign-off gatesim             every run on both netlists, 22 items at the partition and 20  R18
                                                                      at the top
   Equivalence                           sign-off equiv and rtl       netlists against each other and against the RTL at both       R18
                                                                      levels
   Proofs                                ``make proofs``              a pending counter bank entry merges fewer than 32 drops       R18
   Protocol models                       ``make model``               three Murphi models of the window pipeline and messages       R18
   Unit test                             ``make unit``                SA counters across 2^32, three seeds                          R14
   Depth runs                            ``make bench-depths``        partition workload and stalls at queue depths 4, 8 and 16     R18
   ====================================  ===========================  ============================================================  ==========

The coverage and mutation figures of R13 are listed below. They equal
those of R12.

.. table:: Coverage and mutants, run R13

   =============  ==================  ==================  ========================  ========================
   Level          Lines               Branches            Mutants, all              Mutants, control
   =============  ==================  ==================  ========================  ========================
   ``msrx_port``  99.4% (496 of 499)  99.5% (209 of 210)  30 of 30, 1 proved equal  19 of 20
   ``msrx_top``   99.0% (819 of 827)  98.6% (350 of 355)  29 of 30                  20 of 20, 1 proved equal
   =============  ==================  ==================  ========================  ========================

The coverage and mutation figures of run R14, on the RTL of release 1.1,
are listed below. They equal those of the same checks run on that RTL
before R14, and run R18 read them again on release 1.2. The RTL has three
more lines and three more branches at each level, and the survivors are
those of R13.

.. table:: Coverage and mutants, run R14

   =============  ==================  ==================  ========================  ========================
   Level          Lines               Branches            Mutants, all              Mutants, control
   =============  ==================  ==================  ========================  ========================
   ``msrx_port``  99.4% (499 of 502)  99.5% (212 of 213)  30 of 30, 1 proved equal  19 of 20
   ``msrx_top``   99.0% (822 of 830)  98.6% (353 of 358)  29 of 30                  20 of 20, 1 proved equal
   =============  ==================  ==================  ========================  ========================

3 Requests that meet
====================

The interface specification, section 6, gives the outcome of each pair of
requests that can meet on one address or resource. Each pair is listed
below in the order of that table, with the run and bench task that check
it.

.. table:: Requests that meet

   ===  ==========================  ===============================  ==========================================================  ========
   Row  Requests                    Run and task                     Check                                                       Last run
   ===  ==========================  ===============================  ==========================================================  ========
   1    Key, policy or valid        ``top:meetings``,                bank policy, bank key, row valid cleared and set, stash     R18
        write, and a lookup of the  ``race_round``,                  valid cleared and stash policy, each on two ports under
        same SC                     ``race_accept``,                 full-rate heads of the SC. A head decided before the
                                    ``race_resolve``                 transfer's address phase must show the old entry, a head
                                                                     taken after the response the new one, and one in between
                                                                     either, a missing descriptor standing for a no-SC drop
   ..                               ``port:tables``,                 entries changed under traffic, heads of the changed SC      R18
                                    ``run_tables``                   sent after the response only
   2    Window write and a verdict  ``port:fences``,                 verdict let go on either side of the slot edge. Before it   R18
        of the same SA              ``write_against_verdict``        the verdict is good against the old LAPN and sends an OK
                                                                     update, after it the verdict is stale and sends none
   3    Window write and a head of  ``port:models``,                 replay heads swept across the slot edge, which must hold    R18
        the same SA                 ``models_late_head``             ``vrd_ready`` low for one cycle. A head accepted before
                                                                     the slot edge reads the old LAPN (no descriptor, one drop
                                                                     update, ``STALE_COUNT`` unchanged), and one accepted on it
                                                                     or later the new (a descriptor, an accepted result, one OK
                                                                     update). Heads on the edge before the slot edge and on it
                                                                     must both be met
   4    Counter read and an update  ``top:meetings``,                24 reads of counters updated about once a cycle, none       R18
        of the same row             ``counter_reads_under_updates``  above the verdicts taken before the response and none
                                                                     below the earlier read, then exact reads 300 cycles after
                                                                     the last head or verdict
   ..                               ``top:meetings``,                all four ports at full rate into the 128 rows of one        R18
                                    ``burst_then_exact``             counter bank for 400 cycles, in which ``vrd_ready`` of
                                                                     every port must fall for its update FIFO, then every
                                                                     count exact 300 cycles after the last head or verdict
   5    Updates of several ports    ``top:stalls``, ``bank_burst``   all four ports into distinct rows of one counter bank at    R18
        to one counter in one                                        full rate, every count exact after
        cycle
   ..                               ``top:workload_one_sa``          one SA per port at full rate, so that updates of one row    R18
                                                                     merge, every count exact after
   6    Counter clear and the       ``top:meetings``,                counter reads from the first cycle after ``rst_n`` rises    R18
        first updates after         ``port_reset_meeting``           answer ERROR for at least 110 cycles and read 0 by 140
        ``rst_n``                                                    cycles, and the counts of SAs counted before the reset
                                                                     start from zero
   ..                               ``top:resets``,                  every counter touched before ``rst_n`` reads 0 after it     R18
                                    ``check_after_port_reset``
   7    Verdict and late drop in    ``port:review``,                 the delay of each kind of update is measured alone, then    R18
        one cycle                   ``late_drop_against_verdict``    the two are swept across each other. On a tie the
                                                                     verdict's update leaves first and the late drop's one edge
                                                                     later
   8    Two bad tags in one cycle   ``port:pn_zero``,                a head malformed at parse and an earlier head dropped at    R18
                                    ``zero_round``                   stage 5 for its PN field on one edge, many times at full
                                                                     rate, with ``BAD_TAG_COUNT`` read exact after
   9    AHB transfer while          ``top:meetings``,                window and key writes and counter reads answer ERROR with   R18
        ``rst_n`` is low or the     ``port_reset_meeting``           no effect, ``ID`` and ``STATUS`` answer with no wait
        counters are cleared                                         state, and ``STATUS[0]`` reads 1
   ..                               ``top:resets``,                  ERROR for port transfers while ``rst_n`` is low             R18
                                    ``top:ahb_errors``
   10   AHB transfer while          ``top:meetings``,                a transfer in every cycle of the reset, ``ahb_hreadyout``   R18
        ``ahb_hresetn`` is low      ``bus_reset_under_transfers``,   1 and OKAY after each edge, no effect, and a read and a
                                    ``bus_reset_meeting``            write in the first cycle after the release answered
                                                                     normally
   11   ``STATUS`` write of 1       ``top:meetings``,                ``STATUS[0]`` reads 1 after the write                       R18
        while ``rst_n`` is in       ``port_reset_meeting``
        effect
   ..                               ``top:repairs``,                 a read in the data phase of each write reads 1, during      R31
                                    ``status_write_in_reset``        ``rst_n`` and with ``rst_n`` rising in the read's address
                                                                     phase
   ===  ==========================  ===============================  ==========================================================  ========

4 Not run or not covered
========================

Two mutants survive the mutation checks. At the top, bit 7 of a counter
bank entry's merged drop count stuck at 0 is shown unreachable by the proof
of ``make proofs``, under the assumptions that the proof states. In the
partition, the lost reset of ``head_in``'s ``run`` register changes only
``desc_data`` while ``desc_valid`` is 0, which the interface leaves
undefined. The proof files for this second survivor are in
``tests/proofs``; ``make proofs`` runs ``head_in_raw`` and ``make
proof-status`` the other two (section 6).

The benches found two errors in the interface specification, which has
since been corrected. In section 4.5 a window write reached copy A on the
5th edge after its slot edge, so a head accepted on the slot edge would
have read the old LAPN. The design gives it the new LAPN, and the text now
has the write reach copy A on the 4th edge. In R12 row 3 was checked for
its order only, and it now pins that edge. In section 6 counter reads were
exact after 160 idle cycles, counting the 64 updates that the credits allow
in flight and none of those waiting in the ports' update FIFOs. A trial of
the burst of row 4 was exact only 185 cycles after the last result, and the
bound is now 300 cycles with no head or verdict accepted. In copies of
``top:meetings`` that read the burst's counters 200 cycles after the last
head or verdict, the first count read was still short by one, both in
Verilator and in the four-state simulator.

Until R12 the workload runs, ``top:stalls``, ``top:resets`` and
``top:ahb_errors`` read the counters 100 cycles after the last result,
earlier than section 6 allows. Their drain now waits 300 cycles, so every
exact counter read of the top bench follows 300 cycles in which the ports
accepted nothing.

In R12 every power-up reset was longer than its minimum, so gate-level
simulation from random start states met no reset of minimum length.
``top:meetings`` starts with both resets at their minimum length, and R13's
gate-level simulation passed it on both netlists from three random starts
and from all ones. The four-state simulation did not run in R12. It is now
``check-four-state`` of ``make checks``, which ``make signoff`` runs, and it
passed in R13. Its bad case ``check-four-state-bad`` runs in ``make
checks-bad``. The unit test, the proofs and the protocol models are not
part of ``make signoff``. The unit test ran on the clone of run R14 (commit
83a4621) after it and passed all three seeds. The proofs and the models ran
on the clone of run R18 (commit 7e95fc7) after it: ``bound_128`` and
``bound_32`` passed by k-induction, ``reach_24`` found its trace of 24
merged drops at step 157 as it must, and the three Murphi models found no
error (4.2, 13.4 and 1.9 million states). The depth runs are not part of
``make signoff`` either. On the clone of run R18 every run at depths 4, 8
and 16 passed, as on commit fefd9af. The three builds took the compiler
most of the 167 minutes of that run, beside the sign-off runs. No run
reads a stash entry that a reset left unwritten.

A head with PN field 0 under suite 0 or 1 must not read the window, and
that read would leave no trace at the ports, so no run can check it. The
runs check that such a head gets no descriptor, sends no counter update
and leaves its SA's window as written. The LAPN cases with a low half of 0
and with an all-ones upper half are met only in ``port:pn_zero``. Its pairs
of row 8 are counted from acceptance edges four apart, where the design
specification places parse and stage 5, and its bursts also put malformed
heads one to seven edges behind a PN-0 drop.

5 Release 1.4: register file clock gates
========================================

Commit e26d975 clocks each register file pin through a ``clock_gate``
enabled by the pin's own enable, with ``scan_en`` as the gates' test
enable. The figures of this section were measured on commit e26d975's RTL
(the later commits up to f30ecc2 change only its comments), and the release
run R22 measured the same coverage and mutation figures at both levels of
both grades. Every run of both benches
passed: the partition's twelve with head and verdict rates of 100% and a
lookup latency of 9 cycles, the top's eleven with update rates of 3.246
(3.201 to 4.000) and a lookup latency of 9 cycles.

The proof ``regfile_gate`` in ``tests/proofs`` compares the gated wrapper,
read with ``clock_gate`` and the models ``fakeregfile_64x64`` and
``ICGx8DC_ASAP7_75t_R``, against release 1.3's wrapper, kept as a
proof-only copy in which both clock pins run on ``clk``. It runs with
clocks as signals: ``clk`` is a free input and the gate's latch is open
while ``clk`` is low. From any common start, with ``clk`` low until its
first rising edge and both macros alike, the read data and all 64 rows of
the two macros are equal in every step. ``gate_scan_low`` (``scan_en`` 0)
and ``gate_scan_free`` (``scan_en`` free) passed by k-induction of depth 4,
in 12 and 11 minutes. ``gate_wrong_enable`` puts the read gate on
``write_enable`` and passes when the proof fails: it found the difference
in step 1, a read with ``read_enable`` high and ``write_enable`` low. The
three tasks ran on their own on the release RTL, and ``make proofs`` runs
them after the counter bank's tasks, about 25 minutes more.

A mutant that ties a gate's enable or test enable high clocks a register
file whose own enable is still low, which changes power only (finding H3
of the design review). Such mutants are listed as equivalent. The top's
draw held one, survivor 14, ``result_bank_write[3]`` stuck at 1 at the
write gate of ``u_win_a3`` in port 2. The partition's draw held two other
gate mutants, a write gate's clock stuck at 1 and a read gate's enable
inverted, and the bench caught both. The other survivors are those of R13.

.. table:: Coverage and mutants, commit e26d975

   =============  ==================  ==================  =============================  ========================
   Level          Lines               Branches            Mutants, all                   Mutants, control
   =============  ==================  ==================  =============================  ========================
   ``msrx_port``  99.4% (499 of 502)  99.5% (212 of 213)  30 of 30, 1 proved equal       19 of 20
   ``msrx_top``   99.0% (822 of 830)  98.6% (353 of 358)  28 of 30, 1 equal by H3        20 of 20, 1 proved equal
   =============  ==================  ==================  =============================  ========================

In release 1.4, with the gate wrapper and its model in their file lists,
the proofs of ``head_in_run.sby`` did not run (section 6 gives release
1.5's): without clocks as signals the gated
clocks stop them at elaboration, and with them ``head_in_raw`` reached 13
of its 32 steps in 10 minutes. The survivor they cover is unchanged.

6 Release 1.5: power at line rate and the head_in proofs
========================================================

Release 1.5 changes no RTL and no bench. Its sign-off takes power and drop
over the traffic phase of each level's workload run, which the locked
benches do not mark. ``tests/power_window/window_tb.sv`` instantiates a
level's bench unchanged and watches from outside it the head and verdict
handshakes, the register files' gate enables and the counter SRAMs'
enables; ``check-power-window`` runs it in Verilator with each power run's
plusargs and holds the sign-off configurations to the measured window
(signoff checks document, section 2.7). Each of its four runs ended at the
same time as run R22's activity run of that level and grade. The same
monitor in the four-state simulator ended the window 5 cycles earlier at
the top and the partition run 321 cycles later: its random draws differ
from Verilator's, and the sign-off runs the bench in Verilator, so the
check does too.

The proofs of ``head_in_run.sby`` read release 1.3's ungated register
file wrapper again, in both copies. The ground is the gate proof of
section 5: from any common start, the gated wrapper with the gate and
macro models gives the same read data and the same rows as release 1.3's
wrapper in every step, with ``scan_en`` 0 and free. The proof file states
this ground beside the files it reads. On the release commit (run R23, ``make release``),
``make proofs`` passed every task: ``bound_128`` and ``bound_32`` by
k-induction, ``reach_24`` found its trace at step 157, ``gate_scan_low``
and ``gate_scan_free`` passed by k-induction in 8 minutes each,
``gate_wrong_enable`` failed in step 1 as it must, and ``head_in_raw``
found the lost reset's difference at step 10 in 17 seconds, on
``desc_data`` while ``desc_valid`` is 0, as in release 1.1.
``head_in_valid`` (data compared only with its valid, to depth 24) and
``head_in_prove`` (the same without a bound) ran side by side in ``make
proof-status`` for 60 minutes: ``head_in_valid`` had completed step 13 of
24 and ``head_in_prove`` had reached frame 23, both undecided, which is no
pass. Neither has ever finished, and
the survivor that they cover stays listed.

7 Release 1.6: the head_in proofs on the run register's cone
=============================================================

Release 1.6 changes no RTL and no bench; the partition's clock entry is a
layout change, and the benches and gate-level runs of ``make signoff`` and
the sign-off command cover it as before.

The unbounded ``head_in_run`` proofs never finished on the whole
partition, so ``tests/proofs/head_in_cone.sby`` takes the same two copies
(with and without the reset of head_in's ``run`` register, on release 1.3's
ungated register file wrapper as in section 6) on a smaller cone. The two
copies differ in ``run`` for exactly one cycle, the one after a reset edge
that found ``stall_held`` low, and every valid bit is 0 in both copies in
that cycle. Only ``head_in``, ``sectag_parse``, ``sc_lookup`` and
``replay_check`` read ``run``, and the descriptor queue stays in the cone
because it loads ``desc_entry`` into ``desc_data`` without a write.
``replay_update`` (with the fence table and the eight window macros),
``cnt_send`` and ``port_regs`` are replaced by stand-ins whose outputs are
free inputs shared by both copies, and which give for comparison the cone's
signals as the real unit reads them (``lookup_read_sa`` only under
``lookup_read_enable``, ``late_sa`` only under ``late_valid``). Every
signal that these units feed back into the cone comes from a register, so
equal states and equal compared signals stay equal from cycle to cycle,
and the result carries over to the whole partition. The ``prove`` task
also compares the control state, each stage's data while its valid bit is
set, ``run`` outside the one quiet cycle, the macro read data registers and
the queue entries.

.. table:: head_in cone proofs

   ======================  =========================  ==========  ==============================================
   Task                    Engine, depth              Wall time   Result
   ======================  =========================  ==========  ==============================================
   ``head_in_cone_prove``  smtbmc z3, k-induction to  31 s        passed: the induction step closed at 2 steps
                           depth 8                                and the base case passed to step 7
   ``head_in_cone_valid``  abc bmc3, 24 steps         75 min      undecided: step 14 of 24 completed after
                                                                  28 minutes, step 15 not finished when the
                                                                  run was stopped, which is no pass
   ======================  =========================  ==========  ==============================================

Each check was seen to fail on a bad input, on copies outside the
repository. With the reset of ``replay_check``'s valid register removed,
``valid`` failed at step 10 (a reset while a head sat in stages 6 and 7,
after which ``desc_write`` differed), and ``prove`` failed in its base case
at step 8 with a depth of 12 (at depth 8 it gave no answer, which is no
pass). With ``run`` compared without the quiet condition, ``prove`` failed
at step 1. ``head_in_cone_prove`` runs in ``make proofs``; the original
``head_in_valid`` and ``head_in_prove`` stay in ``make proof-status``, and
both, with ``head_in_cone_valid``, stay listed as undecided.

The proof has these weaknesses. The cut rests on a reading of the left-out
units' RTL, what they read from the cone and how, which no tool checked; a
change to ``replay_update``, ``cnt_send``, ``port_regs`` or their ports
requires ``head_in_cone.sv`` to be read again. As in ``head_in_run``, the
base case and the bounded check start every register at zero; the
induction step is not limited to that. The stand-ins allow any output
sequence, which is sound but may be why the bounded task is slow. While
the cone proof was written it was found that ``head_in_run.sby`` never
drives the macros' free read data: its ``prep`` ties the undriven
``free_data`` to x and ``setundef -zero`` then makes it 0, so every macro
read in ``head_in_raw``, ``head_in_valid`` and ``head_in_prove`` returns 0,
against what ``head_in_run.sv`` says. Those tasks are unchanged and this is
listed as a weakness; ``head_in_cone.sby`` exposes the free inputs before
``prep``.

8 Release 1.7: register port and replay window
==============================================

Release 1.7 changes the RTL of both levels (interface specification,
sections 4.2, 4.4 and 5.1), and each change has a test in the project's
benches that failed on release 1.6 and passes on release 1.7. Those tests
are listed below.

.. table:: Tests of release 1.7

   ===========================  ============================  ===================================================
   Behaviour                    Run                           Test and first failure on release 1.6
   ===========================  ============================  ===================================================
   A timed-out transfer is      ``top:repairs``               ``clk`` stopped in the answer cycle of a ``CTRL``
   still performed                                            read (ten stop points), a ``REPLAY_WINDOW`` write
                                                              that times out lands once ``clk`` runs 1 to 10
                                                              ``hclk`` cycles later; two writes timed out with
                                                              ``clk`` stopped leave the second value; a
                                                              timed-out low-half read (``WINDOW``, ``KEY``)
                                                              still loads the held high half. Release 1.6 read
                                                              back the old value (d7b2a158 expected, 055d1d59
                                                              seen)
   Key and policy reads within  ``port:tables`` (seeds 2, 3)  96 low-half reads with the queue at its mark
   16 cycles                    and ``top:repairs``           under alternating and random ``desc_ready``, each
                                                              answered within 16 cycles with the right data;
                                                              eight ``KEY`` reads at each port while its
                                                              ``mac_head_ready`` alternates answer OKAY, then
                                                              36 ``KEY`` and ``POLICY`` reads at each port with
                                                              heads in every cycle (or at 80%) and
                                                              ``desc_ready`` high always or at random (55 to
                                                              77%), each answered OKAY with the right data and
                                                              every descriptor checked. Release 1.6 gave no
                                                              ``cfg_done`` within 16 cycles, and ERROR after 38
                                                              ``hclk`` cycles at the top; it passed the reads
                                                              under a running lookup, which stand for the
                                                              slot's hold and repeated request
   The window's end at 2^64     ``port:review``,              SA 5 (suite 2) from ``WINDOW`` 0xFFFF_FFFF_FFFF_FFF0
                                ``top:repairs``               and all ones: the frame with XPN 2^64 - 1 is
                                                              released, every later frame of the SA is dropped
                                                              until a window write, and ``WINDOW`` reads all
                                                              ones; then each of the 256 SAs in turn reaches
                                                              its end, a frame of another SA is released, and
                                                              the replay is still dropped. At the top, at each
                                                              port, every SA of an XPN SC (135 in all) reaches
                                                              its end from 2^64 - 16, all ones or a random
                                                              value below: its replay right behind it passes
                                                              the lookup and is discarded at its verdict, a
                                                              head of another SA is released, a later head is
                                                              late at the lookup, ``WINDOW`` reads all ones,
                                                              and a window write installs the SA again, with
                                                              every counter read back. Release 1.6 released
                                                              the replay (``res_accept`` 1), at the partition
                                                              and at the top's port 0
   ``STATUS`` read behind a     ``top:repairs``               a write of 1 to ``STATUS`` followed in its data
   write of 1                                                 phase by a read of ``STATUS`` reads 0, with no wait
                                                              state. Release 1.6 read 1
   A kept request and a bus     ``top:repairs``               a ``REPLAY_WINDOW`` write kept behind a stopped
   reset                                                      ``clk`` is not performed after ``ahb_hresetn``
   ===========================  ============================  ===================================================

The tests of the sweep of every SA, of the key reads at every port and of
the bus reset, and at the top those of the window end and of the reads
under a running lookup, were added after the partition's and the top's mutation runs
on the first test set left survivors in the window end bits' write, in
port 2's slot request and ``run_next``, in port 2's late check, and in
the kept request's reset (runs R26 and R27). The top bench now has twelve runs, its limit. Each part of ``repairs`` but
the reads under a running lookup was seen failing on release 1.6 with the
parts before it left out, since the run stops at its first failure; the
reads under a running lookup pass on release 1.6. ``head_in_cone.sv`` was read again for the
new ports: ``replay_check`` now reads the window end bit from
``replay_update``, a register output that the stand-in drives freely, and
``sc_lookup`` reads ``head_in``'s stage 1 valid and ``mac_head_ready``,
which lie inside the cone. The proof compares the end bits of stages 7 and
8, drops the removed retry counter, and ``head_in_cone_prove`` passed.

These weaknesses stay. At the partition only the alternating pattern (and
at seed 3 one random pattern) fails on release 1.6: in the plain random
phases the slowest read of release 1.6 took 15 cycles, inside the bound,
and the test demands 16 cycles, not the 8 that release 1.7 gives. The new
tests run at ``DESC_DEPTH`` 16 only, since the bench takes no parameter,
and ``bench-depths`` runs only the workload and stall runs at other
depths. No test makes a third transfer time out while two are held, the
case in which a transfer is not performed. The row of section 6 of the
interface specification for ``CTRL`` or ``REPLAY_WINDOW`` writes against
heads and verdicts has no test: the partition bench writes these
registers only with the lookup drained.
The top bench ends the window of one SA of each XPN SC at each port (about
34 of 256), so the top's mutation draw of run R27 left survivors in single
rows of the end bits' write at ports 0 and 2 (survivors 28, 94 and 102),
and in port 2's slot request hold and ``run_next`` (survivors 4 and 95),
whose same changes at every port fail the top bench at port 0. A clock
gate forced open (survivor 15, possibly equivalent; no proof was run), a
counter bank's drop sum past 127 (survivor 24) and a kept request's bus
reset (survivor 106) also survive. The tops catch 26 of 30 and 16 of 20,
at the bars (run R27's record); the partition bench catches every drawn
mutant of the port's units.

9 Release 1.9: STATUS during the port reset
===========================================

Release 1.9 changes the top's RTL (``ahb_slave``), and its test in the
top bench failed on release 1.8 and passes on release 1.9.

.. table:: Test of release 1.9

   ===========================  ============================  ===================================================
   Behaviour                    Run                           Test and first failure on release 1.8
   ===========================  ============================  ===================================================
   ``STATUS`` read in the data  ``top:repairs``               ``rst_n`` falls just after an ``hclk`` edge; from
   phase of a write while                                     8 cycles on, writes of 1, 0 and 1 to ``STATUS``,
   ``rst_n`` is in effect                                     each with a read in its data phase, a read one
                                                              cycle later, and a last write of 1 whose read's
                                                              address phase is the ``hclk`` cycle in which
                                                              ``rst_n`` rises; every read expects 1. Release 1.8
                                                              read 0 behind the first write of 1, and, in a run
                                                              with only the last pair, behind the write as
                                                              ``rst_n`` rises
   ===========================  ============================  ===================================================

Both failures on release 1.8 were seen in a simulator build of the top
bench on release 1.8's RTL; the run stops at its first failure, so the
run with only the last pair used a copy of the bench with the earlier
pairs left out. The write of 0 and the read one cycle later were not run
on release 1.8 on their own.
