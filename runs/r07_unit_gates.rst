Run 7: root gates for the top's units, and the top to GDS
==========================================================

The power check of commit 485a412 failed both ratios: idle drew 37.6% and half load 67.8% of full load (7.06, 12.76 and 18.81 mW of standard cells at TT).
A breakdown of the routed top by instance showed where the idle power went:

============================ ======= ============ ============
cells of the top              count   idle (mW)    full (mW)
============================ ======= ============ ============
clock tree buffers            1,920   3.76         3.93
flops                         8,182   1.62         1.82
fine clock gates              1,389   0.48         0.58
hold buffers                  3,939   0.09         0.14
other cells and leakage               0.39         0.83
============================ ======= ============ ============

The clock tree toggled in idle as much as at full load.
All 1,022 ungated top flops and all 1,389 fine gates hung on the free-running tree, so every buffer ahead of them ran, and the 1,022 flops ran too.

Cause and fix
-------------

- Each unit of the top now has a clock gate of its own at the root point, beside the tile gates: the ingress decision stage with the scheduler's lookup copy, the scheduler, each SRAM port with its SRAM, the egress, the counters and BIST. Each opens on the unit's events and stays open a clock after them (the scheduler two). The ingress skid buffer has a gate beside the pins, opened by ``s_axis_tvalid``.
- The first layout missed setup by 147 ps from a tile's ``stat_valid`` to the counters' root gate, whose clock runs some 200 ps ahead of the flops behind it. The counters now register the tile's events on the free-running clock and take the counts a clock later, which the tile holds until its next commit.
- Each SRAM clock pin gets a buffer of its own. Hung on a leaf net of its strip's flops, it had pushed three leaf nets to 66 ps of slew against 60.
- ``test_mode`` reached the north tiles at up to 1.13 ns of slew, since case analysis holds it and repair leaves it alone. A repair with the case analysis lifted still left 338 to 364 ps against 320, and at global route it also rebuffered 11,600 long wires (48,970 buffers), so it was taken out. A chain of four buffers now runs up the spine centre from the pin, one at each row of tiles.

Figures
-------

================================= ====================== ======================
figure                            before (485a412)       after (32fe761)
================================= ====================== ======================
idle / full, standard cells       37.6%                  14.4%
half / full, standard cells       67.8%                  59.1%
top setup at SS (sign-off)        +52.8 ps (routed DEF)  +79.6 ps
top hold at FF (sign-off)         +9.8 ps (routed DEF)   +5.8 ps
skew over both levels, flat       not measured           70.7 ps
latest flop, flat                 not measured           511.4 ps
tile test_mode slew, worst        1,134 ps               under 320 ps
================================= ====================== ======================

The first measurement after the change, on the routed top with the placed netlist's activity, gave 15.0% idle (2.418 of 16.135 mW) and 59.5% half load.
The tree builder still makes about 1,900 buffers for the top's 8,100 sinks, but most of them now lie behind a unit gate.

The top's final stage and GDS now exist: the final database, DEF and netlist, and a GDS that merges the tile's GDS.
The kit has no layout of the 64x256 SRAM, so it stays an empty cell, judged by its LEF.
The top's IR run is fed at a bump map of 40 um pitch (``make top-sources``), with 20 um pads on the M9 straps.

Whole runs of the top
---------------------

The first whole run (commit bb23384) found every pending row of the top out of date, three unread inputs (``apb_paddr[1:0]`` and ``s_axis_tlast``, now listed with their reasons) and 22 ``scan_en`` pins over the slew limit.
Its power, ir and levels items found no tile report, since a tile run rewrote that report meanwhile.
The second (commit b294a0b) passed 28 checks and failed only electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 22 pins over; worst clockgate$_1329/SE 0.3578 ns (at most 0.32), counters.tile_counters[2].step[8]$_DFFE_PP_/SE 0.354 ns (at most 0.32)
   SIGNOFF FAIL pdec_top (not signed off): 28 passed; failed: electrical

All 22 pins hang on one repair buffer of the ``scan_en`` tree, which case analysis hides from repair.
The tree's buffers that drive more than eight pins now take ``BUFx6f`` after placement (826 of them), and the third whole run (commit 32fe761) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +79.6 ps at SS and hold +5.8 ps at FF, 46.90 mW with the SRAMs and the tiles' own figures, an IR drop of 0.80% on the worst rail, clock latency 457 ps and 48.6 ps of skew among the top's registers.
Flat over both levels with sign-off's parasitics of each (``make flat-timing``), setup is +29.1 ps at SS and hold +6.6 ps at FF, and ``make clock-tree`` gives the latest flop at 511.4 ps, 70.7 ps of skew over 35,868 flops and a mean of 481.8 ps.
The SRAM clock pins arrive from 402 to 545 ps, which the timing checks cover, and are reported apart from the flops.

Unchecked
---------

- A tile output that arrives late at a root gate's enable is found only by timing, and only the counters needed a registered enable. The ingress, egress and port gates take tile and port signals straight.
- The counters' step registers rely on the tile holding its counts after ``stat_valid``, which the bench checks through the counter values of every run, not by an assertion.
- The top's whole run left four mutants alive, all of which only keep a clock gate open longer: 1 (the scheduler gate's hold counter stuck), 15 (the tile gate's ``reset_tail``), 20 (tile 7's port gate enable held high) and 93 (the scheduler's ``inflight``). The bench sees the ports alone, so none of them has a test yet.
