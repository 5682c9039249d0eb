# Ventotene-GPE

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15·2^27 + 1) for a zero-knowledge prover, in ASAP7 at 1.06 GHz. For every
row of a job it returns the running product of n/d over all earlier rows,
fully reduced and bit-exact against the reference model. `gpe_top` takes one
(n, d) pair per tile per beat on a 512-bit AXI4-Stream, runs batches of 2,048
rows on eight identical hardened `gpe_tile` partitions with 16 SRAMs, and
returns eight results per beat on a 256-bit AXI4-Stream. An AHB-Lite register
block on the fabric clock holds the seed, the batch count and the sticky flags.

<img src="doc/images/gpe_top_routed.png" width="120" alt="routed gpe_top: eight lanes, tile 0 north">

The picture is the routed top (run R08), drawn by `make top-final`: eight lanes, each with its pair SRAM
west and prefix SRAM east of the tile, and the control band along the north
edge.

## Status

Both levels are signed off. The whole sign-off run ended SIGNOFF PASS for
`gpe_tile` on commit 0db3dfb (run R06) and for `gpe_top` on commit a039e69
(run R08), and the project's own checks pass on the same layouts. `make
signoff` from a clean clone of commit 07f8385 rebuilt both levels to the same
layouts and passed again, own checks included (run R09). `signoff/pending` is
empty. The RTL is frozen at commit e16439e.

Closed:
- Specification, interface, integration notes and the design review table (`doc/`).
- RTL at full size, MUL_STAGES = 6; twelve bench runs, mutants and coverage pass.
- Both levels to GDS and SIGNOFF PASS; flat timing, scan shift through all
  chains, slice figure, SLVT share, floorplan and four-state checks pass.

Open:
- About 4,800 hold buffers at the top (R08), mostly on the stream inputs,
  the shift paths and the exchange outputs; fewer of them would save area.
- Figures that rest on the SRAM models (typical only, derated 10%) are estimates.

## Targets and measured results

Figures are from the runs in `runs/runs.rst`; slack is sign-off's, at SS for
setup and FF for hold, with 5% OCV and 28 ps setup uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile setup | ≥ 0 at 943 ps | +40.0 ps | R06, 0db3dfb |
| Core clock, top setup | ≥ 0 at 943 ps | +25.6 ps | R08, a039e69 |
| Hold, tile / top | ≥ 0 | +10.1 / +7.5 ps | R06 0db3dfb / R08 a039e69 |
| Flat timing across the hierarchy | ≥ 0 | setup +29.8 ps SS, hold +4.0 ps FF | R08 a039e69, `make top-flat-timing` |
| Clock skew, tile / top registers | (sign-off's clocks check) | 13.0 / 35.8 ps | R06 0db3dfb / R08 a039e69 |
| Clock insertion from the port, tile / top | (sign-off's clocks check) | 195 / 341 ps at SS | R06 0db3dfb / R08 a039e69 |
| Clock slew at register pins, TT | ≤ 60 ps (ASAP7) | 30.6 / 27.9 ps | R06 0db3dfb / R08 a039e69 |
| Batch time (FIGURE batch_cycles) | ≤ 900 cycles | 818 | R08, a039e69 |
| Inversion after its operand | ≤ 230 cycles | 223 (assertion in the tile) | tile test, e16439e |
| SLVT share, tile / top | ≤ 28% | 0.06% / 0.00% | R06 0db3dfb / R08 a039e69 |
| Tile starting utilization | 62% | 62.0% | R06, 0db3dfb |
| Channels between tiles | ≤ 10 um | 6.024 um | R08, a039e69 |
| Routing layers, tile / top | M1–M6 / M1–M7, M8–M9 power | M2–M6 / M2–M7 signals | R06 0db3dfb / R08 a039e69 |
| Slice registers within 2 um | ≥ 95% after routing | 99.9% (1,123 of 1,124) | R06, 0db3dfb |
| Static IR drop, tile / top share | ≤ 0.5% / ≤ 2.5% per rail | 0.467% / 1.36% | R06 0db3dfb / R08 a039e69 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | R08, a039e69 |
| Coverage | 90% lines and branches | 99.9% lines, 99.7% branches | R08, a039e69 |
| DRC, LVS, routing violations | none beyond a stock block | 0 | R06 0db3dfb / R08 a039e69 |

Size and outline, from the frozen RTL. MUL_STAGES is 6, the depth nearest
the planned 26,000 cells a tile (R01); the plan's size is corrected, not
padded.

| Level | Die (um) | Die area (um²) | Core (um) | Core area (um²) | Synthesized cells | Placed cells | Run |
|---|---|---|---|---|---|---|---|
| `gpe_tile` | 67.608 x 42.120 | 2,848 | 66.528 x 41.580 | 2,766 | 14,032 | 16,338 | R06 |
| `gpe_top` (own logic) | 121.392 x 402.570 | 48,869 | 119.232 x 400.410 | 47,742 | 14,543 | 28,793 | R08 |
| All levels | | | | | 126,756 | 159,497 | R08 |

Power on the workload at TT is 174.6 mW, of which 169.1 mW is in the macros:
41.2 mW for the eight tiles (each tile's own run) and the rest for the 16
SRAMs, whose stated 6 and 4 mW each come on top of their Liberty power (R08).

## Use

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
Yosys, KLayout and Python 3.11, with the ASAP7 platform under `$FLOW_HOME`.

Test command (what CI runs): `make ci`

| Command | What it does |
|---|---|
| `make ci` | model self-test; sign-off lock, design, bench, mutants and coverage; tile flow with landing checks and equivalence; early sign-off of both levels; floorplan, SLVT, slice, scan and four-state checks with their self-tests |
| `make signoff` | both levels from RTL to GDS, the whole sign-off run of each, and the own checks on the layouts |
| `make handoff` | GDS, LEF, Liberty (SS, FF), netlists, SPEF, SDC, the slice script and map, and the run records in `build/handoff/` |
| `make tile`, `make top-final` | one level's flow |

Layout: `rtl/` (one module per file), `sim/` (SRAM and clock-gate simulation
models), `tb/`, `model/`, `constraints/`, `flow/`, `tools/`, `scripts/`,
`signoff/`, `designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
