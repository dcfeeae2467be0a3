Run 5: clock tree and routing of the top
========================================

The top of run 3 was taken on the routed tile's views through its clock tree and routing, from commit 1442357.
The figures are the flow's own, with both corners loaded and its extraction, and clock times are SS midpoints.

====================== ================= ================= =============== =============== =====================
stage                  SS setup / hold   FF setup / hold   top flops       tile clock pins skew, both levels
====================== ================= ================= =============== =============== =====================
tree, before repair    -125.8 / -15.7    +187.5 / -38.6    480 to 539 ps   354 to 374 ps   58.8 ps
tree, repaired         +10.7 / +29.4     +219.7 / +10.0    479 to 539 ps   354 to 374 ps   60.2 ps
global route, repaired +38.0 / +38.9     +225.2 / +10.6    499 to 571 ps   371 to 393 ps   71.8 ps
routed, extracted      +51.7 / +36.4     +233.0 / +10.5    446 to 501 ps   326 to 343 ps   56.7 ps
====================== ================= ================= =============== =============== =====================

Tile flops are counted at the tile clock pin plus 147 ps, the tile's mean flop arrival in its slow view.
The latest flop is 502 ps from the corner pin, under the 600 ps limit, and the mean of 464 ps lies inside the 500 ps +-50 ps that the specification builds to.
Detailed routing ended with no violation, and no net broke an antenna rule.

Cause and fix
-------------

- Repair first spent the tree's skew: with the tree free, skew rose from 59 to 104 ps at the tree and 132 ps once routed. The tree cells are now held while repair runs.
- The first routes ended with 92 violations, about half of them M6 shorts where the top's VSS strap ran 0.1 um from the west tiles' pin edge. The tiles' grid now keeps a 1.08 um halo.
- Hold repair added about 3,940 buffers, about twice the 250 per strip that the plan allowed, and the strips are 8% full.

Open
----

- The SRAM clock pins hang on mid-level nets of the tree and arrive 353 to 491 ps, up to about 110 ps ahead of the flops. Hanging them on leaves cost about 9,300 hold buffers.
- The tree is the tree builder's own, with no hand-placed trunk along the south edge, and the top's 1,381 own clock gates stay where the placer put them.
- The top has no final database or GDS yet, so its whole sign-off run has not been made.

Sign-off on the routed database
-------------------------------

Sign-off's own extraction and timing were run on the routed DEF (``--only slack,electrical,clocks``, with the tile by its Liberty views as given, not flat):

.. code-block:: text

   slack        45 of 45 timing items pass: setup +52.8 ps at SS, hold +9.8 ps at FF
   clocks       fail slew/func/TT: 66.191 ps (at most 60), slice[5].port.buffer_full$_DFFE_PP_/CLK; 3 of 8182 pins over
   electrical   fail slew/func/SS: 10 pins over; worst slice[7].tile/test_mode 1.134 ns (at most 0.32)

Clock latency is 456.2 ps at SS with 51.3 ps of skew among the top's own registers and 14.6 ps of port skew.
``test_mode`` reaches the eight tiles with no buffer tree, since case analysis holds it and repair leaves it alone, and three leaf clock nets in the strips are 6 ps over the 60 ps slew of ASAP7; both are for the next run.
