..
   ----------------------------------------------------------------------------
   r05_port_signoff.rst
   First full sign-off of the partition
   ----------------------------------------------------------------------------

R05 First full sign-off of the partition
========================================

The first whole ``signoff run signoff/msrx_port.toml`` on commit 5b9c4ba
passed 26 checks and failed three. The report ends as follows.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 597 s
           fail drop/VDD: 1.5343 % (at most 1), 10.7 mV at u_replay_update.u_win_b1.u_macro
           fail drop/VSS: 1.0216 % (at most 1), 7.15 mV at u_replay_update.u_win_a3.u_macro
   FAIL  gatesim      8 of 18 items passed, 628 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
                BENCH FAIL: read of word 402: 2b770b7d, expected 00000000
   PASS  mutants      2 of 2 items passed, 650 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_lookup_latency=9 bench_head_rate_pct=100 bench_verdict_rate_pct=100
            synth_cells=16015 core_area_um2=10731 power_mw=89.448 setup_slack_ns=0.080023
            hold_slack_ns=0.008877

Word 0x402 is the window of SA 1, which that run never wrote. The window
memory is not reset, so its contents are undefined, and the gate-level runs
start from random memory. The bench had taken every unwritten window as 0.
It now checks only windows written since the start of the run. The design
was not changed.

The drop was highest at the window stacks, which take their supply through
the macros' M4 rails from M5 straps 5.4 um apart. R06 adds the macro straps.

Before this run, the mutation check had failed with no mutant on: the RTL as
the open synthesis front end reads it gave a wrong descriptor from the
first head. A comparison of the SC lookup in both readings, with random
stimulus, located the fault in the row valid and stash writes at a variable
part-select, which landed in word 0 only in that reading (its netlist shifts
by a negative amount). Commit 127db60 spells those writes and the SA byte
selects out over constant indices. The two readings then agreed over 3,000
random cycles, and the check passed with one survivor in control logic (a
reset stuck at 1 in the fence table, in the logic of ``u_head_in.run``).
