..
   ----------------------------------------------------------------------------
   r01_first_synthesis.rst
   First synthesis of both levels
   ----------------------------------------------------------------------------

R01 First synthesis
===================

Both levels were synthesized at SS with LVT, RVT and SLVT cells and the
clock at 1.0 GHz. The synthesis estimate met the clock at both levels. The
first count of the partition was 13,792 cells at ``DESC_DEPTH`` 8, against
the planned 22,000, and the top had 18,519 of its own cells (its eight
SRAMs included, partitions as black boxes) against 16,000.

The depth was then swept on a copy of the RTL to bring the partition nearest
its planned size.

.. table:: Partition cells against queue depth (R01 RTL)

   ==========  ======  ======  ======  ======  ======  ======  ======
   Depth       4       6       8       10      12      14      16
   ==========  ======  ======  ======  ======  ======  ======  ======
   Cells       12,278  12,807  13,397  13,827  14,825  15,380  15,875
   ==========  ======  ======  ======  ======  ======  ======  ======

Depth 16 is nearest, and commit 6c72b77 sets it. On the final RTL the
partition synthesizes to 16,027 cells (4,257 registers), 27% under the plan.
The design was not padded to reach the figure. The routed partition holds
22,382 standard cells once scan, taps, the clock tree and repair are added.
The SLVT share was 2.0% in the partition and 1.4% at the top.
