..
   ----------------------------------------------------------------------------
   r06_port_power_grid.rst
   Partition power grid against its drop share
   ----------------------------------------------------------------------------

R06 and R07 Partition power grid
================================

The partition's share of the 3% static drop is 1.0%. R05 read 1.53% on VDD
and 1.02% on VSS at 89 mW (typical corner, workload activity, 1.2 mW per
register file), with the worst points on the window stacks.

R06 gave each register file its own M5 straps every 1.35 um, joined to its
M4 rails and to the core's M6 straps. The worst point moved off the macros.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 242 s
           fail drop/VDD: 1.1126 % (at most 1), 7.79 mV at clkbuf_leaf_172_clk (65.988, 71.01)

The remaining drop lay in the M1 and M2 rails between core straps 5.4 um
apart, under the dense logic between the stacks. R07 halves the partition's
M5 strap pitch to 2.7 um. That took 33 ps of setup slack from the flow's
figure (+61 to +28 ps), since M5 carries the vertical signal wiring.
