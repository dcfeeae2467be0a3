Run 13: balanced scan chains, the layout's cells accounted, and release 1.0
===========================================================================

Run 12 signed off both levels, and a review of it found four things to close before release 1.0.
The top's ``clk`` flops were one chain of 8,088 against 1,736 in each tile chain, the BIST was never seen to fail, the top's 23,800 layout cells had no account, and the locked limits gained goals on both outlines.
This run is ``make release`` on a fresh clone of d0d7afb with ``build/`` on an empty folder.

Outline goals
-------------

The goals bound the tile's die to 5,500 um2 and the top's to 110,300 um2.
Both pass in this run at 5,492.4 and 110,262 um2, since neither outline moved.

Scan chains
-----------

Shift time goes by the longest chain, so each pattern took 8,088 shift cycles where the tile chains need 1,736.
The scan stage now leads each of the 16 tile chains with the 374 free ``clk`` flops nearest the tile's scan input, and chain 16 keeps the other 2,104, with the synchronizer stages.
Each segment is walked back from the tile pin, nearest flop first, so at the scan stage its last flop sits 3 to 23 um from the pin.

.. code-block:: text

   scan: 16 tile chains led by 374 clk flops each
   scan: chain 0 on clk, 374 flops ahead of slice\[0\].tile scan_in[0]
   scan: chain 16 on clk, 2104 flops
   pdec_top: 17 chains on clk, longest 2110 (chain 15), mean 2109.6, 0.0% over

The hop from a segment into a tile is timed in both modes through the tile's view (hold 43 to 63 ps at the tile's pin at FF), and the top's hold repair covers it, so no lock-up latch was needed.
Equivalence at the top compares the tiles' inputs as outputs, and the 16 rewired ``scan_in`` pins first failed it (``16 of 4392 macro inputs differ``).
They feed only the tiles' scan muxes, so the configuration now holds them at 0 during the proof, beside ``scan_en`` and ``test_mode``.
The scan shift check now fails when a clock's longest chain is more than 10% over its mean, and it did so once on the netlist of run 12 (``chain 16 on clk has 8088 flops, over 10% above the mean of 2109.6``).

The old chain 16 ran a serpentine over the whole die, and the tile chains' scan inputs came from the south pins up to 307 um away.
The placer pulled flops along those nets: placement found 130 long wires where it now finds 8, its worst setup slack went from -15.9 to +84.6 ps, and setup repair spent 3,500 fewer cells.

Root delay and input buffers
----------------------------

The first layout with the balanced chains placed two root delay buffers, and its top flops' routed mean came to 447 ps, which would have left the stream registers' mean under 450 ps.
Routed arrivals come out 25 to 30 ps under the placement estimate that the root loop reads (495.6 to 469.1 ps in run 12), so the loop now runs up to the 500 ps target itself and places four.
A second layout stopped in the final stage with ``inputs without a buffer: m_axis_tready``, after setup repair had rebuilt the logic behind the buffer that placement gave that input.
Each repair stage now buffers any input left without one.

Cells that layout adds
----------------------

``make layout-cells`` counts the top's added cells by class and by the net that each repeater tree hangs from.
Nothing comes from a limit tighter than the kit's, and most of the cells are the spine, the SRAM pins and the tiles' weak output drivers.
Two settings were tried and left as they are.
Holding the scan enable tree through placement kept 421 cells where placement rebuilds about 900, but in two full layouts the tree came out with 91 and 107 ps of skew against the limit of 100 ps.
Dropping the placement's kept repair buffers still left about 16,200 buffers to add after placement, and one path 426 ps short after legalization.

==================== ========== ============ ============ ================ =================
layout               cells      setup at SS  hold at FF   skew (flow, SS)  state
==================== ========== ============ ============ ================ =================
run 12               56,198     +82.7 ps     +4.8 ps      59.6 ps          signed off
balanced chains      53,875     +68.9 ps     +6.1 ps      49.0 ps          mean 447 ps, low
and held scan tree   54,146     +46.0 (flow) +11.0 (flow) 91.0 ps          skew too high
root to the target   52,387     +63.1 ps     +6.9 ps      51.5 ps          this run
==================== ========== ============ ============ ================ =================

Setup and hold are sign-off's figures except where marked as the flow's own.

Memory BIST seen to fail
------------------------

The SRAM model takes a fault by plusarg, and the new ``bist_fail`` run plants a stuck-at-0 bit, a stuck-at-1 bit, an address fault and a coupling fault in the SRAMs of tiles 4 to 7.
It expects done with fail flags 0xF0, the drained results and the enables kept, and after the failed tiles' patches are disabled the whole ``half`` stream must match the model.
Without the fault plusarg the run fails (``BIST_STATUS 00000006 at the end, expected done and fail 0000f002``).
Sign-off's gate-level check runs it on the synthesized and final netlists with the other eleven runs.

Release
-------

The run rebuilt both levels to GDS and their views from an empty build folder, signed off the tile and then the top with ``--release``, and ran every own check, in 150 minutes (a CI run shared the machine for its first 23).
The tile's final DEF is the same byte for byte as in runs 9 to 12, and the top's as in the last trial above, so the figures of the trial and of this run are the same.
Both reports carry ``"release": true``.

.. code-block:: text

   SIGNOFF PASS pdec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  drc          3 of 3 items passed, 1506 s    (177119 markers lie in 16 rules that stock blocks break too, and are not judged)
   PASS  lvs          7 of 7 items passed, 723 s     (asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins)
   N/A   antenna      the kit has no antenna rules   (the flow's own check_antennas: 0 nets)
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   PASS scan-shift pdec_top (final.v): chain lengths 0:2110, ..., 15:2110, 16:2104, 17:129; 0 problems, 571 s
   PASS flat-timing fast func: setup worst +236.1 ps, ... hold worst +7.4 ps, ...
   PASS clock-tree pdec_top slow: insertion 534.0 ps (limit 600), skew 68.1 ps (limit 100), mean 505.2 ps (target 500 +-50), s_axis 481.9 ps, m_axis 481.6 ps, ...
   PASS clock-tree pdec_top fast: insertion 354.3 ps (limit 600), skew 53.2 ps (limit 100), mean 329.2 ps (target 320 +-40), s_axis 313.3 ps, m_axis 313.6 ps, ...
   PASS power idle: 14.9% of full load (2.402 of 16.071 mW, limit 15%)
   PASS power half: 59.4% of full load (9.552 of 16.071 mW, limit 62%)

Worst slack per level and mode, from sign-off's reports:

========== ========== ============ ============ ============ ============
level      mode       setup at SS  hold at FF   setup at FF  hold at SS
========== ========== ============ ============ ============ ============
pdec_tile  func       +37.8 ps     +9.9 ps      +258.0 ps    +36.6 ps
pdec_tile  scan_shift +7,594 ps    +9.9 ps      +7,758 ps    +36.6 ps
pdec_top   func       +63.1 ps     +6.9 ps      +237.0 ps    +29.7 ps
pdec_top   scan_shift +764.8 ps    +6.9 ps      +891.1 ps    +29.7 ps
========== ========== ============ ============ ============ ============

=========================== ============== ============== ==========================================
figure                      run 12         run 13         note
=========================== ============== ============== ==========================================
longest clk chain           8,088          2,110          mean 2,109.6
top cells, final            56,198         52,387         standard cells
top wire                    1.069 m        0.994 m
top setup at SS             +82.7 ps       +63.1 ps
top hold at FF              +4.8 ps        +6.9 ps
flat hold at FF             +5.2 ps        +7.4 ps
mean arrival, SS and FF     484.2, 315.2   505.2, 329.2   targets 500 +-50 and 320 +-40 ps
skew at SS                  72.2 ps        68.1 ps
top static drop             0.80%          1.14%          share 1.6%
idle and half ratios        14.4%, 59.1%   14.9%, 59.4%   limits 15% and 62%
top coverage                99.3%, 99.0%   99.5%, 99.2%   lines, branches
=========================== ============== ============== ==========================================

The mutants are those of run 12: the tile catches 100% (95% in control) with 106 surviving, and the top 90% (95% in control) with 1, 15, 20 and 93 surviving.

Two figures moved the wrong way.
The idle ratio rose from 14.4% to 14.9% (the top's idle cells from 1.732 to 1.829 mW), which leaves 0.1 points of margin.
``make power-units`` on this run's final netlist, against run 10's (the layout of run 12), puts most of the 0.097 mW in the free-running clock branch, 0.426 to 0.465 mW over 81 cells where there were 71, since the root delay now has four buffers and the trunk ahead of the root gates is rebuilt. The ingress word's fan-out grew from 0.223 to 0.239 mW, the unnamed logic and repair buffers from 0.445 to 0.462 mW, and the top's leakage from 0.156 to 0.173 mW.
The RTL trial of run 10, which stops the ingress word's and the counters' idle activity, remains the first ECO candidate for this margin.
The top's static drop rose from 0.80% to 1.14%, within its share; the worst point moved to a row end at the spine's west edge (122.3, 269.2 um), under a clock leaf buffer and a repair buffer.
Neither was taken further before the release, and both are in the README's open list.

What was not run or stays open is listed in the README.
