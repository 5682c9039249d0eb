# Ventotene-GPE

**Release 1.1 is commit d521c0f.** It adds a 1,250 MHz speed grade of the
engine beside the released 1,060 MHz one, both built from one RTL. Run R16
rebuilt both grades from a clean clone and passed `make signoff` (1,060 MHz),
`make signoff-1250`, each with SIGNOFF PASS at both levels and every own check
passing, `signoff run --release` on all four configurations, and
`make handoff` for both grades; `signoff/pending` is empty. The figures below
come from run R15 on the layouts of commit 22e1182, which R16 rebuilt to the
same figures, unless another run is named. The commits after the release
change documents only. The release notes are in `doc/release.rst`; release
1.0 is commit 46d6d54 and stays reproducible from it.

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15·2^27 + 1) for a zero-knowledge prover. For every row of a job it
returns the running product of n/d over all earlier rows, fully reduced and
bit-exact against the reference model. `gpe_top` takes one (n, d) pair per
tile per beat on a 512-bit AXI4-Stream, runs batches of 2,048 rows on eight
identical hardened `gpe_tile` partitions with 16 SRAMs, and returns eight
results per beat on a 256-bit AXI4-Stream. An AHB-Lite register block on the
fabric clock holds the seed, the batch count and the sticky flags. It comes in
two speed grades of ASAP7: `clk` at 943 ps (1,060 MHz) and at 800 ps
(1,250 MHz), a batch in 771 ns or 654 ns.

<img src="doc/images/gpe_top_1250_routed.png" width="120" alt="routed gpe_top of the 1,250 MHz grade: eight lanes, tile 0 north">

The picture is the routed top of the 1,250 MHz grade, drawn by
`make top-final GRADE=1250`: eight lanes, each with its pair SRAM west and
prefix SRAM east of the tile, and the control band along the north edge.

## Status

Closed:
- Specification (with the speed grades in its section 11), interface,
  integration notes, release notes and the design review table with its
  findings DR-01 to DR-27 and SG-1 to SG-4 (`doc/`).
- RTL at full size, MUL_STAGES = 6, one RTL for both grades. The only change
  since the freeze is the pair of fixes that timing at 800 ps called for
  (R14): the feeder's port clock gate enabled by the registered ready, and the
  collector's load with `m_axis_tready` as its last select. Twelve bench runs
  on the locked testbench, mutants and coverage pass.
- All four levels to GDS and SIGNOFF PASS on their locked limits; flat
  timing, scan shift through all chains, slice figure, SLVT share,
  floorplan, four-state, clock slew and the views' read-back pass in both
  grades (R15, R16).
- The grade's endpoint list by class and the fix of each class (R14); the
  tile's port split derived from measured route delays.
- Hand-off of both grades with stand-alone constraints for each mode and
  corner, each checked against the sign-off constraints (`make handoff`).

Open, each with its reason in `doc/release.rst`:
- DRC at the top runs on a draw of its windows: sixteen draws on the release
  1.0 layout covered 346 of the 533 windows (R12), and eight on the
  1,250 MHz top 285 of them (R17), all without violation; the 1,060 MHz top
  of release 1.1 ran on sign-off's draw of 107 windows.
- Hold at the top is thin: +1.8 ps (1,060 MHz) and +0.2 ps (1,250 MHz) at FF
  in sign-off, repaired to exactly its constraint.
- The SRAM clock pins reach 117.8 ps of slew at SS in the 1,250 MHz top;
  the SRAM figures rest on typical-only models (estimates), the SRAMs have no
  layout, and the kit has no LVS deck.
- Mutants survive the bench: 7, 27, 94 and 107 at the top and 13, 17 and 26
  in the tile, each analysed in the design review. The `scan_noise` run is a
  test over drawn stimuli, not a proof.

## Targets and measured results

Slack is sign-off's, at SS for setup and FF for hold, with 5% OCV and 28 ps
setup uncertainty. Every figure is from run R15 (commit 22e1182 layouts,
reproduced by the release run R16 on commit d521c0f) unless named otherwise.

| Target | 1,060 MHz limit | 1,060 MHz | 1,250 MHz limit | 1,250 MHz | Run, commit |
|---|---|---|---|---|---|
| Core clock, tile setup | ≥ 0 at 943 ps | +40.0 ps | ≥ 0 at 800 ps | +24.3 ps | R15, 22e1182 |
| Core clock, top setup | ≥ 0 at 943 ps | +50.6 ps | ≥ 0 at 800 ps | +22.5 ps | R15, 22e1182 |
| Hold at FF, tile / top | ≥ 0 | +10.1 / +1.8 ps | ≥ 0 | +10.9 / +0.2 ps | R15, 22e1182 |
| Flat timing, func setup SS / hold FF | ≥ 0 | +29.8 / +2.1 ps | ≥ 0 | +17.6 / +0.2 ps | R15, 22e1182, `make top-flat-timing` |
| Flat timing, shift hold FF | ≥ 0 | +5.4 ps | ≥ 0 | +5.9 ps | R15, 22e1182 |
| Top views against flat timing | within 2 ps at every port | pass, 934 ports (resets not judged) | same | pass, 934 ports | R15, 22e1182, `make top-view-check` |
| Clock slew at flop clock pins, TT (sign-off), tile / top | ≤ 60 ps | 30.6 / 33.2 ps | ≤ 60 ps | 32.2 / 34.7 ps | R15, 22e1182 |
| Clock slew at flop clock pins, SS (own check), tile / top | ≤ 60 ps | 41.1 / 46.0 ps | ≤ 60 ps | 43.8 / 49.0 ps | R15, 22e1182, `make clock-slew` |
| Batch time (FIGURE batch_cycles) | ≤ 900 cycles | 818 | ≤ 900 cycles and ≤ 665 ns | 818, 654.4 ns | R15, 22e1182 |
| Inversion after its operand | ≤ 230 cycles | 223 (assertion in the tile) | ≤ 230 cycles | 223 | tile test, e16439e; R15, 22e1182 |
| SLVT share of the routed netlist, tile / top | ≤ 28% | 0.06% / 0.00% | ≤ 28% | 2.11% / 0.00% | R15, 22e1182, `make check-slvt-final` |
| Tile outline (die area goal) | ≤ 2,848 um² | 2,847.65 um² | ≤ 2,848 um² | 2,847.65 um² | R15, 22e1182 |
| Top outline (die area goal) | ≤ 48,869 um² | 48,868.8 um² | ≤ 48,869 um² | 48,868.8 um² | R15, 22e1182 |
| Tile starting utilization | 62% | 62.0% | 62% (same outline) | 63.2% | R15, 22e1182, floorplan check |
| Channels between tiles | ≤ 10 um | 6.024 um | ≤ 10 um | 6.024 um | R15, 22e1182 |
| Routing layers, tile / top | M1–M6 / M1–M7, M8–M9 power | M2–M6 / M2–M7 signals | same | same | R15, 22e1182 |
| Slice registers within 2 um after routing | ≥ 95% | 99.9% (1,123 of 1,124) | ≥ 95% | 99.0% (1,113 of 1,124) | R15, 22e1182 |
| Static IR drop, tile / top, worse rail | ≤ 0.5% / ≤ 2.5% | 0.467% / 1.399% | ≤ 0.7% / ≤ 2.3% | 0.462% / 1.788% | R15, 22e1182 |
| Power on the workload at TT | estimate 120 to 180 mW | 174.7 mW | (SRAMs at 7.08 and 4.72 mW) | 207.9 mW | R15, 22e1182 |
| Mutants in the top's sign-off run: all logic / control logic | ≥ 85% (26 of 30) / ≥ 70% (14 of 20) | 28 of 30, survivors 7 and 27 / 18 of 20, survivors 94 and 107 | same | same mutants and survivors | R15, 22e1182 |
| Mutants in the tile's sign-off run: all logic / control logic | ≥ 85% (26 of 30) / ≥ 70% (14 of 20) | 27 of 30, survivors 13, 17 and 26 / 20 of 20 | same | same mutants and survivors | R15, 22e1182 |
| Coverage, top | 90% lines and branches | 99.9% lines, 99.7% branches | same | same | R15, 22e1182 |
| DRC, LVS, routing violations | none beyond a stock block | 0 | same | 0 | R15, 22e1182 |

Size and outline, from the final layouts. MUL_STAGES is 6, the depth nearest
the planned 26,000 cells a tile (R01); the plan's size is corrected, not
padded.

| Level | Die (um) | Synthesized cells, 1,060 / 1,250 MHz | Placed cells, 1,060 / 1,250 MHz | Cell area (um²), 1,060 / 1,250 MHz | Run, commit |
|---|---|---|---|---|---|
| `gpe_tile` | 67.608 x 42.120 | 14,032 / 14,330 | 16,338 / 16,601 | 2,089.4 / 2,148.0 | R15, 22e1182 |
| `gpe_top` (own logic) | 121.392 x 402.570 | 14,617 / 14,641 | 23,183 / 23,901 | 3,400.9 / 3,470.3 | R15, 22e1182 |
| All levels | | 126,873 / 129,281 | 153,887 / 156,709 | | R15, 22e1182 |

Power counts each tile from its own run (5.147 and 6.296 mW) and the 16
SRAMs with their Liberty power and stated figures (6 and 4 mW a macro,
scaled with the clock to 7.08 and 4.72 mW at 1,250 MHz); the SRAM part is an
estimate.

## Use

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
Yosys, KLayout and Python 3.11, with the ASAP7 platform under `$FLOW_HOME`.

Test command (what CI runs): `make ci`

| Command | What it does |
|---|---|
| `make ci` | model self-test; sign-off lock, design, bench, mutants and coverage; tile flow with landing checks and equivalence; early sign-off of both levels of both grades and the 1,250 MHz grade's bench and batch goal; floorplan, SLVT, slice, scan, scan-noise, four-state and hand-off manifest checks with their self-tests |
| `make signoff` | both levels of the 1,060 MHz grade from RTL to GDS, the whole sign-off run of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the own checks on the layouts: SLVT, floorplan, scan, four-state, flat timing, slice figure, the views' read-back, the hold buffer classes and clock slew |
| `make signoff-1250` | the same for the 1,250 MHz grade |
| `make handoff` | both grades: databases, GDS, LEF, Liberty (SS, FF), netlists, SPEF, stand-alone SDC for each mode and corner (checked against the sign-off constraints), the slice script and map, the run records and `MANIFEST.txt` in `build/handoff/` |
| `make endpoint-list`, `make port-shares` | setup endpoints under a threshold by class, and the tile port shares, on a grade's routed layouts |
| `make tile`, `make top-final` | one level's flow; add `GRADE=1250` for the second grade |

Layout: `rtl/` (one module per file), `sim/` (SRAM and clock-gate simulation
models), `tb/`, `model/`, `constraints/` (one set per grade and mode),
`flow/`, `tools/`, `scripts/`, `signoff/` (one configuration per grade and
level), `designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
