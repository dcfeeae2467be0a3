Run 10: where the idle power goes, and a trial of two gating changes
=====================================================================

The idle ratio passed in run 9 with little margin (14.4% against 15%), and the top drew 1.73 of the 2.31 mW in idle.
We had not broken that share down, so ``make power-units`` now does it (commits 79c0665 and 57b0256).
It runs the power session of the power check on the top's final layout for the idle and full runs, writes every instance's power, and groups the cells by the unit that synthesis named them after and the clock buffers by the gate or pin whose branch they are on.
It can also sum the combinational fan-out of named flops up to the next flops.
It fails on a run that the activity lacks (``FAIL power-units: cannot measure (KeyError: 'nosuch')``, seen once).

Idle breakdown
--------------

From the clean run of 67aaea9 (run 9), at TT, the groups above 0.01 mW:

.. code-block:: text

   power-units idle: 1.732 mW in 56198 cells and 160137 fill, tap and decap cells of the top (1.163 internal, 0.413 switching, 0.156 leakage)
   group                                                       cells active   int mW    sw mW  leak mW total mW
   unnamed logic and the layout's repair buffers               44156   6075   0.2788   0.1175   0.0481   0.4445
   clock tree: branch of clk pin                                  71     71   0.2821   0.1427   0.0015   0.4263
   ingress                                                       550    544   0.1700   0.0083   0.0002   0.1785
   clock tree: branch of counter_clock.gate.icg                   75     75   0.0671   0.0904   0.0021   0.1597
   counters                                                     1807     99   0.0697   0.0002   0.0005   0.0704
   slice[*].port                                                2112   1928   0.0609   0.0000   0.0006   0.0616
   clock tree: branch of ingress.capture_clock.gate.icg           34     34   0.0284   0.0314   0.0009   0.0606
   registers                                                     412    139   0.0270   0.0000   0.0001   0.0271
   slice[*].port_clock                                            16     16   0.0198   0.0000   0.0000   0.0198
   power-units idle fan-out of ingress word body (241 flops): 3301 cells, 3301 active, internal 0.1632, switching 0.0503, leakage 0.0097, total 0.2232 mW

Three things stand out:

- The free-running branch from the clock pin (the trunk and 71 buffers to 72 gates and 101 free-running flops) takes 0.43 mW. It is the price of the gates at the root and stays.
- The ingress word's body (bits 240 to 0 of the head register) feeds all eight write buffers over the spine, and it changes with every beat, dropped or not. Its fan-out (3,301 cells, most of them repair buffers on the spine) takes 0.22 mW in idle, and the 1,928 write-buffer flops at its end take another 0.06 mW on their data pins, though their clocks are stopped.
- The drop counter shares the counters' gate with the 1,280 flops of the tile counters, so every dropped beat runs that whole branch (75 buffers, 0.16 mW).

The ingress's own registers (0.18 mW) are the input register and the skid buffer, which must take every beat to decode it.

Trial
-----

Two RTL changes address the last two points. They are kept in ``runs/r10_idle_trial.patch`` (against the RTL of ``main``) and were tried in a second checkout, not on ``main``:

.. code-block:: text

   axis_ingress.sv:   assign body_kept = rst_n && advance && !advance_drain;   (was rst_n && !advance_drain)
   event_counters.sv: the three ingress counters on a new root gate event_clock, opened by a drop,
                      a repeat, a gap or a clear; counter_clock no longer opened by those events

The body of the write word is then zero except in the advance of an accepted beat, which is the only clock in which a write buffer loads it.
All eleven bench runs passed on the changed RTL under both simulators with the gate assertions on, as did the top's ``signoff run --only lock,design,bench``.
Synthesis gave 32,616 cells against 32,456, and the top was laid out again on the same tile views (flow's final figures: setup +57.1 ps at SS, hold +5.8 ps at FF, skew 80.8 ps at the flops of both levels).
Sign-off was not run on it.

.. code-block:: text

   power-units idle: 1.421 mW in 54632 cells and 158708 fill, tap and decap cells of the top (0.931 internal, 0.297 switching, 0.193 leakage)
   clock tree: branch of clk pin                                  86     86   0.3335   0.1516   0.0018   0.4869
   unnamed logic and the layout's repair buffers               42980   3440   0.1318   0.0738   0.0667   0.2722
   clock tree: branch of counter_clock.gate.icg                   73      1   0.0003   0.0000   0.0031   0.0035
   clock tree: branch of event_clock.gate.icg                      6      6   0.0060   0.0059   0.0002   0.0121
   power-units idle fan-out of ingress word body (241 flops): 3310 cells, 421 active, internal 0.0069, switching 0.0048, leakage 0.0181, total 0.0298 mW
   power-units full: 5.049 mW in 54632 cells and 158708 fill, tap and decap cells of the top (3.391 internal, 1.481 switching, 0.178 leakage)
   PASS power idle: 12.2% of full load (1.994 of 16.372 mW, limit 15%)
   PASS power half: 58.5% of full load (9.570 of 16.372 mW, limit 62%)

========================== ============ ============
figure                     run 9        trial
========================== ============ ============
top cells in idle          1.732 mW     1.421 mW
top cells at full load     4.676 mW     5.049 mW
both levels in idle        2.305 mW     1.994 mW
both levels at full load   15.999 mW    16.372 mW
idle of full load          14.4%        12.2%
half of full load          59.1%        58.5%
========================== ============ ============

At full load the word now returns to zero between beats, so its fan-out toggles more (0.38 against 0.22 mW).
The rebuilt tree also has 15 more buffers on the free-running branch (0.49 against 0.43 mW). The new gate and its two hold flops are three more sinks there, and the tree builder's own variation adds to that; we did not separate the two.

Decision
--------

The changes stay off ``main``.
The RTL is frozen, and the specification makes a change after the freeze an ECO on the frozen database, while the idle target is met as it stands.
The two changes, with the figures above, are the first candidates if an ECO is asked for.

Mutant proofs with more time
----------------------------

Sign-off's mutant check replaces a survivor that a proof shows to change no output, and it gives each proof about a minute, times the configuration's ``patience``.
With ``patience = 3`` in a scratch copy of both configurations at fa8b628, the top kept its four survivors (1, 15, 20 and 93, 868 s) and the tile its one (106, 210 s), the same as with the default.
So more time does not settle them, and the configurations keep the default.

Clean run and CI
----------------

``make signoff`` on a fresh clone of 57b0256 rebuilt both levels, and their final DEFs were the same byte for byte as those of the clean run of 67aaea9 (run 9).
Both levels signed off, and every own check passed with the figures of run 9, the power ratios included:

.. code-block:: text

   SIGNOFF PASS pdec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat-timing slow func: setup worst +29.1 ps, ..., hold worst +26.7 ps, ...
   PASS flat-timing fast func: setup worst +253.1 ps, ..., hold worst +5.2 ps, ...
   PASS clock-tree pdec_top slow: insertion 515.9 ps (limit 600), skew 72.2 ps (limit 100), mean 484.2 ps (target 500 +-50), 35868 flops; ...
   PASS gating: 99.3% of 36000 flops behind a clock gate (35765 gated, target at least 95%)
   PASS power idle: 14.4% of full load (2.305 of 15.999 mW, limit 15%)
   PASS power half: 59.1% of full load (9.461 of 15.999 mW, limit 62%)

CI (``.ci/run`` on a fresh clone of 61e93d0, with an empty ``HOME``) passed 15 of 15 steps in 53 minutes, beside the clean run.
The power check of the clean run of 67aaea9 had been cut off when its session ended, and ``make power`` in that checkout then passed with the same ratios (14.4% and 59.1%).
