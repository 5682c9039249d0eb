# Ventotene-GPE

**Main holds release 1.4's function with the top's control logic and its
AHB-Lite reset entry repaired, laid out once in both grades (run R25). It
is not a release and is not signed off:** sign-off of both tops ends SIGNOFF OPEN, because the locked
outline goal of the tops (at most 44,000 um²) belongs to the deferred area
recovery and the tops keep release 1.3's outline of 48,868.8 um² (listed in
`signoff/pending`). Every other item of sign-off passes, both tiles are
SIGNOFF PASS, and every own check of `make signoff` and `make signoff-1250`
passes. The release notes of releases 1.0 to 1.4 are in `doc/release.rst`.

Release 1.4 is commit 83b4e33: a job-done interrupt added to release 1.3's
routed top as a metal-only ECO. Its patches, mapping tables, scripts and
configurations (`eco/`, `flow/eco/`, `signoff/*_eco.toml`) stay in the tree
but outside `make signoff`, the hand-off and CI, and run at that commit.
Since then the job-done change is part of the sources (commit 0bf9cc2), and
four faults of the top's `clk` logic are repaired (commit dc374c3): the
report word never mixes two batches, a started job's load is never held by
CONFIG_PENDING, BUSY has no gap between two batches, and neither stream
transfers at the edge at which its logic enters reset. The AHB-Lite port
no longer completes a transfer with OKAY at the edge at which the
register block takes its fabric-reset values (commit 953610f). The top is
placed and routed again from its floorplan, so every mask of the top is
new; its outline, pins, ports, port budgets and registers are release
1.3's and 1.4's, and the tiles are release 1.3's byte for byte.

Ventotene-GPE is a permutation grand-product engine over the BabyBear field
(p = 15·2^27 + 1) for a zero-knowledge prover. For every row of a job it
returns the running product of n/d over all earlier rows, fully reduced and
bit-exact against the reference model. `gpe_top` takes one (n, d) pair per
tile per beat on a 512-bit AXI4-Stream, runs batches of 2,048 rows on eight
identical hardened `gpe_tile` partitions with 16 SRAMs, and returns eight
results per beat on a 256-bit AXI4-Stream. An AHB-Lite register block on the
fabric clock holds the seed, the batch count, the sticky flags and the
interrupt enables and status behind the `irq` output. It comes in two speed
grades of ASAP7: `clk` at 943 ps (1,060 MHz) and at 800 ps (1,250 MHz), a
batch in 771 ns or 654 ns.

<img src="doc/images/gpe_top_1250_routed.png" width="120" alt="routed gpe_top of the 1,250 MHz grade: eight lanes, tile 0 north">

The picture is the routed top of the 1,250 MHz grade of run R25, drawn by
`make top-final GRADE=1250`: eight lanes, each with its pair SRAM west and
prefix SRAM east of the tile, and the control band along the north edge.

## Status

Closed, from run R25 (layouts of commit d189469, sign-off on the testbench
of commit 17f0c7a) and, where named, run R24:
- Release 1.4's job-done change merged into `rtl/`, `tb/` and the four-state
  test, and the lock's files copied in (`signoff lock` passes). The three
  job-done faults and the three interrupt faults are fault entries of both
  top configurations, each caught by the bench.
- The four control-logic faults repaired, each with a testbench test that
  fails on release 1.4's RTL and passes now (`report_hold`,
  `job_start_pending`, `busy_meetings`, `core_reset_streams`), chained onto
  existing runs; the bench keeps twelve runs (R24).
- The AHB-Lite reset entry repaired: a transfer sampled at the second
  `fclk` edge after `frst_n` falls gets the two-cycle ERROR response with
  `hrdata` 0, and the registers, `irq` and CONFIG_PENDING still take their
  reset values at the third edge (interface specification, section 4.3).
  The test `ahb_reset_entry`, chained onto the `fabric_reset` run, fails on
  the RTL before the repair and passes now. `signoff lock` passes; the
  lock's files were already equal to the project's copies.
- Hold at least +2 ps at FF, the specification's bar (section 8.3): a goal
  of every locked limits file, and flat timing fails under it in every mode
  and corner. Sign-off's hold slack at FF is +7.3 ps at both tops.
- The top of both grades laid out from its floorplan: sign-off of tile and
  top whole, with every item but the outline goal passing, and every own
  check passing (SLVT, floorplan and spares, scan at the traced chain
  lengths, four-state with its self-tests, flat timing, views, hold
  classes, clock slew, SRAM offset).
- The SRAM clock branches of the top: a first stage may sit half way along
  a long branch, which brings the 1,250 MHz top's SRAM clocks into their
  window (R24, section 2).
- Flat setup of the 1,250 MHz top: `m_axis_tready` is repaired in the
  layout against 12 ps more input delay than its budget, as the stream
  inputs are, because flat timing reads it 5.5 ps worse than the top with
  the tiles' views (R25, section 2).
- Interface specification, specification and integration notes true of the
  repaired design, with the rules that a reader had to guess stated; design
  review findings CL-1 to CL-5 and AR-1 to AR-5 with their tests or runs.
- The RTL equivalence against release 1.2's sources is retired: the repaired
  control logic differs from every earlier release by design, and the merge
  that it guarded is done (specification, section 12.3).

Open:
- The tops' outline goal: 48,868.8 um² against at most 44,000, in
  `signoff/pending` (area recovery deferred; design review AR-3 and AR-5
  with it). Both tops are SIGNOFF OPEN, so nothing here is signed off.
- DRC at the top ran on sign-off's draw of 107 of its 533 windows; no
  further seed was drawn on the new layouts.
- The tops' hold buffers move between layouts of nearly the same netlist:
  516 at 1,060 MHz (R24: 728, release 1.3: 616), 421 of them on the stream
  inputs, and 670 at 1,250 MHz, 618 of them there (R24: 389, release 1.3:
  671).
- Mutants survive the bench: 8, 27, 94 and 107 at the top and 13, 17 and 26
  in the tile, as in earlier releases, each analysed in the design review.
- The SRAM figures rest on typical-only models (estimates), the SRAMs have
  no layout, and the kit has no LVS deck.
- Found by reasoning and left: a configuration transfer that the register
  block loads while the fabric side still sees no configuration held is
  always sent twice, which makes the worst CONFIG_PENDING time 31 `fclk`
  cycles (interface specification, section 5.1); the repair of the reset
  entry left it as it is. The flag and report bounds of the interface specification count
  each synchronizer at two edges, with no extra cycle for metastability.
- The testbench's register model takes the fabric reset's values at the
  edge at which `frst_n` is driven low, two edges before the RTL; the bench
  holds its transfers during a fabric reset, so no other test meets those
  edges, and `ahb_reset_entry` checks its own transfers (R25, section 4).
- Releases 1.0 to 1.4 fail the lock check under the current lock; they stay
  buildable from their commits and were not signed off again.

## Targets and measured results

Every figure is from run R25 (layouts of commit d189469, sign-off on the
testbench of commit 17f0c7a), unless named otherwise. Slack is sign-off's,
at SS for setup and FF for hold, with 5% OCV and 28 ps setup uncertainty.
The tiles are release 1.3's layouts byte for byte.

| Target | 1,060 MHz limit | 1,060 MHz | 1,250 MHz limit | 1,250 MHz | Run |
|---|---|---|---|---|---|
| Sign-off of tile and top | SIGNOFF PASS | PASS, OPEN (outline goal) | same | PASS, OPEN (outline goal) | R25 |
| Core clock, tile setup | ≥ 0 at 943 ps | +34.3 ps | ≥ 0 at 800 ps | +30.4 ps | R25 |
| Core clock, top setup | ≥ 0 at 943 ps | +70.6 ps | ≥ 0 at 800 ps | +11.9 ps | R25 |
| Hold at FF, tile / top | ≥ +2 ps | +10.8 / +7.3 ps | ≥ +2 ps | +8.8 / +7.3 ps | R25 |
| Flat timing, func setup SS / hold FF | ≥ 0 / ≥ +2 ps | +22.4 / +8.1 ps | same | +8.5 / +8.1 ps | R25, `make top-flat-timing` |
| Flat timing, shift hold FF | ≥ +2 ps | +8.1 ps | ≥ +2 ps | +8.3 ps | R25 |
| Top views against flat timing, `irq` included | within 2 ps at every port | pass, 935 ports | same | pass, 935 ports | R25, `make top-view-check` |
| Clock slew, every clock-tree pin, SS / FF (own check), worst | ≤ 60 ps | 52.7 / 45.0 ps | ≤ 60 ps | 50.0 / 44.3 ps | R25, `make clock-slew` |
| SRAM clock early against the tile registers, SS / FF | 80 to 100 / ≥ 40 ps | 86.5 to 93.9 / ≥ 45.7 ps | same | 82.3 to 97.5 / ≥ 46.1 ps | R25, `make sram-offset` |
| Top hold buffers (release 1.3: 616 and 671) | (reported) | 516 | (reported) | 670 | R25, `make top-hold-classes` |
| Spares FIXED within 2 um, inputs tied, outputs open, off chains and clocks | every group | pass, both levels | same | pass | R25, `make fpcheck-*-routed` |
| Pins and outline against the committed pin tables | equal | equal, both levels | equal | equal | R25, floorplan check |
| Scan chains | traced lengths (716 or 717, chain 32 at 397) | 4 / 33 chains pass | same | 4 / 33 pass | R25, `make scan-tile`, `make scan-top` |
| Batch time (FIGURE batch_cycles) | ≤ 900 cycles | 818 | ≤ 900 cycles and ≤ 665 ns | 818, 654.4 ns | R25 |
| SLVT share of the routed netlist, tile / top | ≤ 28% | 0.06% / 0.00% | ≤ 28% | 1.43% / 0.00% | R25, `make check-slvt-final` |
| Top outline (die area goal) | ≤ 44,000 um² | 48,868.8 um² (open) | same | same (open) | R25 |
| Tile outline | ≤ 2,848 um² | 2,847.65 um² | same | same | R25 |
| Slice registers within 2 um after routing | ≥ 95% | 100.0% | ≥ 95% | 98.3% | R25, `make slice-figure-routed` |
| Static IR drop, tile / top, worse rail | ≤ 0.5% / ≤ 2.5% | 0.387% / 1.535% | ≤ 0.7% / ≤ 2.3% | 0.498% / 1.607% | R25 |
| Power on the workload at TT | estimate 120 to 180 mW | 174.6 mW | (SRAMs at 7.08 and 4.72 mW) | 209.1 mW | R25 |
| Mutants, top: all / control | ≥ 85% / ≥ 70% | 28 of 30 / 18 of 20 | same | 28 of 30 / 18 of 20 | R25 |
| Mutants, tile: all / control | ≥ 85% / ≥ 70% | 27 of 30 / 20 of 20 | same | same | R25 |
| Interrupt and job-done faults | each fails the bench | 6 of 6 | same | 6 of 6 | R25 |
| Coverage, top | 90% lines and branches | 99.9% / 99.7% | same | same | R25 |
| DRC, LVS, routing violations | none beyond a stock block | 0 | same | 0 | R25 |

Size, from the final layouts. Cells are logic cells, spares apart (204 in
each tile, 474 at the top); sign-off's cell area includes the spares.
MUL_STAGES is 6, the depth nearest the planned 26,000 cells a tile (R01);
the plan's size is corrected, not padded.

| Level | Die (um) | Synthesized cells, 1,060 / 1,250 MHz | Placed logic cells, 1,060 / 1,250 MHz | Cell area (um²), 1,060 / 1,250 MHz | Run |
|---|---|---|---|---|---|
| `gpe_tile` | 67.608 x 42.120 | 14,032 / 14,330 | 16,127 / 17,109 | 2,090.4 / 2,194.9 | R25 (as R20) |
| `gpe_top` (own logic) | 121.392 x 402.570 | 14,674 / 14,758 | 23,708 / 24,675 | 3,525.2 / 3,649.1 | R25 |
| All levels | | 126,887 / 129,355 | 152,724 / 161,547 | | R25 |

Power counts each tile from its own run (5.071 and 6.397 mW) and the 16
SRAMs with their Liberty power and stated figures (6 and 4 mW a macro,
scaled with the clock to 7.08 and 4.72 mW at 1,250 MHz); the SRAM part is an
estimate. The figures of release 1.4 and earlier are in the release notes
and in `runs/`.

## Use

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
Yosys, KLayout and Python 3.11, with the ASAP7 platform under `$FLOW_HOME`.

Test command (what CI runs): `make ci`

| Command | What it does |
|---|---|
| `make ci` | model self-test; sign-off lock, design, bench, mutants and coverage; tile flow with landing checks and equivalence; early sign-off of both levels of both grades and the 1,250 MHz grade's bench and batch goal; floorplan (spare groups and pin tables included), SLVT, slice, scan, scan-noise, four-state (with its `irq` and JOB_DONE self-tests) and hand-off manifest checks and the SRAM offset check, each with its self-test |
| `make signoff` | the 1,060 MHz grade from RTL to GDS: tile and top, the whole sign-off run of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the own checks on the layouts: SLVT, floorplan on the placed and the routed layouts (spares and pin tables included), scan shift through every chain at its committed length, four-state (`irq`, INT_ENABLE and INT_STATUS known and 0 after reset), flat timing (hold at least +2 ps in every mode and corner), slice figure, the views' read-back with `irq`, hold classes, clock slew of every clock pin and SRAM offset, with their self-tests |
| `make signoff-1250` | the same for the 1,250 MHz grade |
| `make handoff` | both grades: databases, GDS, LEF, Liberty (SS, FF), netlists, SPEF, stand-alone SDC for each mode and corner (checked against the sign-off constraints), a spare cell list of each level, the slice script and map, the run records and `MANIFEST.txt` in `build/handoff/` |
| `make spare-plan`, `make spare-mapping`, `make spare-pictures` | the spare plan tables from a build's placements (the flow reads the committed ones), the trial mapping of release 1.2's interrupt onto the control band, a picture of one group in each level |
| `make endpoint-list`, `make port-shares` | setup endpoints under a threshold by class, and the tile port shares, on a grade's routed layouts |
| `make tile`, `make top-final` | one level's flow; add `GRADE=1250` for the second grade; `THREADS` (6 by default) sets the threads of every session, and the layouts repeat exactly only at the same count |

Layout: `rtl/` (one module per file, the interrupt and the job-done source merged),
`sim/` (SRAM and clock-gate simulation models), `tb/`, `model/`,
`constraints/` (one set per grade and mode), `flow/` (the spare plans in
`flow/spares/`, the pin tables in `flow/pins/`), `tools/`, `scripts/`,
`signoff/` (one configuration per grade and level; the two `*_eco.toml`
belong to release 1.4's ECO), `eco/` and `flow/eco/` (release 1.4's
job-done ECO: patches, mapping tables and scripts, outside `make signoff`,
the hand-off and CI; they run at commit 83b4e33),
`designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
