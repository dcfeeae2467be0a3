Run 6: mutant survivors and the local-rule case
===============================================

Sign-off's mutants passed their bars at both levels (commit e01c67d), but every survivor needs a better test or a reason why none can exist.

Tile draw
---------

.. code-block:: text

   survivor 8 (all): rtl/tile/st_local_cell.sv:38: 'seen_one & around[i]' stuck at 0 in 'seen_two | (seen_one & around[i])', layer 0, stabilizer 58
   survivor 21 (all): rtl/tile/st_local_cell.sv:39: 'seen_one | around[i]' inverted, layer 0, stabilizer 35
   survivor 27 (all): rtl/tile/st_local_cell.sv:39: around[5] inverted in 'seen_one | around[i]', layer 0, stabilizer 86
   survivor 106 (control): rtl/tile/window_loader.sv:95: u_loader.capture stuck at 1 as the condition of 'word <= mem_rdata;'

The traffic cases seldom bring crowded residual defects into the older layers, since most defects are paired while their round is newest.
The new case ``local`` (11 rounds of all 128 patches, no erasures) places lone defects, pairs, lines and L shapes of three, stars, 2x2 clusters, time chains over three rounds and patterns across round gaps at every stabilizer of every layer, and the model's test asserts that each cell position sees each way.
The run ``+test=local`` checks every result and counter against the model.
Each of survivors 8, 21 and 27, applied by hand to a scratch copy of the RTL in one tile only, fails ``+test=local`` at its first mismatching result (patches 72, 72 and 96), while all ten earlier runs pass on them.
A sweep of 7,596 local-rule mutants against the model at every layer and stabilizer leaves 131, all equivalent in the newest layer; this sweep rests on the model, not on the RTL.

Survivor 106 can change no output: the port register that loads every clock holds, in each load clock, the same read word as the one that loads only then, nothing else reads it, and it has no reset and drives no port.
It only costs power, and no test can see it.

Top draw
--------

.. code-block:: text

   survivor 2 (all): rtl/tile/st_local_cell.sv:46: single stuck at 0 in 'time_single & time_edge', tile 5, layer 0 to layer 1
   survivor 13 (all): rtl/top/tile_clock_gate.sv:15: tile_rst_n[0] inverted in '!tile_rst_n', slice[7].clock.reset_tail
   survivor 25 (all): rtl/tile/st_cell.sv:151: child[0] stuck at 0 in '~child', tile 4, stabilizer 52, ready_2
   survivor 30 (all): rtl/tile/st_cell.sv:179: around[3] stuck at 1 in 'seen_one & around[i]', tile 7, stabilizer 59
   survivor 93 (control): rtl/top/patch_scheduler.sv:298: constant inverted in 'inflight[tile] <= 1'b0;'

Survivors 13 and 93 only keep a tile's clock gate open longer (``reset_tail`` and ``inflight`` feed nothing but the gate's enable), so they change power and no port.
Survivors 2 and 30 are local-rule faults of the kind that ``+test=local`` was built for, but they have not yet been applied to a copy and run, so they stay open.
Survivor 25 makes a newest-layer cell ready one peel stage early when its north-west child finishes in that stage. It needs a case of erased trees whose children finish in each of the three stages of a clock at every cell, which is not written yet, so it stays open.
