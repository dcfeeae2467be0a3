# Goanna-PDEC

Goanna-PDEC is the surface-code predecoder of an erasure-qubit controller.
It takes one syndrome and erasure round of each of 128 distance-11 rotated patches every microsecond on a 256-bit AXI4-Stream, keeps the last rounds of every patch in eight SRAMs, pairs the defects that erasures or local rules resolve, and sends corrections and leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and a March C- memory BIST.
The block is eight hardened tiles (`pdec_tile`) and a top (`pdec_top`) in ASAP7 at 1.0 GHz.

![placed top: eight tiles in two mirrored columns with their SRAMs in the spine](doc/pdec_top.png)

The design is **not signed off** as a whole.
The tile (`pdec_tile`) passes sign-off (`SIGNOFF PASS`, run 4): it is routed, with a GDS, from the full-size RTL at window depth 3.
The top (`pdec_top`) is routed on the tile's views with no violation (run 5), and sign-off's timing on that routed database passes every setup and hold item, but it has no final database or GDS yet, so its whole sign-off run has not been made and its checks stand open in `signoff/pending`.

## Targets

Figures come from the runs named in [runs/](runs/README.rst) and the commit in each row.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | 4, `0480a65` | met |
| top sign-off | SIGNOFF PASS | routed, no final database or GDS | 5, `1442357` | open |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met | tile +37.8 ps; top +52.8 ps (sign-off on the routed DEF, tile by its views) | 4, 5 | met, top not yet by a whole run |
| hold at SS and FF, 8 ps | met | tile +9.9 ps at FF; top +9.8 ps at FF (sign-off on the routed DEF) | 4, 5 | met, top not yet by a whole run |
| tile cells | about 24,000 | 23,178 at D = 3 | 3, `85aff86` | met |
| top cells | about 14,000 | 32,665 | 3, `85aff86` | over the estimate, under the 42,000 that synthesis may hold |
| patch-round time | at most 48 cycles | 41 (`FIGURE patch_cycles`, `+test=full`) | 4 | met |
| insertion delay, corner to any flop | under 600 ps (built to 500 +-50) | 446 to 502 ps, mean 464 ps (flow's extraction, tile flops at pin + 147 ps); sign-off's top latency 456 ps | 5 | within the limit by the flow's figures, not yet by our flat check |
| skew across both levels | under 100 ps | 56.7 ps (flow's extraction); tile alone 23.3 ps | 5, 4 | within the limit by the flow's figures, not yet by our flat check |
| tile outline | 1:1.2 at 58%, pins on the spine edge, M1 to M6 | 67.58 x 81.27 um, 57.9%, 709 pins on the east edge, M2 to M6 used | 4 | met |
| top channels and layers | at most 10 um, M1 to M7 | 8.78 um; routed on M2 to M7 | 5 | met |
| SLVT share | at most 25% | tile 7.6% (final), top 8.9% (routed DEF) | `make vt`, `485a412` | met |
| flops behind clock gates | at least 95%, a top gate per tile | 96.8% of 35,958 flops over both levels, 8 of 8 tiles behind their own top gate | `make gating`, `485a412` | met |
| idle and half-load power | at most 15% and 62% of full load | 37.6% and 67.8% (7.06 and 12.76 of 18.81 mW, TT, routed tile and top) | `make power`, `485a412` | missed |
| SRAM enables in idle | low for the whole run | 8 of 8 low for the whole idle run on the netlists | `make sram-idle`, `485a412` | met |
| static IR drop | 3% per rail at 1.25 x full load (tile 0.8%, top 1.6%) | tile 0.30% at its workload, fed at the M7 crossings | 4 | tile met, top open |
| coverage | 90% of lines and branches | 99.3% and 99.2% | CI, `e01c67d` | met |
| mutants | 26 of 30, 14 of 20 in control | passed at both levels; survivors listed in runs | CI, `e01c67d` | met, survivors open |

## Using it

The project needs the machine's `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the four tools named in [tools/README.rst](tools/README.rst).
From the repository root, with `build/` pointing at a scratch folder:

    make synth-tile place-tile route-tile gds-tile views-tile   # tile to GDS and its views
    make synth-top place-top                 # top on the routed tile's views
    make eq-tile-placed                      # placed tile against the RTL
    make bench                               # the eleven runs in both simulators
    python3 model/test_model.py              # the reference model's own tests
    make test                                # everything that CI runs

The test command is `make test`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, `signoff run --only lock,design,bench` at both levels, the mutants and coverage once the bench passes, the tile through global placement, equivalence of that placed netlist with the RTL, the four-state reset check, `signoff run --early` at both levels and the floorplan check.

## Where things are

| folder | content |
|---|---|
| `rtl/` | tile, top and wrapper RTL in SystemVerilog |
| `sim/` | the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement and view scripts in OpenROAD's commands |
| `tools/` | make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
| `scripts/` | the floorplan check |

## Open

Every item that sign-off still fails stands in `signoff/pending` with its reason, and all of them belong to the top.
The top needs a buffer tree on `test_mode`, three strip clock nets within the 60 ps slew, its final database and GDS, and then its whole sign-off run.
Its tree is the tree builder's own, with the SRAM clock pins up to 110 ps early, and not yet the hand-placed trunk that the plan describes.
The idle and half-load power ratios are missed: the top's own cells draw 6.5 mW in idle against 7.5 mW at full load, and 3.76 mW of the idle figure is the top's clock tree of 1,920 buffers (hold buffers draw only 0.08 mW), so the tree and the gates it feeds need coarser gating near the root before the ratios can hold.
The flat checks (`make scan-shift`, `make flat-timing`, `make clock-tree`) run on what exists: the scan shift passes at both levels, flat hold at FF misses by 5 ps at the unrepaired top, and the clock-tree check fails while the top has no tree.
The RTL is not frozen yet.
