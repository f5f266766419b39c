..
   ----------------------------------------------------------------------------
   r04_route_to_gds.rst
   Both levels routed to GDS
   ----------------------------------------------------------------------------

R04 Route to GDS
================

Both levels were taken through global and detailed routing, fill and the GDS
merge, with no global-route overflow and no router violation.

.. table:: R04 figures from the flow

   =========  ================  ========  =========  ======  ========
   Level      Stage             WNS (ps)  Hold (ps)  Util.   Run time
   =========  ================  ========  =========  ======  ========
   port       global route      +56       +10.0      55%     5 s
   port       detailed route    +73       +9.0       --      5 s
   port       final             +72       +9.0       55%     3 s
   top        clock tree        +3.9      +15.0      41%     13 s
   top        global route      +40       +15.0      42%     7 s
   top        final             +42       +9.2       42%     4 s
   =========  ================  ========  =========  ======  ========

Four causes were found and fixed on the way.

* The layout picture showed M6 overflowing along the window stacks. The
  register files block M1 to M4, so read data crossing a stack has only M6.
  Turning the stacks so that copy B faces the middle halved that traffic,
  and routing keeps back 20% of capacity (10% on M6).
* The detailed router could not reach 1,872 register-file pins because the
  macros were off the routing tracks. Macros and partitions are now placed
  on the track pitch.
* Abutted SRAMs at the top broke M4 spacing. They now stand 2.16 um apart.
* In shift mode one test clock drives ``clk`` and ``hclk``, and the ``hclk``
  tree was about 350 ps shorter, which missed hold on 90 crossing paths at
  sign-off. The ``hclk`` root now gets 11 delay buffers and lands 1 ps after
  ``clk``.

The top's clock balance holds each partition's clock pin arrival plus its
internal latency from its slow view (about 198 ps) within 15 ps of the top
registers' mean arrival. Partial sign-off runs (layout and timing checks
only) passed placement, macros, grid, routing, DRC, LVS, slack, clocks and
electrical at both levels.
