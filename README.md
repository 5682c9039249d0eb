# Ventotene-GPE

**Release 1.2 is commit e22cf73.** It adds an interrupt to the engine:
INT_ENABLE, INT_STATUS and a registered `irq` output on the fabric clock, so
that firmware can wait for a batch or a flag instead of polling STATUS. The
change is a functional ECO on the routed top of release 1.1 in both speed
grades: the tile, the SRAMs and every `clk` cell are as released, the frozen
top rebuilds to release 1.1's final DEF byte for byte, and the ECO adds 42
(1,060 MHz) and 40 (1,250 MHz) logic cells and removes or moves none. Run
R19 rebuilt everything from a clean clone and passed `make signoff` and
`make signoff-1250` with `--release` (SIGNOFF PASS on all six
configurations: tile, frozen top and ECO top of each grade, and every own
check) and `make handoff`; `signoff/pending` is empty. The release notes
are in `doc/release.rst`; releases 1.1 (commit d521c0f) and 1.0 (commit
46d6d54) stay reproducible from their commits. The commits after the
release change documents and run records only.

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15·2^27 + 1) for a zero-knowledge prover. For every row of a job it
returns the running product of n/d over all earlier rows, fully reduced and
bit-exact against the reference model. `gpe_top` takes one (n, d) pair per
tile per beat on a 512-bit AXI4-Stream, runs batches of 2,048 rows on eight
identical hardened `gpe_tile` partitions with 16 SRAMs, and returns eight
results per beat on a 256-bit AXI4-Stream. An AHB-Lite register block on the
fabric clock holds the seed, the batch count, the sticky flags and, from
release 1.2, the interrupt enables and status behind the `irq` output. It comes in
two speed grades of ASAP7: `clk` at 943 ps (1,060 MHz) and at 800 ps
(1,250 MHz), a batch in 771 ns or 654 ns.

<img src="doc/images/gpe_top_1250_routed.png" width="120" alt="routed gpe_top of the 1,250 MHz grade: eight lanes, tile 0 north">

The picture is the routed top of the 1,250 MHz grade, drawn by
`make top-final GRADE=1250`: eight lanes, each with its pair SRAM west and
prefix SRAM east of the tile, and the control band along the north edge.

## Status

Closed:
- Specification (the speed grades in its section 11, the interrupt ECO in
  section 12), interface (the interrupt in its section 3.5), integration
  notes (release 1.2 in section 11), release notes and the design review
  table with its findings DR-01 to DR-27, SG-1 to SG-4 and EC-1 to EC-4
  (`doc/`).
- RTL at full size, MUL_STAGES = 6, one RTL for both grades, frozen at
  release 1.1. The interrupt is a patch in `eco/interrupt/` that make applies
  to a copy, with the patches of the testbench, the four-state test and the
  constraints; a patch that does not apply exactly stops the build.
- The interrupt ECO on the routed top of both grades (`make eco-top`, R18):
  add-only, the new cells in the filler with only the fillers under them
  removed, the read terms ORed into the released `hrdata[3:0]` drivers, the
  six new flops on existing `fclk` leaves at the north end of scan chain 32
  (394 flops), incremental routing of the touched nets only.
- All six configurations SIGNOFF PASS on their locked limits, the ECO tops
  with their frozen check (only `irq` and the six flops excepted) and goals
  (0 logic cells moved, 0 removed, at most 200 added); the project's own
  checks pass on the frozen and the ECO tops of both grades (R19).
- Hand-off of both grades with the ECO top as `gpe_top`, its views with
  `irq`, stand-alone constraints for each mode and corner with the `irq`
  budget, and the ECO patches (`make handoff`).

Open, each with its reason in `doc/release.rst`:
- DRC at the top runs on a draw of its windows (107 of 533 a run); further
  draws were run on release 1.0 (R12) and the 1,250 MHz top of 1.1 (R17).
- Hold at the top is thin: +1.8 ps (1,060 MHz) and +0.2 ps (1,250 MHz) at FF
  in sign-off, on released paths that the ECO did not touch.
- The SRAM clock pins reach 117.8 ps of slew at SS in the 1,250 MHz top;
  the SRAM figures rest on typical-only models (estimates), the SRAMs have no
  layout, and the kit has no LVS deck.
- Mutants survive the bench: 8, 27, 94 and 107 at the top (the same changes
  as release 1.1's 7, 27, 94 and 107, none in the new logic) and 13, 17 and
  26 in the tile, each analysed in the design review.
- A core reset in a window of about two `clk` cycles around a batch's last
  output beat can lose that batch's report and BATCH_DONE, as in release
  1.1; the interface specification states it and firmware treats a core
  reset as the end of the job.

## Targets and measured results

Slack is sign-off's, at SS for setup and FF for hold, with 5% OCV and 28 ps
setup uncertainty. The first table gives the tiles and the frozen tops of
both grades. Every figure in it is from run R15 (commit 22e1182 layouts,
reproduced by the release runs R16 on commit d521c0f and R19 on commit
e22cf73, which rebuilt the same final DEFs) unless named otherwise.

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

The interrupt ECO of release 1.2 is given in the table below, for the ECO
top of each grade, from the release run R19 on commit e22cf73 unless named
otherwise. The figures that the ECO did not change (the tiles, the frozen
paths) are those of the table above.

| Target | Limit | 1,060 MHz ECO top | 1,250 MHz ECO top | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with `--release` | PASS, 32 checks | PASS, 32 checks | R19, e22cf73 |
| Frozen top's final DEF | release 1.1's, byte for byte | equal | equal | R19, e22cf73, `make eco-frozen-check` |
| Frozen check: ports, placement, outline, pins, pin order, clock tree | unchanged but `irq` and the six new flops | pass | pass | R19, e22cf73 |
| Logic cells moved / removed / added | 0 / 0 / ≤ 200 | 0 / 0 / 42 | 0 / 0 / 40 | R19, e22cf73 |
| Fillers removed / added (the check counts none) | under new cells only | 190 / 16 | 181 / 13 | R18, da8ddf7 |
| Nets rerouted | touched nets and the fclk leaves that gained a flop | 81 | 78 | R19, e22cf73 |
| Top setup at SS / hold at FF | ≥ 0 | +50.6 / +1.8 ps | +22.5 / +0.2 ps | R19, e22cf73 |
| New paths, setup at SS / hold at FF (layout step) | ≥ 0; hold ≥ 5 ps margin | +519.7 / +12.0 ps | +550.8 / +16.1 ps | R18, da8ddf7 |
| `irq` output budget | 1.0 ns max, 0 min outside, against fclk, both modes | met in sign-off's slack check; flat, counted from the clock edge at the pin (views' read-back): +619.5 ps setup at SS, +135.0 ps hold at FF | met; +672.8 and +118.8 ps | R19, e22cf73 |
| Flat timing, func setup SS / hold FF | ≥ 0 | +29.8 / +2.1 ps | +17.6 / +0.2 ps | R19, e22cf73, `make eco-checks` |
| Scan chain 32 | 394 flops | 394 | 394 | R19, e22cf73, `make eco-checks` |
| Four-state: `irq` known and 0 after reset | pass | pass | pass | R19, e22cf73, `make eco-checks` |
| Views read back against flat timing, `irq` included | within 2 ps at every port | pass, 935 ports | pass, 935 ports | R19, e22cf73, `make eco-checks` |
| Clock slew at flop clock pins, SS / FF (own check) | ≤ 60 ps | 46.0 / 28.5 ps | 49.0 / 30.5 ps | R19, e22cf73, `make eco-checks` |
| Floorplan check against the frozen DEF | `irq` on the north edge at the AHB-Lite pins' layer and pitch, nothing else moved | pass, 33 items | pass, 33 items | R19, e22cf73, `make eco-checks` |
| Testbench with the interrupt tests, on RTL and netlists | all runs pass | 12 runs pass | 12 runs pass | R19, e22cf73 |
| Faults of the new logic | each fails the bench | 3 of 3 | 3 of 3 | R19, e22cf73 |
| Mutants, all / control | ≥ 85% / ≥ 70% | 28 of 30 / 18 of 20 | same | R19, e22cf73 |
| Static IR drop, top | ≤ 2.5% / ≤ 2.3% | 1.399% | 1.788% | R19, e22cf73 |
| Power on the workload at TT | estimate | 174.7 mW | 207.9 mW | R19, e22cf73 |
| DRC over the windows with new cells | no violation | 3 of 3 windows, 0 | 4 of 4 windows, 0 | R18, da8ddf7 |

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
| `make ci` | model self-test; sign-off lock, design, bench, mutants and coverage; the ECO patches applied (with their self-test) and the ECO bench of both grades; tile flow with landing checks and equivalence; early sign-off of both levels of both grades and the 1,250 MHz grade's bench and batch goal; floorplan, SLVT, slice, scan, scan-noise, four-state and hand-off manifest checks with their self-tests |
| `make signoff` | the 1,060 MHz grade from RTL to GDS: tile, frozen top and the interrupt ECO on it, the whole sign-off run of each of the three (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the own checks on the layouts: SLVT, floorplan, scan, four-state, flat timing, slice figure, the views' read-back, the hold buffer classes and clock slew, on the frozen top and (`make eco-checks`) on the ECO top, and the frozen start against release 1.1 |
| `make signoff-1250` | the same for the 1,250 MHz grade |
| `make handoff` | both grades, with the ECO top as `gpe_top`: databases, GDS, LEF, Liberty (SS, FF), netlists, SPEF, stand-alone SDC for each mode and corner (checked against the sign-off constraints), the ECO patches, the slice script and map, the run records and `MANIFEST.txt` in `build/handoff/` |
| `make eco-sources`, `make eco-top`, `make eco-checks` | the patched sources in `build/eco/src`, the ECO layout of a grade on its frozen top, the own checks on it |
| `make endpoint-list`, `make port-shares` | setup endpoints under a threshold by class, and the tile port shares, on a grade's routed layouts |
| `make tile`, `make top-final` | one level's flow; add `GRADE=1250` for the second grade |

Layout: `rtl/` (one module per file, frozen at release 1.1), `eco/` (the
interrupt ECO's patches), `sim/` (SRAM and clock-gate simulation models),
`tb/`, `model/`, `constraints/` (one set per grade and mode), `flow/` (the
ECO's layout script in `flow/eco/`), `tools/`, `scripts/`, `signoff/` (one configuration per grade and
level), `designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
