# Ventotene-GPE

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15·2^27 + 1) for a zero-knowledge prover, in ASAP7 at 1.06 GHz. For every
row of a job it returns the running product of n/d over all earlier rows,
fully reduced and bit-exact against the reference model. `gpe_top` takes one
(n, d) pair per tile per beat on a 512-bit AXI4-Stream, runs batches of 2,048
rows on eight identical hardened `gpe_tile` partitions with 16 SRAMs, and
returns eight results per beat on a 256-bit AXI4-Stream. An AHB-Lite register
block on the fabric clock holds the seed, the batch count and the sticky flags.

<img src="doc/images/gpe_top_placed.png" width="130" alt="placed gpe_top: eight lanes, tile 0 north">

The picture is the placed top (run R04): eight lanes, each with its pair SRAM
west and prefix SRAM east of the tile, and the control band along the north
edge.

## Status

Not signed off. The RTL, testbench, model, constraints and the layout flow
through placement exist at full size for both levels. Clock trees, routing,
GDS and the whole sign-off run are the next milestone; until then every
unmet sign-off item stands in `signoff/pending` with its reason.

Closed:
- Specification, interface, integration notes and the design review table (`doc/`).
- RTL of every unit at full size, MUL_STAGES = 6; the bench's twelve runs pass.
- Mutants and bench in sign-off (R05); tile placed within the timing bar (R03).
- Top placed on its floorplan through global placement (R04).

Open:
- Clock trees, routing, GDS, views and the whole sign-off run at both levels.
- Flat timing across the hierarchy (the clock plan of the design review), IR drop, slice figure after routing.
- Coverage in CI (from RTL freeze on).

## Targets and measured results

Figures are from the runs in `runs/runs.rst`. Before the clock tree, slack is
an estimate with ideal clocks and placement wires.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Batch time (FIGURE batch_cycles) | ≤ 900 cycles | 818 | R05, 96a3299 |
| Inversion after its operand | ≤ 230 cycles | 223 (assertion in the tile) | tile test, 4ac0acc |
| Tile setup at SS, placed | WNS ≥ −47 ps (milestone) | +35.9 ps, TNS 0 | R03, e16439e |
| Top setup at SS, placed | sign-off 0 ps | +41.2 ps, TNS 0 | R04, 4663c1d |
| Hold, both corners | ≥ 0 | not run | |
| SLVT share, each level | ≤ 28% | tile 0.2%, top 0.0% (synthesis) | R03, R04 |
| Tile starting utilization | 62% | 62.0% | R03, e16439e |
| Channels between tiles | ≤ 10 um | 6.024 um | R04, 4663c1d |
| Slice registers within 2 um | ≥ 95% after routing | 100% after placement | R03, e16439e |
| Static IR drop | 3% per rail | not run | |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | R05, 96a3299 |
| Coverage | 90% lines and branches | 99.9% lines, 99.7% branches | sign-off coverage check, 3760db7 |

Size and outline. MUL_STAGES is 6, the depth nearest the planned 26,000 cells
a tile (R01). The synthesized tile has 14,032 cells and the top's own logic
14,567, so all levels hold about 127,000 synthesized cells against the
planned 224,000; the plan's size is corrected, not padded. The tile is
67.608 x 42.120 um (156 rows) and the top die 121.392 x 402.570 um.

## Use

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator, Yosys,
KLayout and Python 3.11, with the ASAP7 platform under `$FLOW_HOME`.

Test command (what CI runs): `make ci`

| Command | What it does |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, scan, slices, placement, views, equivalence |
| `make top-gpl` | top synthesis, floorplan, pins, grid, global placement |
| `make ci` | model self-test, sign-off lock/design/bench/mutants, tile flow with landing checks and equivalence, early sign-off of both levels, floorplan, SLVT, scan and four-state checks |

Layout: `rtl/` (one module per file), `sim/` (SRAM and clock-gate simulation
models), `tb/`, `model/`, `constraints/`, `flow/`, `tools/`, `scripts/`,
`signoff/`, `designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
