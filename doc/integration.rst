..
   ----------------------------------------------------------------------------
   integration.rst
   Notes for chip integration
   ----------------------------------------------------------------------------

=========================
MSRX integration notes
=========================

1 Placement in the chip
=======================

MSRX is delivered as one hard block, ``msrx_top``, with the four port
partitions inside it. Its outline is an L: a 2:1 rectangle less its upper
right quarter, which is left for the AES-GCM engines. The pin sides are
listed below.

.. table:: Pin sides

   ======================================  ====================================
   Pins                                    Edge
   ======================================  ====================================
   ``macN_head_*``                         outer long edge, below partition N
   ``gcmN_*`` of ports 2 and 3             horizontal notch edge
   ``gcmN_*`` of ports 0 and 1             vertical notch edge
   ``ahb_*``                               outer short edge
   ``clk``, ``hclk``, ``rst_n``, scan      outer edge of the short arm
   ======================================  ====================================

Pins on the two notch edges stand 0.192 um inside the notch, and every other
pin lies wholly inside the die. The block routes signals up to M7. M8 and M9 carry the power mesh, which the
chip feeds at the bump sites given in the floorplan document.

2 Clocks and resets
===================

``clk`` is the MAC's 1.0 GHz clock and must be the clock of the MAC and of
the engine interfaces, because the head, descriptor, verdict and result ports
are timed against it with the budgets of the interface specification.
``hclk`` may have any phase and frequency up to 500 MHz.

The MAC and the engine must be reset together with ``rst_n``. A verdict for a
descriptor issued before the reset cannot be recognized after it. The
minimum reset lengths are 16 ``clk`` and 4 ``hclk`` cycles for ``rst_n`` and
4 ``hclk`` cycles for ``ahb_hresetn``. After ``rst_n`` rises the ports accept
heads within 8 cycles, and the counters are cleared and credits returned
within 140 cycles.

3 Result stream
===============

Each port gives one result per verdict, 4 cycles after the verdict is
accepted, with no ready signal. The frame buffer that holds frames for the
engine must release a frame only when its result has ``res_accept`` set, and
must take one result per cycle. A discarded frame was late (a replay that
passed the lookup's early check), failed authentication, or belonged to an
SA that was re-installed while it was in flight.

4 Software
==========

Software installs an SC by clearing its row or stash valid bit, writing key
and policy, and setting the valid bit again. It re-keys an SA by writing its
window, which opens a fence. At most four fences are active per port, and a
window write beyond that answers ERROR, to be retried once ``FENCE_STATUS``
shows a free entry. Counter reads are exact once the ports have been idle for
160 cycles.
