# Goanna-PDEC

Goanna-PDEC is the surface-code predecoder of an erasure-qubit controller.
It takes one syndrome and erasure round of each of 128 distance-11 rotated patches every microsecond on a 256-bit AXI4-Stream, keeps the last rounds of every patch in eight SRAMs, pairs the defects that erasures or local rules resolve, and sends corrections and leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and a March C- memory BIST.
The block is eight hardened tiles (`pdec_tile`) and a top (`pdec_top`) in ASAP7 at 1.0 GHz.

![placed top: eight tiles in two mirrored columns with their SRAMs in the spine](doc/pdec_top.png)

This is release 1.2, commit `ee715a3` (see the [release note](doc/release_1.2.rst)): release 1.1 with a core-reset ECO on its routed top.
In releases 1.0 and 1.1 a core reset that asserted while the core's acknowledge was crossing back to `pclk` lost the APB access, though `apb_pready` reported it done.
Release 1.2 holds the APB side's completion while the core is in reset, so such an access is carried out once after the reset, as the specification says.
`make release` on a clean checkout of `ee715a3`, with an empty build folder, rebuilt release 1.0's tile (`pdec_tile`) and top from the frozen RTL, release 1.1's ECO on that top and release 1.2's ECO on release 1.1's top, and gave `SIGNOFF PASS` with sign-off's release bars at the tile (28 checks) and at release 1.2's top (`pdec_top_eco2`, 31 checks, with a `[frozen]` table against release 1.1's routed top) (run 15).
The project's own checks pass in the same run on the tile and release 1.2's top: scan shift, flat timing at SS and FF in both modes, the clock tree over both levels at SS and FF, the four-state reset check, SRAM enables in idle, clock gating, the SLVT share, utilization, the power limits and the hand-off SDCs.
Commits after `ee715a3` change only documents and the run record.

Both ECOs are patches on release 1.0's RTL and testbench, which stay in `rtl/` and `tb/` as released (the RTL frozen since `aa9ee6b`): `eco/idle_power.patch` (release 1.1) keeps the ingress word's body at zero outside an accepted beat and gives the ingress counters a clock gate of their own, and `eco/core_reset.patch` (release 1.2) adds a reset synchronizer of `rst_n` on `pclk` that holds back the APB handshake's completion, with the testbench's new core-reset sweeps.
A script applies each to the routed top before it in place, so the top was not laid out again.
Nothing changes at the ports.
`make handoff` delivers release 1.2's top with release 1.0's tile, and the [integration notes](doc/integration.rst) give the clock, port, reset, test and power figures for chip integration.

Release 1.1 is commit `23b45c2` ([release note](doc/release_1.1.rst), run 14) and release 1.0 is commit `d0d7afb` ([release note](doc/release_1.0.rst), run 13).
`make release` on either commit rebuilds that release, and on this commit `make signoff-top` and `make signoff-eco` still sign off the tops of releases 1.0 and 1.1, which `make signoff` builds as the ECOs' starts.

## Targets

Figures come from the runs named in [runs/](runs/README.rst) and the commit in each row; release 1.1's figures (run 14, `23b45c2`) are in brackets where release 1.2 moved them.
The top's figures are those of release 1.2's top unless the row says otherwise.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the release bars (`make release`, clean checkout) | 15 `ee715a3` | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, with the release bars | 15 `ee715a3` | met |
| ECO of release 1.2 | a script on release 1.1's routed top, no new layout | 6 cells added (two flops, two tie cells, an inverter and an AOI211), 1 removed, none of release 1.1's moved, 13 nets routed again; ports, pins, pin order, outline and placement kept (`[frozen]`) | 15 `ee715a3` | met |
| ECO of release 1.1 | a script on release 1.0's routed top, no new layout | 42 cells added, 13 removed, none moved, 122 nets routed again | 14 `23b45c2` | met |
| APB access under a core reset | carried out once after the reset unless `apb_pready` rose before it | the directed case and a core reset swept over every `clk` cycle of a PATCH_EN0 write, a PATCH_EN0 read and a BIST start pass on the patched RTL and the synthesized and final netlists; the same run fails on release 1.1's RTL | 15 `ee715a3` | met |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met | tile +37.8 ps; top +63.4 ps (tile by its views); flat over both levels with both SPEFs +29.1 ps | 15 `ee715a3` | met |
| hold at SS and FF, 8 ps | met | tile +9.9 ps at FF; top +6.9 ps; flat at FF +7.4 ps | 15 `ee715a3` | met |
| tile cells | about 24,000 | 23,178 at D = 3, 26,462 in the final layout | 3 `85aff86`; 15 `ee715a3` | met |
| top cells | about 14,000 | 32,631 at synthesis of the patched RTL (32,498), 52,421 in the final layout (52,416), counted by class in the specification (`make layout-cells`, release 1.0) | 15 `ee715a3` | over the estimate, under the 42,000 that synthesis may hold |
| block size | about 206,000 instances planned | 8 x 26,462 + 52,421 = 264,117 standard cells (264,112) | 15 `ee715a3` | over the first plan, corrected |
| outlines | tile at most 5,500 um2, top at most 110,300 um2 | 5,492.4 and 110,262 um2 (sign-off's goals) | 15 `ee715a3` | met |
| scan chains | each clock's longest chain within 10% of its mean | 17 `clk` chains of 2,104 to 2,110 flops, 0.0% over the mean of 2,109.6; `pclk` one chain of 129 (`make scan-shift-eco2`); the two new flops are reset synchronizers, off the chains | 15 `ee715a3` | met |
| memory BIST | flags a faulty SRAM | done and fail with flags 0xF0 for four planted faults (`+test=bist_fail`), on the patched RTL and both netlists of the ECO | 15 `ee715a3` | met |
| patch-round time | at most 48 cycles | 41 (`FIGURE patch_cycles`, `+test=full`) | 15 `ee715a3` | met |
| insertion delay, corner to any flop | under 600 ps, with a mean of 500 +-50 ps at SS and 320 +-40 ps at FF for the neighbours to match | 534.1 ps latest, mean 505.4 ps at SS; 354.4 ps latest, mean 329.3 ps at FF; stream port registers' means 482.0 and 482.8 ps at SS, 313.3 and 314.3 ps at FF (`make clock-tree-eco2`, flat, sign-off's parasitics of both levels) | 15 `ee715a3` | met |
| skew across both levels | under 100 ps | 69.4 ps at SS and 60.4 ps at FF over 35,868 flops (`make clock-tree-eco2`) | 15 `ee715a3` | met |
| tile outline | 1:1.2 at 58%, pins on the spine edge, M1 to M6 | 67.58 x 81.27 um, 57.9%, 709 pins on the east edge, M2 to M6 used | 4 | met |
| top channels and layers | at most 10 um, M1 to M7 | 8.78 um; routed on M2 to M7 | 7 | met |
| SLVT share | at most 25% | tile 7.6%, top 8.3% (final DEFs) | `make own-checks-eco2`, 15 `ee715a3` | met |
| flops behind clock gates | at least 95%, a top gate per tile | 99.3% of 36,002 flops over both levels, 8 of 8 tiles behind their own top gate | `make own-checks-eco2`, 15 `ee715a3` | met |
| idle power (target of release 1.1) | at most 2.10 mW and 13.0% of full load | 1.941 mW, 11.9% of 16.289 mW of standard cells, TT, final netlists of both levels (1.940 mW, 11.9% of 16.288 mW; 2.402 mW, 14.9% in release 1.0) | `make power-eco2`, 15 `ee715a3` | met |
| half-load power | at most 62% of full load | 58.2%, 9.482 mW (58.2%, 9.481 mW) | `make power-eco2`, 15 `ee715a3` | met |
| full-load power | reported with its cause | 16.289 mW (16.288 mW); release 1.1's body, which returns to zero between beats, added 0.217 mW to release 1.0's 16.071 mW, and release 1.2's two flops add 0.001 mW | `make power-eco2`, 15 `ee715a3` | reported |
| SRAM enables in idle | low for the whole run | 8 of 8 low for the whole idle run on the final netlists | `make own-checks-eco2`, 15 `ee715a3` | met |
| static IR drop | 3% per rail at 1.25 x full load, shared as tile 0.8% and top 1.6% at full load | at full load tile 0.30%, fed at the M7 crossings; top 1.14% (worst rail) at the 40 um bumps; about 1.8% together at 1.25 x; maps in the integration notes | 15 `ee715a3` | met |
| coverage | 90% of lines and branches | tile 98.8% of lines and 99.2% of branches, top 99.5% and 99.2% on the patched RTL | 15 `ee715a3` | met |
| mutants | 26 of 30, 14 of 20 in control | tile 100% caught, 95% in control; top 90%, 95% in control on the patched RTL; the tile's one survivor and the top's four are listed under Open | 15 `ee715a3` | met, survivors open |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC of each level | all of them for release 1.2's top and release 1.0's tile, with an SDC for each mode that reads plainly and gives the signed-off port budgets (`make handoff`, `make handoff-sdc-check`, part of `make signoff`) | 15 `ee715a3` | met |

## Using it

The project needs the machine's `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the four tools named in [tools/README.rst](tools/README.rst).
From the repository root, with `build/` pointing at a scratch folder:

    make synth-tile place-tile route-tile gds-tile views-tile   # tile to GDS and its views
    make synth-top final-top gds-top         # release 1.0's top on the routed tile's views, to GDS
    make eco-top gds-eco views-eco           # release 1.1: the first ECO on release 1.0's routed top
    make eco2-top gds-eco2 views-eco2        # release 1.2: the second ECO on release 1.1's routed top
    make signoff                             # every level to GDS and its views, both ECOs, the sign-off of the tile and release 1.2's top, then our own checks
    make release                             # the same, with sign-off's release bars
    make handoff                             # GDS, LEF, Liberty, netlist, SPEF and an SDC for each mode of release 1.2's top and the tile in build/handoff
    make handoff-sdc-check                   # each handed-off SDC read plainly, against the constraints as the flow reads them
    make power-units-eco2                    # release 1.2's top power by unit and clock branch, idle and full load
    make eq-tile-placed                      # placed tile against the RTL
    make bench                               # release 1.0's bench, twelve runs in both simulators
    python3 model/test_model.py              # the reference model's own tests
    make test                                # everything that CI runs

The flat-timing and clock-tree checks time each routed level (its `final.v`) with the SS and FF parasitics that its sign-off writes to `build/signoff/LEVEL/parasitics`, and fail when one of these files is missing or older than that netlist.
Placed netlists are timed without wires.
CI's sign-off runs write to folders of their own, so `make test` on a built tree leaves these files in place.

The test command is `make test`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, `signoff run --only lock,design,bench` at both levels and on the patched RTL and testbench of release 1.2, the mutants and coverage once the bench passes, the tile through global placement, equivalence of that placed netlist with the RTL, the four-state reset check, synthesis of release 1.0's and release 1.2's tops with equivalence against their RTL, `signoff run --early` at both levels and the floorplan check.
These run in four lanes side by side: each level's bench with its mutants and coverage beside it (judged only once the bench passes), the model with the flow, and the bench on the patched RTL.
On a fresh clone of `a307ead` with an empty HOME, `.ci/run` passed all 19 steps in 11 min 59 s on an idle machine, and on a fresh clone of `cc1ad1a` in 19 min 34 s beside a sign-off run.

## Where things are

| folder | content |
|---|---|
| `rtl/` | tile, top and wrapper RTL in SystemVerilog, frozen as in release 1.0 |
| `eco/` | the RTL and testbench changes of releases 1.1 and 1.2, patches applied in order to copies of `rtl/` and `tb/` |
| `sim/` | the SRAM's simulation model |
| `tb/` | the self-checking top-level testbench, frozen as in release 1.0 |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, final, ECO, view, hand-off SDC and GDS scripts in OpenROAD's commands |
| `tools/` | make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review, layout pictures and IR maps |
| `runs/` | the table of runs and their records |
| `scripts/` | the project's own checks: floorplan, scan shift, flat timing, clock tree, hand-off SDC, power ratios, SRAM enables, gating, Vt, utilization, and the IR feed points; the top's power breakdown by unit and its layout cells by class; the ECOs' functional patch and their pictures |

## Open

`signoff/pending` is empty: no sign-off item and no own check is open.
What remains weak or unchecked:

- The power figures rest on the kit's typical Liberty and leave the SRAM out as a macro. Release 1.2 keeps release 1.1's figures within 0.001 mW (idle 1.941 mW, 11.9% of full load). Release 1.1 brought idle to 1.940 mW and 11.9% of full load (2.402 mW and 14.9% in release 1.0). `make power-units-eco` puts the gain in the spine's buffers and the ports' logic, now still in idle (0.28 mW), and the counters' branch (0.16 mW, of which the event gate's branch takes back 0.01 mW). The free-running clock branch (0.47 mW) is unchanged. Full load rose by 0.217 mW (1.4%), from the same buffers and logic, since the body now returns to zero between beats.
- Each ECO's functional patch is found by simulation signatures, with the solver asked only about pins whose signatures agree but whose supports differ. A false match of signatures would leave the patched netlist different from the goal, which sign-off's equivalence check of the ECO's netlist against the patched synthesis would then fail. For both ECOs the patch's own check found no differing pin after the patch, and sign-off's equivalence check passed.
- Release 1.1's new branch was sized to the moved registers' arrival at SS, and the twin buffer that it sized is RVT where the old path has SLVT. At FF the 96 moved registers now arrive 7.2 ps before release 1.0's earliest flop, which raises the skew at FF from 53.2 to 60.4 ps. Their shift paths into the tile counters lost some shared clock path, so 17 scan inputs got a hold buffer in the ECO.
- Release 1.2's synchronizer (`core_reset_apb`) falls at once with `rst_n`, and its output reaches the D pins of the APB side's flops that take the completion (`apb_pready`, the request, the transfer state and the read data) without a further synchronizer, since the specification asks that a reset before `apb_pready` stop the access. A reset edge that falls inside the setup and hold window of the `pclk` edge at which `apb_pready` would rise may therefore resolve differently in those flops for that one access. Sign-off does not judge reset-domain crossings, and the bench places every swept reset 0.3 ns after a `pclk` edge, clear of that window.
- The core-reset sweeps run at the minimum reset length of 16 `clk` cycles and with `presetn` high. An access that the core served before the reset is served again after it, and the ports cannot show whether a write was carried out once or twice; the first is undone by the reset, as the specification allows.
- No bench run disables a patch in mid-traffic. The drain's zero body (review case E1) is seen in the flush of held rounds at the end of each traffic run and in the two BIST runs, not in a directed case.
- The top's hold slack is thin: +6.9 ps at FF in sign-off and +7.4 ps flat (+4.8 and +5.2 ps in run 12).
- The kit has no layout of the 64x256 SRAM. It stays an empty cell in the top's GDS, judged by its LEF, and its power (3 mW an access) and timing (typical view, derated 10%) are estimates.
- The trunk from the corner pin to the root point is the tree builder's chain of four buffers, moved by the tree stage onto the south band and up the spine (run 9). Below the root gates the tree is the tree builder's own (1,815 cells with the delay buffers in run 13). The SRAM clock pins arrive earlier than the flops, which sign-off's timing covers.
- Release 1.0's top has 32,440 cells at synthesis against the estimate of 14,000, within the 42,000 that sign-off accepts, and 52,387 in its final layout (release 1.2's, 32,631 and 52,421). Two settings of the placement add cells that the wires alone would not need: it keeps the buffers of its repair passes and rebuilds the scan enable tree with about 900 cells where 421 were built. Holding the tree saved about 400 cells but gave 91 and 107 ps of skew in two trials, and dropping the kept buffers left one path 426 ps short, so both stay as they are (run 13).
- The top's static drop rose from 0.80% to 1.14% at full load in run 13, within its 1.6% share. The worst point is a row end at the spine's west edge (x = 122.3 um, y = 269.2 um), under a clock leaf buffer and a repair buffer; it was not moved by an ECO.
- The SRAM model's fault hook reads only the first `+sram_fault` plusarg, so a second one is ignored, and a misspelt plusarg name is not caught. The `bist_fail` run plants all four faults at once and tells them apart by the SRAMs' fail flags; each fault alone was run by hand only.
- Four mutants of the top change only power, by holding a gate open: the scheduler gate's hold counter (1), the tile gate's `reset_tail` (15), tile 7's port gate enable (20) and the scheduler's `inflight` (93). The assertions in `pdec_assertions` fail the bench on each of them, applied by hand (run 8). Sign-off's mutant check reads the top flattened and without assertions, so they remain its survivors, within its bars, and its proof that would set a power-only mutant aside does not finish at this size, also with `patience = 3` (run 10).
- The tile's mutant 106 makes the loader's port register load on every clock. It changes no output, since only the load steps read that register and it then holds the same word, but sign-off's bounded proof left it undecided, so it survived in each tile sign-off of runs 9 and 10 (run 8 had set it aside as proved), also with `patience = 3` (run 10). No test can catch it.
- The mean arrival specified for FF (320 ps within 40 ps) is derived from the SS figure by the clock buffers' delay ratio, and the tree is built to the SS figure alone. The `pclk` registers have no specified arrival, since no stream neighbour shares that root.
- The assertions check the clock gates only against a window of six clocks around each unit's events, so a gate that stays open a few clocks too long is not caught.
- The Liberty views leave out the SDC's exceptions given with `-through` or `-to`, so they are too tight on the APB crossing's paths.
- The hand-off SDCs name one reference register for each clock, the one nearest the mean arrival at SS, and `make handoff-sdc-check` compares them at SS only. Read by hand at FF they differ from the project's reading by up to 1.3 ps at the tile and 4.9 ps at the top, where the register nearest the mean is another one.
- OpenSTA passes only the falling clock edge through the `ICGx1` clock gates while `scan_en` is held at 1. Read by hand in OpenROAD in `scan_shift`, the constraints leave most of the tile's ports untimed, and the hand-off SDCs leave every port on `clk` untimed, since their reference registers sit behind such gates (integration notes, Port timing). The project's own check reads them in the router, which passes both edges.
- `make signoff` signs off the tile and release 1.2's top. The tops of releases 1.0 and 1.1 are built as the ECOs' starts and were last signed off in runs 13 and 14; `make signoff-top` and `make signoff-eco` sign them off on this commit.
- `duplicates` finds the top's and the tile's place, route and final stages alike, since both are the same sequence of plain commands, the local rules written twice in `st_cell` and `st_local_cell`, and the BIST start and poll written twice in the testbench's `bist` and `bist_fail` runs. The ECOs' stage repeats the antenna and output steps of the top's route and final stages, since release 1.0's scripts stay as they are, and `signoff/pdec_top_eco.toml` and `signoff/pdec_top_eco2.toml` repeat most of `signoff/pdec_top.toml` for the same reason.
