..
   ----------------------------------------------------------------------------
   r08_top_signoff.rst
   First full sign-off of the top level
   ----------------------------------------------------------------------------

R08 First full sign-off of the top
==================================

The first whole ``signoff run signoff/msrx_top.toml`` ran on the layouts of
commit 5b9c4ba with the partition's grid of R06. It passed 24 checks, among
them DRC (1,893 s, 36 windows), LVS, routing, crossings, gate-level
simulation, coverage and the bench, and failed six.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 230 s
           fail hold/shift/FF: -0.002069 ns (at least 0),
                bus_rst_hclk_n$_DFF_P_/QN to u_bus_reset_sync.stage1$_DFF_P_/D
   ERROR power        0 of 1 items passed, 686 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
                with a power above zero
   ERROR ir           0 of 1 items passed, 686 s
   FAIL  mutants      1 of 2 items passed, 1691 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       0 of 1 items passed, 0 s
           fail msrx_port: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_update_rate=3.246 bench_lookup_latency=9 synth_cells=18492
            core_area_um2=1.2371e+05 setup_slack_ns=0.031552 hold_slack_ns=-0.002069

The hold miss lies on the bus reset's crossing in shift mode, where one test
clock drives both domains. The functional constraints exempt that crossing
from hold, and the flow repaired only under them. The tree stage now also
repairs hold under the shift constraints (commit ee56420).

The power and drop checks cannot run at the top. The locked top limits give
a macro power for ``fakeregfile_64x64``, but every register file lies inside
the partitions, which are hardened blocks, so none is a macro of the top
layout. The partition's own run takes them at 1.2 mW each. The item stays
open with that reason.

The mutation survivors were a lost reset in a fence table, a table read slot
under traffic, a port credit inverted, a merged drop count of 128 or more, a
fence entry address bit and a window read that also writes. The top bench
gains checks for them. The levels check needs a whole passing run of the
partition on the same GDS, which follows in R09.
