# Goanna-PDEC

Goanna-PDEC is the surface-code predecoder of an erasure-qubit controller.
It takes one syndrome and erasure round of each of 128 distance-11 rotated patches every microsecond on a 256-bit AXI4-Stream, keeps the last rounds of every patch in eight SRAMs, pairs the defects that erasures or local rules resolve, and sends corrections and leftover defects to the global decoder on a 128-bit AXI4-Stream.
An APB3 port on its own clock holds the patch enables, the event counters and a March C- memory BIST.
The block is eight hardened tiles (`pdec_tile`) and a top (`pdec_top`) in ASAP7 at 1.0 GHz.

![placed top: eight tiles in two mirrored columns with their SRAMs in the spine](doc/pdec_top.png)

The design is **not signed off**.
This state is a trial netlist: the RTL, the testbench and the reference model are complete at full size, both levels are synthesized and placed on their floorplans with the real scan and constraints, and nothing is routed yet.

## Targets

Figures come from commit `a07ded9` and the runs named in [runs/](runs/README.rst), unless a row says otherwise.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS, placed tile | 1.0 ns, within 50 ps before routing | +14.4 ps (run 2, ideal clocks) | met at placement |
| core clock, setup at SS, placed top | 1.0 ns | +23.1 ps (run 2, ideal clocks) | met at placement |
| hold at SS and FF, OCV 5% | 8 ps uncertainty | not routed | open |
| tile cells | about 24,000 planned; 72,000 at synthesis | 50,097 at D = 3 (run 1) | over the plan, under the limit |
| top cells | about 14,000 planned; 42,000 at synthesis | 32,524 (run 2) | over the plan, under the limit |
| patch-round time (`patch_cycles`) | at most 48 cycles | 46 (`+test=full`, Verilator) | met |
| insertion delay, corner to any flop | under 600 ps | no clock tree yet | open |
| skew across both levels | under 100 ps | no clock tree yet | open |
| tile outline | 1:1.2 at 58%, pins on the spine edge, M1 to M6 | 97.12 x 116.64 um, 57.9%, 709 pins east | met |
| top channels | at most 10 um, M1 to M7 | 8.74 um | met |
| SLVT share | at most 25% | 3.9% of the placed tile | met at placement |
| flops behind clock gates | at least 95%, with a top gate per tile | 99.6% in the tile, 85.9% at the top, about 97.6% overall | met at synthesis |
| idle and half-load power | at most 15% and 62% of full load | not measured | open |
| SRAM enables in idle | low for the whole run | not measured on a netlist | open |
| static IR drop | 3% per rail at 1.25 x full load | estimate only (see runs) | open |

## Using it

The project needs the machine's `signoff` command, Verilator, OpenROAD, Yosys and KLayout, and the four tools named in [tools/README.rst](tools/README.rst).
From the repository root, with `build/` pointing at a scratch folder:

    make synth-tile place-tile views-tile    # tile through placement and its views
    make synth-top place-top                 # top on the placed tile
    make eq-tile-placed                      # placed tile against the RTL
    make bench                               # the ten runs in both simulators
    python3 model/test_model.py              # the reference model's own tests
    make test                                # everything that CI runs

The test command is `make test`, which `.ci/run` calls after installing what it needs.
It runs the model's tests, `signoff run --only lock,design,bench` at both levels, the mutants once the bench passes, the tile through global placement, equivalence of that placed netlist with the RTL, the four-state reset check, `signoff run --early` at both levels and the floorplan check.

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

Every item that sign-off or our own checks still fail stands in `signoff/pending` with its reason.
The largest are the missing clock trees, routing and GDS, and every check that reads them (timing with parasitics, power, IR drop, DRC and LVS).
The tile is twice the planned size, so the top is 341.5 x 531.9 um against the planned 250 x 360 um, and the farthest tile clock pin is about 720 um from the corner.
