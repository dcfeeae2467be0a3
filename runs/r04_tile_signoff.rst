Run 4: first whole sign-off of the tile
=======================================

The tile of run 3 was taken from placement through its clock tree, routing, final database and GDS, and sign-off was run on it whole with ``--record``, from a clean checkout of commit 0480a65.
It passed every check that applies:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 139 s
   PASS  clocks       10 of 10 items passed, 287 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  ir           2 of 2 items passed, 900 s
           note: static, with ideal supplies: VDD at the 195 points of power.sources; VSS at the 180 points of power.sources
   PASS  mutants      2 of 2 items passed, 936 s
   SIGNOFF PASS pdec_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==================================== ===================================
figure                               value
==================================== ===================================
setup slack, func, SS / TT / FF      +37.8 / +200.5 / +258.0 ps
hold slack, func, SS / TT / FF       +36.6 / +21.0 / +9.9 ps
clock latency at SS, skew            160.9 ps, 23.3 ps
port skew, clock slew                10.6 ps, 28.6 ps
utilisation                          69.5% (58% at the floorplan)
wire length                          168,231 um, M2 to M6
DRC, router violations               0, 0
power, full-load workload (TT)       1.554 mW, 0.945 mW of it clock
static IR drop                       0.30% (2.1 mV) against 0.8%
==================================== ===================================

Three faults were found in an earlier whole run of the 50,000-cell tile and fixed before this one: an input with no buffer (``job_valid``), hold misses that were only sign-off's parasitics failing to find cells whose names held brackets, and 20 V1.S.3 markers at the ends of pdngen's M1 rail vias, which the grid script now caps on M2.

Open
----

- The IR run is fed at the points where the top's M7 straps cross the tile's M6 straps, as the design review asks, but the top is not routed, so the two drops have not been added yet.
- Clock power is 61% of the total, since the tree puts a leaf buffer behind every clock gate.
- Three mutants survive in the older layers' local rules, and a better test for them is being written.
- The rtl check rests 36 of its 10,839 compare points (the commit unit's popcount) on random cycles, as its note says.
