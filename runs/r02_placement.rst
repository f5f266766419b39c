..
   ----------------------------------------------------------------------------
   r02_placement.rst
   First placement and clock tree of both levels
   ----------------------------------------------------------------------------

R02 and R03 First placement and clock tree
==========================================

The partition core was re-derived from the first synthesis as 99.4 by
108 um. It placed at +61 ps and kept +46 ps after the clock tree, with hold
at +0.7 ps. The top placed at -8 ps and fell to -44 ps (TNS -358 ps) after
the tree.

Every failing top path ran to or from a scan port. The partitions' scan and
side pins sat at their bottom-left corners, up to 400 um from the top's
scan pins on the short arm, and the 500 ps scan budget did not cover the
wire. The fix in R04 moved the partition's scan pins to the left end of its
top edge, nearest the top's scan pins, with the budgets unchanged.

The picture of R02 also showed the partition's second replay column empty,
because the placer drew that logic to the middle of the core. R04 turned
the window stacks so that copy B faces the middle.

The hold repair margins were written as 0.01, which the tool reads in ps,
so they were in effect zero. R04 sets 10 ps of setup margin everywhere and
10 ps (partition) and 15 ps (top) of hold margin.
