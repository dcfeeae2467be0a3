Run 14: the idle-power ECO on release 1.0's routed top, and release 1.1
=======================================================================

Release 1.0 met the idle ratio at 14.9% against 15%, a margin of 0.1 points on the kit's typical Liberty.
Run 13's power by unit put 0.239 mW of the idle power in the ingress word's fan-out over the spine, which changes with every dropped beat, and 0.16 mW in the counters' branch, which each dropped beat opens for the drop counter alone.
Release 1.1 stops both by an ECO on release 1.0's routed top, with the RTL and the testbench locked as released.
This run is ``make release`` on a fresh clone of 23b45c2 with ``build/`` on an empty folder.
It took 235 minutes, the first 19 of them beside a CI run on the same machine.

The RTL change
--------------

``eco/idle_power.patch`` zeroes the write word's body outside an accepted beat's advance and moves the drop, repeat and gap counters to a unit gate of their own (``event_clock``).
The new gate keeps no tail, because each ingress event is a one-clock flop pulse that is counted at the edge ending its clock, and a new assertion checks that the gate passes that edge.
Make applies the patch to a copy of ``rtl/`` in ``build/eco/rtl``, and the locked bench passes its twelve runs on it unchanged.
The patched top's synthesis (32,498 cells against 32,440) is equivalent to the patched RTL, and release 1.0's own top still builds from ``rtl/``.

Release 1.0 rebuilt
-------------------

Make rebuilt both levels of release 1.0 before the ECO, and their final DEFs are the same byte for byte as run 13's:

.. code-block:: text

   cmp clean15-build/layout/pdec_tile/final.def clean14-build/layout/pdec_tile/final.def: equal
   cmp clean15-build/layout/pdec_top/final.def  clean14-build/layout/pdec_top/final.def:  equal

The functional patch
--------------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` compares the routed netlist with the patched synthesis by simulation signatures.
Every register, port and macro output gets the same 1,536 random patterns in both netlists, in blocks of several densities of ones, and z3 decides the pins whose signatures agree but whose supports differ.
Random patterns missed the counters' gate enable, also in the sparse and dense blocks, since its drop, repeat and gap terms sit in an OR with 35 other flops of both polarities, and the solver's counterexamples made it visible.
At the start 1,931 pins differed: the 1,928 write-buffer bits of the eight ports, the counters' gate enable and its two tail flops.
The body's enable is one signal class, a root gate and its buffer tree over the spine, so the patch re-drives its two roots by one more term on an input (an AND with ``advance``), which keeps the tree and its wires.
The counters' gate enable and its tail inputs are copies of the goal's cones down to nets that the routed top already has.
The new gate stands beside ``counter_clock`` on the same clock net, and its branch is a twin of the seven buffers between the old gate and the 18 synthesis clock gates of the ingress counters, each placed beside its original.
Those 18 gates' clock pins move to the twins, so the 96 counter flops keep their own leaf nets.

.. code-block:: text

   eco patch: 52403 start cells, 32498 goal cells, 1931 pins differ, new clock gates ['event_clock.gate.icg']
   eco patch: _58161_ (AND3x4_ASAP7_75t_SL) takes its C through an AND with the inverse of eco_net_2
   eco patch: remap26540 (AND2x6_ASAP7_75t_SL) takes its B through an AND with the inverse of eco_net_6
   eco patch: new gate event_clock.gate.icg beside counter_clock.gate.icg takes 96 registers at 18 pins, through twins of 7 of its branch's buffers
   eco patch: 25 cells added, 13 swept, 0 pins differ, 0 pins missing, 0 registers under another root gate
   PASS eco patch

The patch tool fails where it cannot mend a pin, and did so once on a goal netlist with ``m_axis_tlast`` inverted (``FAIL eco patch: output m_axis_tlast differs, and the patch does not re-drive ports``).
The first version copied the goal's cone of the body's enable instead of widening the root, which put three gates and a series buffer on the path from the BIST state and left setup at -51.3 ps by the router's extraction.

The layout stage
----------------

``flow/top_eco.tcl`` applies the edit list to release 1.0's ``final.odb`` in the router, takes fill out only around the new cells, and legalizes them with every other cell locked.
The twin branch has fewer loads than the old one, so the moved registers' estimated arrival fell from 541.9 to 519.5 ps.
The stage tries ten buffers for the first twin and keeps the one whose estimate comes nearest the arrival before the ECO (BUFx3, 541.8 ps).
The moved registers share less clock path with the tile counters that follow them in the scan chains, so the first full layout came to -3.6 ps of hold at FF on those shift paths by the router's extraction.
Each shift path from a moved register with less than 12 ps of hold now gets a buffer at the scan input that it feeds (17 of them).
Only the 122 nets whose pins changed are routed again, and the router's last count of violations is 0.

.. code-block:: text

   top eco before: the 96 moved registers' clock from 538.9 to 547.5 ps, mean 541.9
   top eco branch: BUFx3_ASAP7_75t_R first
   top eco sized: the 96 moved registers' clock from 530.0 to 546.6 ps, mean 541.8
   top eco: 122 nets routed again
   top eco final: the 96 moved registers' clock from 496.8 to 513.0 ps, mean 508.5
   top final slow: setup +60.9 ps, hold +29.1 ps
   top final fast: setup +235.3 ps, hold +8.9 ps

.. image:: ../doc/pdec_top_eco.png
   :alt: the ECO's added cells (red) and removed cells (blue) on the routed top

The picture (``make picture-eco``, this run) shows the counters' gate cluster near the centre of the spine, the body's root gates below it, and the hold buffers at the tile counters.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pdec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 545 s    (ports, pins, pin_order, outline: 0 changes; placement: frozen.except allows 13 changes)
   frozen figures: cells_added=42 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=122
   PASS  equiv        6 of 6 items passed, 377 s    (8240 of 8240 registers' next states proved equal to the synthesised netlist)
   PASS  rtl          6 of 6 items passed           (the patched RTL in build/eco/rtl)
   PASS  drc          3 of 3 items passed, 2093 s   (177142 markers lie in 16 rules that stock blocks break too, and are not judged)
   PASS  lvs          7 of 7 items passed, 1154 s   (asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins)
   PASS  goals        6 of 6 items passed           (cells_added 42, at most 60; patch_cycles 41, at most 48; die 110,262 um2)
   PASS  record       18 of 18 items passed

Worst slack per mode of the ECO's top, from sign-off's reports (release 1.0's top in brackets):

========== ================ ============== ================ ==============
mode       setup at SS      hold at FF     setup at FF      hold at SS
========== ================ ============== ================ ==============
func       +63.4 (+63.1) ps +6.9 (+6.9) ps +237.0 (+237.0)  +29.7 (+29.7)
scan_shift +764.8 (+764.8)  +6.9 (+6.9)    +891.1 (+891.1)  +29.7 (+29.7)
========== ================ ============== ================ ==============

Before and after
----------------

================================ ================ ================ ===========================================
figure                           release 1.0      release 1.1      note
================================ ================ ================ ===========================================
idle, cells of both levels       2.402 mW, 14.9%  1.940 mW, 11.9%  targets 2.10 mW and 13.0%
half load                        9.552 mW, 59.4%  9.481 mW, 58.2%  limit 62%
full load                        16.071 mW        16.288 mW        the body returns to zero between beats
top setup at SS, hold at FF      +63.1, +6.9 ps   +63.4, +6.9 ps
flat setup at SS, hold at FF     +29.1, +7.4 ps   +29.1, +7.4 ps
mean arrival, SS and FF          505.2, 329.2 ps  505.4, 329.3 ps  targets 500 +-50 and 320 +-40 ps
skew at SS and FF                68.1, 53.2 ps    69.4, 60.4 ps    the moved registers come earliest at FF
top cells, final                 52,387           52,416
top wire                         0.994 m          0.995 m
top static drop                  1.14%            1.14%            share 1.6%
scan chains on clk               2,104 to 2,110   2,104 to 2,110   the ECO adds no flop
top coverage                     99.5%, 99.2%     99.5%, 99.2%     lines, branches
================================ ================ ================ ===========================================

Power by unit
-------------

``make power-units`` on run 13's top and ``make power-units-eco`` on the ECO's, both at TT on the same bench runs, give the top's cells and the groups that moved by more than 4 uW:

=============================================== ============ ============ ============ ============
group                                           idle before  idle after   full before  full after
=============================================== ============ ============ ============ ============
top's cells                                     1.829 mW     1.367 mW     4.749 mW     4.966 mW
unnamed logic and the layout's repair buffers   0.462        0.239        0.959        1.141
the eight ports (``slice[*].port``)             0.062        0.001        0.128        0.172
branch of ``counter_clock``                     0.162        0.003        0.283        0.275
branch of ``event_clock``                       none         0.009        none         0.001
free-running branch of the ``clk`` pin          0.465        0.466        0.465        0.466
=============================================== ============ ============ ============ ============

The body's fan-out cone from the 241 ``head_word`` flops takes 0.017 mW in idle where it took 0.239 mW, and 0.406 mW at full load where it took 0.239 mW.
Full load rose by 0.217 mW at the top, 0.167 mW of it in that cone, since the body now returns to zero between beats where it held the last beat's value. The groups above split the rest between the repair buffers and the ports' logic, which the cone's figure overlaps.
The trial of run 10 had cost 0.37 mW at full load on its own layout.

Own checks
----------

Release 1.0's own checks in the same run give run 13's figures again (flat +29.1 ps setup and +7.4 ps hold, clock tree 534.0 ps latest with 68.1 ps skew at SS, idle 14.9%).
The ECO's own checks (``make scan-shift-eco flat-timing-eco clock-tree-eco reset-check-eco own-checks-eco``) give:

.. code-block:: text

   PASS power idle: 11.9% of full load (1.940 of 16.288 mW, limit 13%)
   PASS power half: 58.2% of full load (9.481 of 16.288 mW, limit 62%)
   PASS power idle: 1.940 mW of cells (limit 2.1 mW)
   PASS clock-tree pdec_top slow: insertion 534.1 ps (limit 600), skew 69.4 ps (limit 100), mean 505.4 ps (target 500 +-50), s_axis 482.0 ps, m_axis 482.8 ps, 35868 flops
   PASS clock-tree pdec_top fast: insertion 354.4 ps (limit 600), skew 60.4 ps (limit 100), mean 329.3 ps (target 320 +-40), s_axis 313.3 ps, m_axis 314.3 ps, 35868 flops
   PASS scan-shift pdec_top (final.v): chain lengths 0:2110, ..., 15:2110, 16:2104, 17:129; 0 problems
   PASS flat-timing fast func: setup worst +236.6 ps, ... hold worst +7.4 ps, ...
   RESET CHECK PASS
   PASS gating: 99.3% of 36000 flops behind a clock gate (35765 gated, target at least 95%)
   PASS vt pdec_top: 8.3% SLVT of 52416 cells (4357 SLVT, 3461 LVT, 44598 RVT; limit 25%) in build/eco/pdec_top/final.def
   PASS utilization pdec_top: 61.6% of the 273.78 x 381.78 um core (52416 cells 7704.2 um2, ...)
   PASS sram-idle: 8 of 8 SRAM enables low for 7093 ns from the end of reset (100 ns) to the end of the idle run

Not run or open
---------------

- The power check's idle limits for release 1.1 (2.10 mW and 13.0%) are options that ``make power-eco`` passes. The check was seen to fail on them once, with ``--idle-limit-mw 1.9`` on this run's figures.
- No bench run disables a patch in mid-traffic, so review case E1 rests on the flush at the end of each traffic run and on the two BIST runs.
- What else stays open is listed in the README.
