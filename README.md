# Ventotene-GPE

**Release 1.0 is commit 46d6d54.** Run R13 rebuilt it from a clean clone and
passed `make signoff` (SIGNOFF PASS at both levels, every own check passing),
`make handoff` and `signoff run --release` at both levels; `signoff/pending`
is empty. Every figure below comes from that run unless another is named,
and the commits after the release change documents only. The release notes
are in `doc/release.rst`.

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15·2^27 + 1) for a zero-knowledge prover, in ASAP7 at 1.06 GHz. For every
row of a job it returns the running product of n/d over all earlier rows,
fully reduced and bit-exact against the reference model. `gpe_top` takes one
(n, d) pair per tile per beat on a 512-bit AXI4-Stream, runs batches of 2,048
rows on eight identical hardened `gpe_tile` partitions with 16 SRAMs, and
returns eight results per beat on a 256-bit AXI4-Stream. An AHB-Lite register
block on the fabric clock holds the seed, the batch count and the sticky flags.

<img src="doc/images/gpe_top_routed.png" width="120" alt="routed gpe_top: eight lanes, tile 0 north">

The picture is the routed top of the release, drawn by `make top-final`:
eight lanes, each with its pair SRAM west and prefix SRAM east of the tile,
and the control band along the north edge.

## Status

Closed:
- Specification, interface, integration notes, release notes and the design
  review table with its findings DR-01 to DR-26 (`doc/`). The RTL is frozen
  at commit e16439e.
- RTL at full size, MUL_STAGES = 6; twelve bench runs (thirteen tests),
  mutants and coverage pass.
- Both levels to GDS and SIGNOFF PASS on the locked limits with the outline
  goals; flat timing, scan shift through all chains with the `scan_en`
  protocol asserted, slice figure, SLVT share, floorplan, four-state (every
  clock gate) and the views' read-back checks pass.
- Every multicycle inside one clock has its check or is gone (DR-18 to
  DR-20). The top's hold repair was fixed at its causes, from 4,828 hold
  buffers to 416 (R10).
- Hand-off views with databases and a checksum manifest (`make handoff`).

Open, each with its reason in `doc/release.rst`:
- DRC at the top runs on a draw of its windows: sixteen draws on the release
  layout covered 346 of the 533 windows, all without violation (R12).
- 378 of the 416 hold buffers serve the stream inputs, which are held for no
  time after the mean clock arrival.
- Figures that rest on the SRAM models (typical only, derated 10%) are
  estimates; the SRAMs have no layout, and the kit has no LVS deck.
- Mutants survive the bench: 7, 27, 93 and 106 at the top and 13, 17 and 26
  in the tile, each analysed in the design review. The `scan_noise` run is a
  test over drawn stimuli, not a proof.

## Targets and measured results

Figures are from run R13 on commit 46d6d54 (the same layouts and figures as
R10); slack is sign-off's, at SS for setup and FF for hold, with 5% OCV and
28 ps setup uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile setup | ≥ 0 at 943 ps | +40.0 ps | R13, 46d6d54 |
| Core clock, top setup | ≥ 0 at 943 ps | +23.0 ps | R13, 46d6d54 |
| Hold, tile / top | ≥ 0 | +10.1 / +3.1 ps | R13, 46d6d54 |
| Flat timing across the hierarchy | ≥ 0 | setup +29.8 ps SS, hold +1.1 ps FF (func), +3.8 ps FF (shift) | R13, 46d6d54, `make top-flat-timing` |
| Top views against flat timing | within 2 ps at every port | +0.6 to -2.1 ps (resets not judged) | R13, 46d6d54, `make top-view-check` |
| Clock skew, tile / top registers | (sign-off's clocks check) | 13.0 / 52.7 ps | R13, 46d6d54 |
| Clock insertion from the port, tile / top | (sign-off's clocks check) | 195 / 349 ps at SS | R13, 46d6d54 |
| Clock slew at register pins, TT | ≤ 60 ps (ASAP7) | 30.6 / 38.0 ps | R13, 46d6d54 |
| Batch time (FIGURE batch_cycles) | ≤ 900 cycles | 818 | R13, 46d6d54 |
| Inversion after its operand | ≤ 230 cycles | 223 (assertion in the tile) | tile test, e16439e |
| SLVT share, tile / top | ≤ 28% | 0.20% / 0.00% (synthesized, `make check-slvt`) | R13, 46d6d54 |
| Tile outline (die area goal) | ≤ 2,848 um² | 2,847.65 um² | R13, 46d6d54 |
| Top outline (die area goal) | ≤ 48,869 um² | 48,868.8 um² | R13, 46d6d54 |
| Tile starting utilization | 62% | 62.0% | R13, 46d6d54 |
| Channels between tiles | ≤ 10 um | 6.024 um | R13, 46d6d54 |
| Routing layers, tile / top | M1–M6 / M1–M7, M8–M9 power | M2–M6 / M2–M7 signals | R13, 46d6d54 |
| Slice registers within 2 um | ≥ 95% after routing | 99.9% (1,123 of 1,124) | R13, 46d6d54 |
| Static IR drop, tile / top share | ≤ 0.5% / ≤ 2.5% per rail | 0.467% / 1.721% | R13, 46d6d54 |
| Mutants caught, top / tile | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 / 27 of 30, 20 of 20 | R13, 46d6d54 |
| Coverage, top | 90% lines and branches | 99.9% lines, 99.7% branches | R13, 46d6d54 |
| DRC, LVS, routing violations | none beyond a stock block | 0 | R13, 46d6d54; top DRC seeds in R12 |

Size and outline, from the frozen RTL. MUL_STAGES is 6, the depth nearest
the planned 26,000 cells a tile (R01); the plan's size is corrected, not
padded.

| Level | Die (um) | Die area (um²) | Core (um) | Core area (um²) | Synthesized cells | Placed cells | Run |
|---|---|---|---|---|---|---|---|
| `gpe_tile` | 67.608 x 42.120 | 2,848 | 66.528 x 41.580 | 2,766 | 14,032 | 16,338 | R13 |
| `gpe_top` (own logic) | 121.392 x 402.570 | 48,869 | 119.232 x 400.410 | 47,742 | 14,543 | 23,289 | R13 |
| All levels | | | | | 126,756 | 153,993 | R13 |

Power on the workload at TT is 174.5 mW, of which 169.1 mW is in the macros:
41.2 mW for the eight tiles (each tile's own run) and the rest for the 16
SRAMs, whose stated 6 and 4 mW each come on top of their Liberty power (R13).

## Use

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
Yosys, KLayout and Python 3.11, with the ASAP7 platform under `$FLOW_HOME`.

Test command (what CI runs): `make ci`

| Command | What it does |
|---|---|
| `make ci` | model self-test; sign-off lock, design, bench, mutants and coverage; tile flow with landing checks and equivalence; early sign-off of both levels; floorplan, SLVT, slice, scan, scan-noise, four-state and hand-off manifest checks with their self-tests |
| `make signoff` | both levels from RTL to GDS, the whole sign-off run of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the own checks on the layouts: SLVT, floorplan, scan, four-state, flat timing, slice figure, the views' read-back and the hold buffer classes |
| `make handoff` | databases, GDS, LEF, Liberty (SS, FF), netlists, SPEF, SDC, the slice script and map, the run records and `MANIFEST.txt` in `build/handoff/` |
| `make tile`, `make top-final` | one level's flow |

Layout: `rtl/` (one module per file), `sim/` (SRAM and clock-gate simulation
models), `tb/`, `model/`, `constraints/`, `flow/`, `tools/`, `scripts/`,
`signoff/`, `designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
