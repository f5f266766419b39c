..
   ----------------------------------------------------------------------------
   r12_clean_signoff.rst
   Sign-off of both levels from a clean checkout
   ----------------------------------------------------------------------------

R12 Sign-off from a clean checkout
==================================

``make signoff`` ran on a fresh clone of commit 25e3a6f with an empty build
folder and ``THREADS=8``: synthesis of both levels, the layout of both
levels to GDS, the sign-off command at each level and the project's own
checks. It took 46 minutes and ended with exit status 0. Both levels give
SIGNOFF PASS and every own check passes, so the design is signed off.

.. code-block:: text

   msrx_port
   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 109 (control): rtl/port/head_in.sv:65: ... in the logic of u_head_in.run
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS msrx_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   msrx_top
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 23 (all): rtl/top/cnt_bank.sv:79: bit 7 of 'entry_drop[e] + ...' stuck at 0
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS msrx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   flat_timing: slack in ps, flat design against the top alone on partition views
     mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  top setup  top hold   source
     func   SS           27.3        0.0      29.8       0.0       26.9      34.8  signoff
     func   FF          220.7        0.0       8.7       0.0      236.7      14.0  signoff
     shift  SS         4535.3        0.0      13.3       0.0     4575.3      11.4  signoff
     shift  FF         4720.7        0.0       8.7       0.0     4736.4      20.0  signoff
   drop_sum: worst drop per rail in % of 0.700 V, limit 3.0% for the sum
     VDD       0.594%   1.181%   1.776%  u_cnt_bank1.u_sram.u_macro at (188.0, 159.8) um
     VSS       0.548%   1.033%   1.581%  u_cnt_bank5.u_sram.u_macro at (224.2, 159.5) um
   make checks: 8 passed, 0 failed

The first clean run, on commit 6536e96, failed at the top: its synthesis
ran before the partition's views existed, so the partition was an untimed
black box there (18,440 cells against 18,480), and the layout missed setup.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 87 s
           fail setup/func/SS: -0.064879 ns (at least 0), gcm2_desc_ready to u_port2/desc_ready;
                2 of 9589 endpoints miss, by 0.1248 ns in all
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL msrx_top (not signed off): 28 passed; failed: slack, record

Commit 25e3a6f writes the views before the top is synthesized. The figures
of this run equal those of R11 at both levels, and the five worst flat
endpoints below are the same in both builds, since both now start the top
from the same synthesis.

.. image:: images/r12_msrx_top.png
   :alt: Routed msrx_top, run R12

1 Mutation survivors
====================

The benches gained two runs after R11. The top's ``drop_carry`` takes every
port's no-SC and malformed counts across bits 15 and 16 at one head a
cycle, and catches the mutant on bit 15 of ``NO_SC_COUNT``. The partition's
``reset_phases`` resets the port after each of 20 consecutive edges of a
head sequence and behind a full queue, and checks the MAC's and the
engine's side after the release. It was seen failing on a copy of the RTL
whose descriptor queue keeps its pointers and count through a reset
(``phase 0 behind a full queue: ready still low after edge 2 of the
release``).

.. table:: Surviving mutants

   =====  ==========================================  ================================================
   Level  Mutant                                      Finding
   =====  ==========================================  ================================================
   top    bit 7 of a bank entry's merged drop count   cannot be reached: a k-induction proof on
          stuck at 0                                  ``cnt_bank`` (``make proofs``, 9 minutes) shows a
                                                      pending entry merges fewer than 32 drops, under
                                                      the stated assumptions of updates only after the
                                                      clear and one counter read at a time; a trace
                                                      reaches 24
   port   reset of ``head_in``'s ``run`` register     changes only ``desc_data`` while ``desc_valid``
          lost                                        is 0, which the interface leaves undefined
                                                      (bounded comparison, step 10); with data
                                                      compared only under its valid, no difference
                                                      in 12 cycles, and no unbounded result
   =====  ==========================================  ================================================

No run takes a port's head counters (``NO_SC_COUNT`` and the others) past
bit 16, since bit 31 would need 2^31 heads and these registers are read
only. The per-SA OK and drop counters are counted across 2^32 by the unit
test ``make unit`` (three seeds pass), which preloads a counter row in the
memory model; it reaches into the design, so it stands outside the sign-off
bench.

The message of commit 6536e96 says that no port-visible difference was
found for the second survivor. The bounded comparison in ``tests/proofs``
found the ``desc_data`` difference afterwards, as the table says.

2 Worst flat paths
==================

The binding margins are those of the flat check, which links the top with
its four partitions and each copy's extracted parasitics. The five worst
endpoints of each mode, corner and side are listed below (from
``build/checks/flat/worst_paths.csv``). The four partition copies give the
same path inside each copy, so a path with ``N`` stands for all of them
where they tie. The top-alone figure beside each group is the worst slack of
the same check's run of the top on the partition's Liberty views (sign-off's
own top run reads +26.9 ps setup at SS and +14.0 ps hold at FF in function
mode).

.. table:: Five worst flat endpoints of each mode, corner and side, slack in ps

   ==================  =========  ====  ==================  =========================================  ==========================================  =========================================================================
   Mode, corner, side  Top alone  Rank  Flat (ps)           Start                                      End                                         Limited by
   ==================  =========  ====  ==================  =========================================  ==========================================  =========================================================================
   func SS setup       +26.5      1     +27.3               ``gcm3_desc_ready``                        ``u_port3/u_desc_queue.stored[4]``          the 0.35 ns input budget of the engine ports, then the queue's full logic
                                  2     +35.0               ``gcm3_desc_ready``                        ``u_port3/u_desc_queue.count[4]``           as rank 1
                                  3     +38.1               ``u_cnt_bank0.lock_row[1]``                ``u_cnt_bank0.lock_row[3]``                 row compare of the bank's read lock
                                  4     +40.6               ``u_cnt_bank0.lock_row[1]``                ``u_cnt_bank0.lock_row[4]``                 as rank 3
                                  5     +48.2               ``gcm2_desc_ready``                        ``u_port2/u_desc_queue.stored[4]``          as rank 1
   func SS hold        +34.6      1-4   +29.8               ``u_portN/u_replay_update.cfg_wdata[10]``  ``u_portN/...cfg_wdata[13]/SI``             scan neighbours inside the partition
                                  5     +30.2               ``u_port0/u_desc_queue.count[0]``          ``u_port0/...entries[11][79]/SI``           as rank 1
   func FF setup       +215.7     1     +220.7              ``u_port3/...delayed_lapn[34]``            ``scan_out[30]``                            half-period output budget of the scan ports
                                  2-5   +233.7 to +239.3    ``u_port3`` chain ends                     ``scan_out[32]`` to ``[39]``                as rank 1
   func FF hold        +13.7      1-4   +8.7                ``u_portN/u_replay_update.cfg_wdata[10]``  ``u_portN/...cfg_wdata[13]/SI``             scan neighbours, hold buffers at the partition's margin
                                  5     +8.9                ``u_port2/...result_lapn_a[29]``           ``u_port2/...v3_pn[29]/SI``                 as rank 1
   shift SS setup      +4533.2    1     +4535.3             ``u_port_reset_hclk_sync.stage3``          ``scan_out[47]``                            output budget of the scan ports at the 10 ns shift clock
                                  2-5   +4553.8 to +4564.9  partition chain ends                       ``scan_out[12]`` to ``[33]``                as rank 1
   shift SS hold       +11.2      1     +13.3               ``ahb_haddr[14]``                          ``u_ahb_slave.request_addr[12]``            bus inputs at zero minimum input delay
                                  2-4   +17.7 to +21.1      ``ahb_hwdata[28]``, ``ahb_haddr[5:4]``     ``u_ahb_cdc.held_wdata``, ``request_addr``  as rank 1
                                  5     +22.1               ``u_ahb_cdc.held_rdata[10]``               ``u_ahb_slave.hrdata[10]``                  short ``hclk`` register path
   shift FF setup      +4714.1    1-5   +4720.7 to +4739.3  ``u_port3`` chain ends                     ``scan_out[30]`` to ``[39]``                as in func FF setup
   shift FF hold       +19.3      1-5   +8.7 to +8.9        partition scan neighbours                  ``.../SI``                                  as in func FF hold
   ==================  =========  ====  ==================  =========================================  ==========================================  =========================================================================

The setup margins at SS are set by the engine ports' input budget and by
the counter bank's lock compare. The hold margins at FF are set by scan
shift paths inside the partition, the same +8.7 ps that the partition's own
run reads. The top alone does not see paths inside the partition, so its
hold figure is about 5 ps better than the flat one, and the flat figures are
the binding ones.

