Run 12: make release from a clean checkout, and CI in three lanes
==================================================================

Run 11 applied the release bars by ``signoff run --release`` at each level, on an earlier build, since ``make release`` did not yet exist when that build was made.
This run is ``make release`` itself on a fresh clone of bf1d827, with ``build/`` on an empty folder, so that every level is rebuilt from its RTL and signed off with the release bars in one run.
Since run 11 only ``make test`` and documents have changed, so no layout result was expected to move.

Release from a clean checkout
-----------------------------

The run rebuilt both levels to GDS and their views, signed off the tile and then the top with ``--release``, and ran every own check, in 137 minutes.
The final DEFs of both levels are the same byte for byte as those of run 11, and each report carries ``"release": true``.

.. code-block:: text

   SIGNOFF PASS pdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat-timing slow func: setup worst +29.1 ps, ...
   PASS flat-timing fast func: ... hold worst +5.2 ps, ...
   PASS clock-tree pdec_top slow: insertion 515.9 ps (limit 600), skew 72.2 ps (limit 100), mean 484.2 ps (target 500 +-50), ...
   PASS clock-tree pdec_top fast: insertion 340.4 ps (limit 600), skew 55.8 ps (limit 100), mean 315.2 ps (target 320 +-40), ...
   PASS gating: 99.3% of 36000 flops behind a clock gate (35765 gated, target at least 95%)
   PASS power idle: 14.4% of full load (2.305 of 15.999 mW, limit 15%)
   PASS power half: 59.1% of full load (9.461 of 15.999 mW, limit 62%)

Coverage and mutants in the same reports: the tile 98.8% of lines and 99.2% of branches, with 100% of its mutants caught and 95% of those in control logic; the top 99.3% and 99.0%, with 90% and 95%.
The survivors are those listed in the README, the tile's 106 and the top's 1, 15, 20 and 93.

CI in three lanes
-----------------

With every step in series, ``.ci/run`` took 36 to 38 minutes, of which the top's mutant check alone took 17 and each level's bench check about 3.5.
The steps have no order between the levels, so ``make test`` now runs three lanes side by side: each level's bench, with its mutants and coverage started beside it and judged only once the bench passes, and the model's tests with the flow through the tile's placement and the early sign-off.
Each lane keeps its log, printed in order at the end, and a lane that stops before its last step counts as a failure.

==================================== ============= ============= =============
fresh clone, empty ``HOME``          commit        steps passed  wall time
==================================== ============= ============= =============
every step in series                 ac92242       15 of 15      36 min 7 s
lanes, mutants after the bench       9d305f0       15 of 15      22 min 49 s
lanes, mutants beside the bench      5bc6c99       15 of 15      19 min 19 s
==================================== ============= ============= =============

The benches slow from about 210 s to about 330 s when they share the machine with the rest, so the top's mutants (1,158 s in the run of 5bc6c99) now set the time.
The failure paths of the lanes (a failing step, a failing bench, failing mutants and a lane killed mid-way) were tried once on a copy of the script with stand-in commands, and each gave a nonzero exit with the step or lane named.
