# Goanna-PDEC

Goanna-PDEC is the surface-code predecoder of an erasure-qubit controller.
It takes one syndrome and erasure round of each of 128 distance-11 rotated patches every microsecond on a 256-bit AXI4-Stream, keeps the last rounds of every patch in eight SRAMs, pairs the defects that erasures or local rules resolve, and sends corrections and leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and a March C- memory BIST.
The block is eight hardened tiles (`pdec_tile`) and a top (`pdec_top`) in ASAP7 at 1.0 GHz.

![placed top: eight tiles in two mirrored columns with their SRAMs in the spine](doc/pdec_top.png)

Both levels pass sign-off with sign-off's release bars in a whole `make release` run from a clean checkout of commit `bf1d827` (run 12): the tile (`pdec_tile`, `SIGNOFF PASS`, 27 checks) and the top (`pdec_top`, `SIGNOFF PASS`, 30 checks), from the full-size RTL at window depth 3, each with its final database, netlist, GDS, abstract, timing views and SPEF (the top's GDS merges the tile's).
The project's own checks pass in the same run: scan shift at both levels, flat timing at SS and FF in both modes, the clock tree over both levels at SS and FF, the four-state reset check, SRAM enables in idle, clock gating, the SLVT share, utilization and the power ratios.
`make signoff` without the release bars passed in the same way on clean checkouts of `57b0256` (run 10) and `56720c4` (run 11).
The final DEFs of runs 9 to 12 are the same byte for byte, and every figure below is the same in each.
Since `56720c4` only `make release` (`b232afa`), `make test`, now in three lanes side by side (`5bc6c99`), and documents have changed.
`make handoff` collects the views of each level, and the [integration notes](doc/integration.rst) give the clock, port, reset, test and power figures for chip integration.
The RTL is frozen at commit `aa9ee6b` (see the specification's section on the RTL freeze).

## Targets

Figures come from the runs named in [runs/](runs/README.rst) and the commit in each row.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, with the release bars (`make release`, clean checkout) | 12 `bf1d827`; without the bars 10 `57b0256`, 11 `56720c4` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the release bars (`make release`, clean checkout) | 12 `bf1d827`; without the bars 10 `57b0256`, 11 `56720c4` | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met | tile +37.8 ps; top +82.7 ps (tile by its views); flat over both levels with both SPEFs +29.1 ps | 12, `bf1d827` | met |
| hold at SS and FF, 8 ps | met | tile +9.9 ps at FF; top +4.8 ps; flat at FF +5.2 ps | 12, `bf1d827` | met |
| tile cells | about 24,000 | 23,178 at D = 3 | 3, `85aff86` | met |
| top cells | about 14,000 | 32,440 at synthesis | 7, `aa9ee6b` | over the estimate, under the 42,000 that synthesis may hold |
| patch-round time | at most 48 cycles | 41 (`FIGURE patch_cycles`, `+test=full`) | 12, `bf1d827` | met |
| insertion delay, corner to any flop | under 600 ps, with a mean of 500 +-50 ps at SS and 320 +-40 ps at FF for the neighbours to match | 515.9 ps latest, mean 484.2 ps at SS; 340.4 ps latest, mean 315.2 ps at FF; stream port registers' means 462.9 and 460.7 ps at SS, 302.9 and 304.0 ps at FF (`make clock-tree`, flat, sign-off's parasitics of both levels) | 12, `bf1d827` | met |
| skew across both levels | under 100 ps | 72.2 ps at SS and 55.8 ps at FF over 35,868 flops (`make clock-tree`); SRAM clock pins 406 to 545 ps at SS, reported apart | 12, `bf1d827` | met |
| tile outline | 1:1.2 at 58%, pins on the spine edge, M1 to M6 | 67.58 x 81.27 um, 57.9%, 709 pins on the east edge, M2 to M6 used | 4 | met |
| top channels and layers | at most 10 um, M1 to M7 | 8.78 um; routed on M2 to M7 | 7 | met |
| SLVT share | at most 25% | tile 7.6%, top 8.2% (final DEFs) | `make vt`, 12, `bf1d827` | met |
| flops behind clock gates | at least 95%, a top gate per tile | 99.3% of 36,000 flops over both levels, 8 of 8 tiles behind their own top gate | `make gating`, 12, `bf1d827` | met |
| idle and half-load power | at most 15% and 62% of full load | 14.4% and 59.1% (2.305 and 9.461 of 15.999 mW of standard cells, TT, final netlists of both levels) | `make power`, 12, `bf1d827` | met |
| SRAM enables in idle | low for the whole run | 8 of 8 low for the whole idle run on the final netlists | `make sram-idle`, 12, `bf1d827` | met |
| static IR drop | 3% per rail at 1.25 x full load, shared as tile 0.8% and top 1.6% at full load | at full load tile 0.30%, fed at the M7 crossings; top 0.80% (worst rail) at the 40 um bumps; about 1.4% together at 1.25 x; maps in the integration notes | 12, `bf1d827` | met |
| coverage | 90% of lines and branches | tile 98.8% of lines and 99.2% of branches, top 99.3% and 99.0% | CI `5bc6c99`, 12 `bf1d827` | met |
| mutants | 26 of 30, 14 of 20 in control | tile 100% caught, 95% in control; top 90%, 95% in control; the tile's one survivor and the top's four are listed under Open | CI `5bc6c99`, 12 `bf1d827` | met, survivors open |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC of each level | all of them for both levels (`make handoff`, part of `make signoff`) | 12, `bf1d827` | met |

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
On a fresh clone of `5bc6c99` with an empty HOME, `.ci/run` passed all 15 steps in 19 min 19 s, against 36 to 38 minutes with the steps in series.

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
| `scripts/` | the project's own checks: floorplan, scan shift, flat timing, clock tree, power ratios, SRAM enables, gating, Vt, utilization, and the IR feed points; the top's power breakdown by unit |

## Open

`signoff/pending` is empty: no sign-off item and no own check is open.
What remains weak or unchecked:

- The idle ratio passes with little margin (14.4% against 15%), and the ratios rest on the kit's typical Liberty and on the SRAM left out as a macro. In idle the top draws 1.73 of the 2.31 mW and each tile 0.07 mW, all leakage. `make power-units` breaks the top's share down (run 10): 0.43 mW in the free-running clock branch, 0.28 mW in the ingress word's fan-out over the spine to the eight write buffers, which changes with every dropped beat, and 0.16 mW in the counters' branch, which each dropped beat opens for the drop counter. A trial of the two RTL changes that stop the last two, on a branch and laid out but not signed off, gave an idle ratio of 12.2% and a half-load ratio of 58.5%. They stay off `main` because the RTL is frozen, and are the first candidates for an ECO.
- The top's hold slack is thin: +4.8 ps at FF in sign-off and +5.2 ps flat. The worst path is a scan input to the first flop of the `pclk` chain, judged in the functional mode with no input delay against the mean arrival.
- The kit has no layout of the 64x256 SRAM. It stays an empty cell in the top's GDS, judged by its LEF, and its power (3 mW an access) and timing (typical view, derated 10%) are estimates.
- The trunk from the corner pin to the root point is the tree builder's chain of four buffers, moved by the tree stage onto the south band and up the spine (run 9). Below the root gates the tree is the tree builder's own (about 1,900 buffers). The SRAM clock pins arrive from 406 to 545 ps at SS, against 444 to 516 ps for the flops, which sign-off's timing covers.
- The top has 32,440 cells at synthesis against the estimate of 14,000, within the 42,000 that sign-off accepts.
- Four mutants of the top change only power, by holding a gate open: the scheduler gate's hold counter (1), the tile gate's `reset_tail` (15), tile 7's port gate enable (20) and the scheduler's `inflight` (93). The assertions in `pdec_assertions` fail the bench on each of them, applied by hand (run 8). Sign-off's mutant check reads the top flattened and without assertions, so they remain its survivors, within its bars, and its proof that would set a power-only mutant aside does not finish at this size, also with `patience = 3` (run 10).
- The tile's mutant 106 makes the loader's port register load on every clock. It changes no output, since only the load steps read that register and it then holds the same word, but sign-off's bounded proof left it undecided, so it survived in each tile sign-off of runs 9 and 10 (run 8 had set it aside as proved), also with `patience = 3` (run 10). No test can catch it.
- The mean arrival specified for FF (320 ps within 40 ps) is derived from the SS figure by the clock buffers' delay ratio, and the tree is built to the SS figure alone. The `pclk` registers have no specified arrival, since no stream neighbour shares that root.
- The assertions check the clock gates only against a window of six clocks around each unit's events, so a gate that stays open a few clocks too long is not caught.
- The Liberty views leave out the SDC's exceptions given with `-through` or `-to`, so they are too tight on the APB crossing's paths.
- `duplicates` finds the top's and the tile's place, route and final stages alike, since both are the same sequence of plain commands, and the local rules written twice in `st_cell` and `st_local_cell`.
