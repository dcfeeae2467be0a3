Goanna-PDEC release 1.1
=======================

Release 1.1 is release 1.0 with an idle-power ECO on its routed top.
``make release`` on a clean checkout of 23b45c2, with an empty build folder, rebuilt release 1.0's tile and top exactly as in run 13, applied the ECO to the routed top, and gave SIGNOFF PASS with the release bars at ``pdec_tile``, ``pdec_top`` and the ECO's ``pdec_top_eco`` (run 14).
Every one of our own checks passed in the same run, on release 1.0's databases and on the ECO's.
Later commits change only documents and the run record.

What changed
------------

- The 241-bit body of the ingress word is zero outside an accepted beat's advance, so a dropped beat no longer moves the spine's wires to the eight write buffers.
- The drop, repeat and gap counters have a unit clock gate of their own (``event_clock``, with no tail), so a dropped beat no longer opens the branch of every tile counter.
- Both changes are a patch on release 1.0's RTL (``eco/idle_power.patch``), which stays frozen in ``rtl/``. Ports, registers and the interface specification are unchanged.
- The patch is applied by a script on release 1.0's routed top (``flow/top_eco.tcl``, with the edit list from ``scripts/eco_patch.py``). It added 42 cells and removed 13, routed 122 nets again and moved no cell of release 1.0. The top was not laid out again, so the trunk, the other branches of the tree and the scan chains are those of release 1.0.
- ``make handoff`` delivers the ECO's top with release 1.0's tile.

What it gained
--------------

================================== ================== ==================
figure                             release 1.0        release 1.1
================================== ================== ==================
idle, cells of both levels at TT   2.402 mW, 14.9%    1.940 mW, 11.9%
half load                          59.4%              58.2%
full load                          16.071 mW          16.288 mW
top setup at SS, hold at FF        +63.1, +6.9 ps     +63.4, +6.9 ps
skew at SS and FF                  68.1, 53.2 ps      69.4, 60.4 ps
top static drop                    1.14%              1.14%
================================== ================== ==================

Full load rose by 0.217 mW (1.4%), since the body now returns to zero between beats and the spine's buffers and the port logic switch twice as often.

What stays open
---------------

- The SRAM has no layout in the kit, so its power and timing are estimates and it is an empty cell in the GDS.
- The top's hold slack at FF is +6.9 ps, as in release 1.0.
- The new branch was sized to the moved registers' arrival at SS. They now come 1.2 ps before release 1.0's earliest flop at SS and 7.2 ps before it at FF, which raises the skew at FF from 53.2 to 60.4 ps.
- No bench run disables a patch in mid-traffic, so the drain's zero body is seen only in the flush at the end of each traffic run and in the BIST runs.
- The top's power-only mutants 1, 15, 20 and 93 and the tile's mutant 106 survive sign-off's mutant check, within its bars.

The README lists these and the other open items in full.
