Run 8: make signoff from a clean checkout, assertions for the power-only survivors, hand-off views
==================================================================================================

Until this run every stage and check had been run on its own, and ``make signoff`` had never chained them from an empty build folder.
We ran it twice, each time on a fresh clone with an empty ``build/`` and an empty ``HOME``.

Clean runs
----------

The first run was on commit 4646342 and took 71 minutes.
Both levels passed sign-off, and every own check passed with the figures of run 7, to the tenth of a picosecond.

.. code-block:: text

   SIGNOFF PASS pdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS clock-tree pdec_top slow: insertion 511.4 ps (limit 600), skew 70.7 ps (limit 100), mean 481.8 ps (target 500 +-50), 35868 flops
   PASS power idle: 14.4% of full load (2.312 of 16.004 mW, limit 15%)
   PASS power half: 59.1% of full load (9.466 of 16.004 mW, limit 62%)

The second run, on commit fc97b78, added the assertions and the hand-off views below.
Its top netlist at synthesis and its final DEF were the same byte for byte as those of the first run, and it built the hand-off folder.
The tile's sign-off failed in gatesim, and the top's then failed in levels, which reads the tile's report.

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 280 s
           fail synth/test=idle: fails from seed1, seed2, seed3, ones: %Error: pdec_assertions.sv:88: Assertion failed in
           pdec_tb.dut.assertions.gate_check[13]: tile gate 0 ran with no event in the 6 clocks around its edge
   SIGNOFF FAIL pdec_tile (not signed off): 26 passed; failed: gatesim
   SIGNOFF FAIL pdec_top (not signed off): 29 passed; failed: levels

Gatesim starts the design from random values and from all ones, and the assertions fired at the first clock edge, judging the random state of their own histories before any reset.
The RTL runs had passed only because Verilator's random start happened to leave those histories quiet.
The checks now arm once the core has been in reset for four clocks and has left it, and the two arming registers are the only ones with an initial value (commit e7e0b07).
The tile's gatesim then passed 22 of 22, and we stopped the second run in its own checks.

The third run, on commit e7e0b07, took 67 minutes and passed everything, with the figures of the first run.
The hand-off folder held all eight files of each level, and the IR maps and feed-point files that it writes came out equal to the committed ones.

.. code-block:: text

   SIGNOFF PASS pdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat-timing fast func: setup worst +250.7 ps, ..., hold worst +6.6 ps
   PASS clock-tree pdec_top slow: insertion 511.4 ps (limit 600), skew 70.7 ps (limit 100), mean 481.8 ps (target 500 +-50), 35868 flops
   PASS gating: 99.3% of 36000 flops behind a clock gate (35765 gated, target at least 95%)
   PASS power idle: 14.4% of full load (2.312 of 16.004 mW, limit 15%)
   PASS power half: 59.1% of full load (9.466 of 16.004 mW, limit 62%)

CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed on the same commit, 15 steps in 23 minutes.

======================================= ===================== =====================
figure                                  run 7 (step by step)  run 8 (make signoff)
======================================= ===================== =====================
tile setup at SS, hold at FF            +37.8, +9.9 ps        +37.8, +9.9 ps
top setup at SS, hold at FF             +79.6, +5.8 ps        +79.6, +5.8 ps
top power, sign-off                     46.90 mW              46.90 mW
latest flop, skew, both levels          511.4, 70.7 ps        511.4, 70.7 ps
idle and half load of full load         14.4%, 59.1%          14.4%, 59.1%
top views                               none                  LEF, three Liberty views, SPEF
surviving mutants, tile                 92                    none
======================================= ===================== =====================

Assertions for the survivors
----------------------------

Five mutants changed no port, so the bench could not see them.
Four of them (top 1, 15, 20 and 93) only keep a clock gate open, and one (tile 92) lets the tile change its counts outside a commit, which the counters do not read because they take the counts a clock after ``stat_valid``.
``pdec_assertions`` is now instantiated in the top and checks two rules of the specification.
A unit, SRAM port or tile gate may pass an edge only within six clocks of one of its events.
A tile may change its counts only within four clocks of one of its write-back requests.
Each gated clock turns a flag over on its edges, so that the checks run on the free clock and judge each edge two clocks late.

Sign-off's mutant check reads the tile's RTL without assertions but simulates the top as written, so tile mutant 92 is now caught.

.. code-block:: text

   92,control,caught,test=bist,"rtl/tile/commit_unit.sv:102: 'writing && step == '0' inverted ..."
   [532000] %Error: pdec_assertions.sv:105: Assertion failed in pdec_tb.dut.assertions.count_check[1]: tile 1 changed its counts with no write-back in the 4 clocks around it

For the top's own mutants the check reads the whole top without assertions, so 1, 15, 20 and 93 remain survivors there.
We tried listing ``pdec_assertions`` under ``[[mutants.keep]]``, but the check found no instance of it, since a module without outputs is removed when the top is read, so the entry was taken out again.
Each of the four was then applied by hand to a copy of the RTL (15 in every tile gate rather than in tile 7 alone) and the eleven runs were built in Verilator.
Every run with traffic fails on the assertion.

.. code-block:: text

   mutant 1:  Assertion failed in pdec_tb.dut.assertions.gate_check[1]: clock gate 1 ran with no event in the 6 clocks around its edge
   mutant 15: Assertion failed in pdec_tb.dut.assertions.gate_check[13]: clock gate 13 ran with no event in the 6 clocks around its edge
   mutant 20: Assertion failed in pdec_tb.dut.assertions.gate_check[12]: SRAM port gate 7 ran with no event in the 6 clocks around its edge
   mutant 93: Assertion failed in pdec_tb.dut.assertions.gate_check[18]: clock gate 18 ran with no event in the 6 clocks around its edge

Mutants 1, 15 and 20 fail all eleven runs, and 93 fails ten, since ``+test=idle`` starts no job.
The messages of 1, 15 and 93 come from the first version of the check, which named gates by number only (unit 1 is the scheduler, 13 is tile 0 and 18 is tile 5).
Mutant 92 applied by hand also fails ten of the eleven runs in the simulator with four states.
The unchanged RTL passes all eleven runs in both simulators, the four-state reset check, and sign-off's design, bench, coverage and mutant checks at both levels.
The tile's loader survivor 106 was proved equivalent in this draw, so the tile has no survivor left.

Hand-off views
--------------

The top had no abstract or timing views.
``flow/top_views.tcl`` now writes its Liberty view at each corner, one corner a session, on the tile's view of the same corner and from the SDC without ``set_driving_cell``.
``flow/top_abstract.tcl`` writes its LEF, and ``flow/parasitics.tcl`` each level's SPEF.
``make handoff`` collects GDS, LEF, the three views, netlist, SPEF and SDC of each level, and ``make signoff`` now builds it.
The view sessions report the slack of the flow's own extraction:

.. code-block:: text

   top views slow: setup +85.6 ps, hold +18.7 ps
   top views typical: setup +198.1 ps, hold +8.5 ps
   top views fast: setup +257.5 ps, hold +1.8 ps

Sign-off's hold at FF is +5.8 ps, and the flow's +1.8 ps rests on the flow's extraction of the top alone.
The view writer leaves out exceptions given with ``-through`` or ``-to``, so the views are too tight on the APB crossing.

The clock-tree check was also run at FF for the integration notes, outside ``make``, on the final netlists with sign-off's FF parasitics.
Its band of 500 +- 50 ps is for SS, so it reports a miss of that band, and the figures are only the ones that the notes quote.

.. code-block:: text

   FAIL clock-tree pdec_top fast: insertion 336.6 ps (limit 600), skew 54.2 ps (limit 100), mean 312.8 ps (target 500 +-50), 35868 flops

``scripts/ir_map.py`` draws each level's static drop from sign-off's voltage files (``make ir-maps``), seen to stop on a missing file.
