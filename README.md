# Goanna-PDEC

Goanna-PDEC is the surface-code predecoder of an erasure-qubit controller.
It takes one syndrome and erasure round of each of 128 distance-11 rotated patches every microsecond on a 256-bit AXI4-Stream, keeps the last rounds of every patch in eight SRAMs, pairs the defects that erasures or local rules resolve, and sends corrections and leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and a March C- memory BIST.
The block is eight hardened tiles (`pdec_tile`) and a top (`pdec_top`) in ASAP7 at 1.0 GHz.

![placed top: eight tiles in two mirrored columns with their SRAMs in the spine](doc/pdec_top.png)

This is release 1.0, commit `d0d7afb` (see the [release note](doc/release_1.0.rst)).
`make release` on a clean checkout of it, with an empty build folder, rebuilt both levels from the full-size RTL at window depth 3 and gave `SIGNOFF PASS` with sign-off's release bars at the tile (`pdec_tile`, 28 checks) and the top (`pdec_top`, 30 checks), each with its final database, netlist, GDS, abstract, timing views and SPEF (the top's GDS merges the tile's) (run 13).
The project's own checks pass in the same run: scan shift at both levels, flat timing at SS and FF in both modes, the clock tree over both levels at SS and FF, the four-state reset check, SRAM enables in idle, clock gating, the SLVT share, utilization and the power ratios.
Since run 12 the top's scan chains are balanced, its clock root delay is built to the mean target, and the bench has a run in which BIST finds faulty SRAMs; the tile's final DEF is the same byte for byte as in runs 9 to 13.
Commits after `d0d7afb` change only documents and the run record.
`make handoff` collects the views of each level, and the [integration notes](doc/integration.rst) give the clock, port, reset, test and power figures for chip integration.
The RTL is frozen at commit `aa9ee6b` (see the specification's section on the RTL freeze).

## Targets

Figures come from the runs named in [runs/](runs/README.rst) and the commit in each row.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the release bars (`make release`, clean checkout) | 13 `d0d7afb`; 12 `bf1d827` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the release bars (`make release`, clean checkout) | 13 `d0d7afb`; 12 `bf1d827` | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met | tile +37.8 ps; top +63.1 ps (tile by its views); flat over both levels with both SPEFs +29.1 ps | 13, `d0d7afb` | met |
| hold at SS and FF, 8 ps | met | tile +9.9 ps at FF; top +6.9 ps; flat at FF +7.4 ps | 13, `d0d7afb` | met |
| tile cells | about 24,000 | 23,178 at D = 3, 26,462 in the final layout | 3 `85aff86`; 13 `d0d7afb` | met |
| top cells | about 14,000 | 32,440 at synthesis, 52,387 in the final layout (56,198 in run 12), counted by class in the specification (`make layout-cells`) | 13, `d0d7afb` | over the estimate, under the 42,000 that synthesis may hold |
| block size | about 206,000 instances planned | 8 x 26,462 + 52,387 = 264,083 standard cells, now the planned size | 13, `d0d7afb` | over the first plan, corrected |
| outlines | tile at most 5,500 um2, top at most 110,300 um2 | 5,492.4 and 110,262 um2 (sign-off's goals) | 13, `d0d7afb` | met |
| scan chains | each clock's longest chain within 10% of its mean | 17 `clk` chains of 2,104 to 2,110 flops, 0.0% over the mean of 2,109.6; `pclk` one chain of 129 (`make scan-shift`) | 13, `d0d7afb` | met |
| memory BIST | flags a faulty SRAM | done and fail with flags 0xF0 for four planted faults (`+test=bist_fail`), on the RTL and both netlists | 13, `d0d7afb` | met |
| patch-round time | at most 48 cycles | 41 (`FIGURE patch_cycles`, `+test=full`) | 13, `d0d7afb` | met |
| insertion delay, corner to any flop | under 600 ps, with a mean of 500 +-50 ps at SS and 320 +-40 ps at FF for the neighbours to match | 534.0 ps latest, mean 505.2 ps at SS; 354.3 ps latest, mean 329.2 ps at FF; stream port registers' means 481.9 and 481.6 ps at SS, 313.3 and 313.6 ps at FF (`make clock-tree`, flat, sign-off's parasitics of both levels) | 13, `d0d7afb` | met |
| skew across both levels | under 100 ps | 68.1 ps at SS and 53.2 ps at FF over 35,868 flops (`make clock-tree`) | 13, `d0d7afb` | met |
| tile outline | 1:1.2 at 58%, pins on the spine edge, M1 to M6 | 67.58 x 81.27 um, 57.9%, 709 pins on the east edge, M2 to M6 used | 4 | met |
| top channels and layers | at most 10 um, M1 to M7 | 8.78 um; routed on M2 to M7 | 7 | met |
| SLVT share | at most 25% | tile 7.6%, top 8.3% (final DEFs) | `make vt`, 13, `d0d7afb` | met |
| flops behind clock gates | at least 95%, a top gate per tile | 99.3% of 36,000 flops over both levels, 8 of 8 tiles behind their own top gate | `make gating`, 13, `d0d7afb` | met |
| idle and half-load power | at most 15% and 62% of full load | 14.9% and 59.4% (2.402 and 9.552 of 16.071 mW of standard cells, TT, final netlists of both levels); 14.4% and 59.1% in run 12 | `make power`, 13, `d0d7afb` | met, idle with 0.1 points to spare |
| SRAM enables in idle | low for the whole run | 8 of 8 low for the whole idle run on the final netlists | `make sram-idle`, 13, `d0d7afb` | met |
| static IR drop | 3% per rail at 1.25 x full load, shared as tile 0.8% and top 1.6% at full load | at full load tile 0.30%, fed at the M7 crossings; top 1.14% (worst rail, 0.80% in run 12) at the 40 um bumps; about 1.8% together at 1.25 x; maps in the integration notes | 13, `d0d7afb` | met |
| coverage | 90% of lines and branches | tile 98.8% of lines and 99.2% of branches, top 99.5% and 99.2% | CI `d0d7afb`, 13 `d0d7afb` | met |
| mutants | 26 of 30, 14 of 20 in control | tile 100% caught, 95% in control; top 90%, 95% in control; the tile's one survivor and the top's four are listed under Open | CI `d0d7afb`, 13 `d0d7afb` | met, survivors open |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC of each level | all of them for both levels (`make handoff`, part of `make signoff`) | 13, `d0d7afb` | met |

## Using it

The project needs the machine's `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the four tools named in [tools/README.rst](tools/README.rst).
From the repository root, with `build/` pointing at a scratch folder:

    make synth-tile place-tile route-tile gds-tile views-tile   # tile to GDS and its views
    make synth-top final-top gds-top         # top on the routed tile's views, to GDS
    make signoff                             # every level to GDS and its views, each level's sign-off, then our own checks
    make release                             # the same, with sign-off's release bars
    make handoff                             # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
    make eq-tile-placed                      # placed tile against the RTL
    make power-units                         # the top's power by unit and clock branch, idle and full load
    make bench                               # the twelve runs in both simulators
    python3 model/test_model.py              # the reference model's own tests
    make test                                # everything that CI runs

The test command is `make test`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, `signoff run --only lock,design,bench` at both levels, the mutants and coverage once the bench passes, the tile through global placement, equivalence of that placed netlist with the RTL, the four-state reset check, `signoff run --early` at both levels and the floorplan check.
These run in three lanes side by side: each level's bench with its mutants and coverage beside it (judged only once the bench passes), and the model with the flow.
On a fresh clone of `5bc6c99` with an empty HOME, `.ci/run` passed all 15 steps in 19 min 19 s, against 36 to 38 minutes with the steps in series, and on a fresh clone of `d0d7afb` in 23 min 10 s while a release run shared the machine.

## Where things are

| folder | content |
|---|---|
| `rtl/` | tile, top and wrapper RTL in SystemVerilog |
| `sim/` | the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, final, view and GDS scripts in OpenROAD's commands |
| `tools/` | make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, layout pictures and IR maps |
| `runs/` | the table of runs and their records |
| `scripts/` | the project's own checks: floorplan, scan shift, flat timing, clock tree, power ratios, SRAM enables, gating, Vt, utilization, and the IR feed points; the top's power breakdown by unit and its layout cells by class |

## Open

`signoff/pending` is empty: no sign-off item and no own check is open.
What remains weak or unchecked:

- The idle ratio passes with very little margin (14.9% against 15%, 14.4% in run 12), and the ratios rest on the kit's typical Liberty and on the SRAM left out as a macro. In idle the top draws 1.83 of the 2.40 mW and each tile 0.07 mW, all leakage. `make power-units` on run 13 puts 0.47 mW in the free-running clock branch (0.43 mW in run 12, before the root delay grew from three buffers to four), 0.24 mW in the ingress word's fan-out over the spine to the eight write buffers, which changes with every dropped beat, and 0.16 mW in the counters' branch, which each dropped beat opens for the drop counter. A trial of the two RTL changes that stop the last two, on a branch and laid out but not signed off, gave an idle ratio of 12.2% and a half-load ratio of 58.5% on the layout of run 12 (run 10). They stay off `main` because the RTL is frozen, and are the first candidates for an ECO.
- The top's hold slack is thin: +6.9 ps at FF in sign-off and +7.4 ps flat (+4.8 and +5.2 ps in run 12).
- The kit has no layout of the 64x256 SRAM. It stays an empty cell in the top's GDS, judged by its LEF, and its power (3 mW an access) and timing (typical view, derated 10%) are estimates.
- The trunk from the corner pin to the root point is the tree builder's chain of four buffers, moved by the tree stage onto the south band and up the spine (run 9). Below the root gates the tree is the tree builder's own (1,815 cells with the delay buffers in run 13). The SRAM clock pins arrive earlier than the flops, which sign-off's timing covers.
- The top has 32,440 cells at synthesis against the estimate of 14,000, within the 42,000 that sign-off accepts, and 52,387 in its final layout. Two settings of the placement add cells that the wires alone would not need: it keeps the buffers of its repair passes and rebuilds the scan enable tree with about 900 cells where 421 were built. Holding the tree saved about 400 cells but gave 91 and 107 ps of skew in two trials, and dropping the kept buffers left one path 426 ps short, so both stay as they are (run 13).
- The top's static drop rose from 0.80% to 1.14% at full load in run 13, within its 1.6% share. The worst point is a row end at the spine's west edge (x = 122.3 um, y = 269.2 um), under a clock leaf buffer and a repair buffer; it was not moved by an ECO.
- The SRAM model's fault hook reads only the first `+sram_fault` plusarg, so a second one is ignored, and a misspelt plusarg name is not caught. The `bist_fail` run plants all four faults at once and tells them apart by the SRAMs' fail flags; each fault alone was run by hand only.
- Four mutants of the top change only power, by holding a gate open: the scheduler gate's hold counter (1), the tile gate's `reset_tail` (15), tile 7's port gate enable (20) and the scheduler's `inflight` (93). The assertions in `pdec_assertions` fail the bench on each of them, applied by hand (run 8). Sign-off's mutant check reads the top flattened and without assertions, so they remain its survivors, within its bars, and its proof that would set a power-only mutant aside does not finish at this size, also with `patience = 3` (run 10).
- The tile's mutant 106 makes the loader's port register load on every clock. It changes no output, since only the load steps read that register and it then holds the same word, but sign-off's bounded proof left it undecided, so it survived in each tile sign-off of runs 9 and 10 (run 8 had set it aside as proved), also with `patience = 3` (run 10). No test can catch it.
- The mean arrival specified for FF (320 ps within 40 ps) is derived from the SS figure by the clock buffers' delay ratio, and the tree is built to the SS figure alone. The `pclk` registers have no specified arrival, since no stream neighbour shares that root.
- The assertions check the clock gates only against a window of six clocks around each unit's events, so a gate that stays open a few clocks too long is not caught.
- The Liberty views leave out the SDC's exceptions given with `-through` or `-to`, so they are too tight on the APB crossing's paths.
- `duplicates` finds the top's and the tile's place, route and final stages alike, since both are the same sequence of plain commands, the local rules written twice in `st_cell` and `st_local_cell`, and the BIST start and poll written twice in the testbench's `bist` and `bist_fail` runs.
