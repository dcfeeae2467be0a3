# Goanna-PDEC

Goanna-PDEC is the surface-code predecoder of an erasure-qubit controller.
It takes one syndrome and erasure round of each of 128 distance-11 rotated patches every microsecond on a 256-bit AXI4-Stream, keeps the last rounds of every patch in eight SRAMs, pairs the defects that erasures or local rules resolve, and sends corrections and leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and a March C- memory BIST.
The block is eight hardened tiles (`pdec_tile`) and a top (`pdec_top`) in ASAP7 at 1.0 GHz.

![placed top: eight tiles in two mirrored columns with their SRAMs in the spine](doc/pdec_top.png)

Both levels pass sign-off in a whole `make signoff` run from a clean checkout of commit `e7e0b07` (run 8): the tile (`pdec_tile`, `SIGNOFF PASS`, 27 checks) and the top (`pdec_top`, `SIGNOFF PASS`, 30 checks), from the full-size RTL at window depth 3, each with its final database, netlist, GDS, abstract, timing views and SPEF (the top's GDS merges the tile's).
The project's own checks pass in the same run: scan shift at both levels, flat timing at SS and FF in both modes, the clock tree over both levels, the power ratios, SRAM enables in idle, clock gating, the SLVT share and utilization.
`make handoff` collects the views of each level, and the [integration notes](doc/integration.rst) give the clock, port, reset, test and power figures for chip integration.
The RTL is frozen at commit `aa9ee6b` (see the specification's section on the RTL freeze).

## Targets

Figures come from the runs named in [runs/](runs/README.rst) and the commit in each row.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`make signoff`, clean checkout) | 8, `e7e0b07` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`make signoff`, clean checkout) | 8, `e7e0b07` | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met | tile +37.8 ps; top +79.6 ps (tile by its views); flat over both levels with both SPEFs +29.1 ps | 7, 8 `e7e0b07` | met |
| hold at SS and FF, 8 ps | met | tile +9.9 ps at FF; top +5.8 ps; flat at FF +6.6 ps | 7, 8 `e7e0b07` | met |
| tile cells | about 24,000 | 23,178 at D = 3 | 3, `85aff86` | met |
| top cells | about 14,000 | 32,440 at synthesis | 7, `aa9ee6b` | over the estimate, under the 42,000 that synthesis may hold |
| patch-round time | at most 48 cycles | 41 (`FIGURE patch_cycles`, `+test=full`) | 7, 8 `e7e0b07` | met |
| insertion delay, corner to any flop | under 600 ps (built to 500 +-50) | 511.4 ps latest, mean 481.8 ps (`make clock-tree`, flat, sign-off's SS parasitics of both levels); 336.6 ps and mean 312.8 ps at FF, given in the integration notes | 7, 8 `e7e0b07` | met |
| skew across both levels | under 100 ps | 70.7 ps over 35,868 flops (`make clock-tree`); SRAM clock pins 402 to 545 ps, reported apart | 7, 8 `e7e0b07` | met |
| tile outline | 1:1.2 at 58%, pins on the spine edge, M1 to M6 | 67.58 x 81.27 um, 57.9%, 709 pins on the east edge, M2 to M6 used | 4 | met |
| top channels and layers | at most 10 um, M1 to M7 | 8.78 um; routed on M2 to M7 | 7 | met |
| SLVT share | at most 25% | tile 7.6%, top 10.5% (final DEFs) | `make vt`, 7, 8 `e7e0b07` | met |
| flops behind clock gates | at least 95%, a top gate per tile | 99.3% of 36,000 flops over both levels, 8 of 8 tiles behind their own top gate | `make gating`, 7, 8 `e7e0b07` | met |
| idle and half-load power | at most 15% and 62% of full load | 14.4% and 59.1% (2.312 and 9.466 of 16.004 mW of standard cells, TT, final netlists of both levels) | `make power`, 7, 8 `e7e0b07` | met |
| SRAM enables in idle | low for the whole run | 8 of 8 low for the whole idle run on the final netlists | `make sram-idle`, 7, 8 `e7e0b07` | met |
| static IR drop | 3% per rail at 1.25 x full load, shared as tile 0.8% and top 1.6% at full load | at full load tile 0.30%, fed at the M7 crossings; top 0.80% (worst rail) at the 40 um bumps; about 1.4% together at 1.25 x; maps in the integration notes | 7, 8 `e7e0b07` | met |
| coverage | 90% of lines and branches | 99.3% and 99.2% at the tile's last count; passed at both levels in CI and in run 8 | CI and 8, `e7e0b07` | met |
| mutants | 26 of 30, 14 of 20 in control | passed at both levels in run 8 and in CI; the tile has no survivor, the top's four are listed under Open | 8 and CI, `e7e0b07` | met, survivors open |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC of each level | all of them for both levels, the top's views new in this run (`make handoff`, part of `make signoff`) | 8, `e7e0b07` | met |

## Using it

The project needs the machine's `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the four tools named in [tools/README.rst](tools/README.rst).
From the repository root, with `build/` pointing at a scratch folder:

    make synth-tile place-tile route-tile gds-tile views-tile   # tile to GDS and its views
    make synth-top final-top gds-top         # top on the routed tile's views, to GDS
    make signoff                             # every level to GDS and its views, each level's sign-off, then our own checks
    make handoff                             # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, final, view and GDS scripts in OpenROAD's commands |
| `tools/` | make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, layout pictures and IR maps |
| `runs/` | the table of runs and their records |
| `scripts/` | the project's own checks: floorplan, scan shift, flat timing, clock tree, power ratios, SRAM enables, gating, Vt, utilization, and the IR feed points |

## Open

`signoff/pending` is empty: no sign-off item and no own check is open.
What remains weak or unchecked:

- The idle ratio passes with little margin (14.4% against 15%), and the ratios rest on the kit's typical Liberty and on the SRAM left out as a macro.
- The top's hold slack is thin: +5.8 ps at FF in sign-off and +6.6 ps flat.
- The kit has no layout of the 64x256 SRAM. It stays an empty cell in the top's GDS, judged by its LEF, and its power (3 mW an access) and timing (typical view, derated 10%) are estimates.
- Below the root gates the top's clock tree is the tree builder's own (about 1,900 buffers), not a hand-placed trunk; the SRAM clock pins arrive from 402 to 545 ps, against 441 to 511 ps for the flops, which sign-off's timing covers.
- The top has 32,440 cells at synthesis against the estimate of 14,000, within the 42,000 that sign-off accepts.
- Four mutants of the top change only power, by holding a gate open: the scheduler gate's hold counter (1), the tile gate's `reset_tail` (15), tile 7's port gate enable (20) and the scheduler's `inflight` (93). The assertions in `pdec_assertions` fail the bench on each of them, applied by hand (run 8), but sign-off's mutant check reads the top without assertions, so they remain its survivors, within its bars.
- The assertions check the clock gates only against a window of six clocks around each unit's events, so a gate that stays open a few clocks too long is not caught.
- The Liberty views leave out the SDC's exceptions given with `-through` or `-to`, so they are too tight on the APB crossing's paths. The FF insertion figures in the integration notes come from the clock-tree script run by hand at FF, whose band check is for SS.
- `duplicates` finds the top's and the tile's final stages alike, and the local rules written twice in `st_cell` and `st_local_cell`.
