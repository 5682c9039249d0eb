# Ventotene-GPE

**Release 1.4 is commit 83b4e33.** It adds a job-done interrupt
(INT_ENABLE bit 4, INT_STATUS bit 1, `irq` over five sources) to release
1.3's routed top of both grades as a metal-only ECO built from release
1.3's spare cells: no cell is added, removed, moved or resized, and only
metal and via layers change, so it is a drop-in for release 1.3 with the
same base layers, pins and outlines. The change is a set of patches on
release 1.3's sources (`eco/job_done/`), mapped onto 34 spares of the
control band by a committed table and routed with every other wire held.
Run R23 rebuilt everything from a clean clone of the release commit with an
empty build folder and passed `make signoff` and `make signoff-1250` with
`--release` (SIGNOFF PASS on all six configurations: tile, release 1.3's
top and the ECO top of each grade, and every own check) and `make handoff`;
its final DEFs are byte for byte those of run R22 (ECO layouts of commit
c22851b), whose figures stand for the release. `signoff/pending` is empty.
The release notes are in `doc/release.rst`. The commits after the release
change documents and run records only.

Release 1.3 is commit 27c8919. It is a revision of the base layers of
both levels in both speed grades, and a drop-in replacement for release 1.2:
the same outlines, pins (places, layers, shapes and order), ports, port
budgets, function and registers. The interrupt of release 1.2 is now part of
the RTL, proved equal to release 1.2's patched sources; both levels carry
spare cells for a later fix in the metal layers alone; every clock-tree pin
is held to 60 ps of slew at SS and FF; and hold is repaired with a margin,
so that sign-off's hold slack at FF is at least +2 ps everywhere. Run R21
rebuilt everything from a clean clone of the release commit with an empty
build folder and passed `make signoff` and `make signoff-1250` with
`--release` (SIGNOFF PASS on all four configurations and every own check)
and `make handoff`; `signoff/pending` is empty. The release notes are in
`doc/release.rst`. Release 1.4's `make signoff` and `make signoff-1250`
rebuild release 1.3's tiles and tops byte for byte (R23). Releases 1.0 to
1.2 (commits 46d6d54, d521c0f and e22cf73) stay buildable from their
commits; the lock now holds release 1.3's RTL and testbench, so their
sign-off fails the lock check, and they were not signed off again under
it.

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

The picture is the routed top of the 1,250 MHz grade of release 1.3, drawn
by `make top-final GRADE=1250` (R21): eight lanes, each with its pair SRAM
west and prefix SRAM east of the tile, and the control band along the north
edge.

## Status

Release 1.4 (job-done ECO, commit 83b4e33). Closed, from run R22 on the ECO
layouts of commit c22851b and the release run R23 on commit 83b4e33:
- The function as patches on release 1.3's sources (`eco/job_done/`): RTL,
  testbench (tests of the source, its enable and clear, one-batch,
  back-to-back and JOB_BATCHES 0 jobs, a JOB_BATCHES write during a job, a
  fabric reset with `irq` high and the core reset window), four-state test
  and constraints; interface specification section 3.5, specification
  section 14, integration notes section 13, design review ME-1 to ME-5.
- The mapping onto 34 spares of the control band (6 flops, 28 gates, both
  grades alike), written by `scripts/eco_spare_map.py` into committed tables
  that the floorplan check, the scan checks, the spare lists and the SLVT
  count read; used spares keep their names.
- The ECO layout of each grade from release 1.3's final database (checked
  against R21's DEF by checksum): 89 and 90 nets rerouted, every other wire
  held, no cell added, removed, moved or resized, only metal and via masks
  changed (M2 to M7, V1 to V6).
- All six configurations (tile, release 1.3's top, ECO top, both grades)
  SIGNOFF PASS whole, with the three job-done faults caught; every own check
  of the ECO tops passing, hold at FF at least +4.9 ps and every clock pin
  within 60 ps.
- The release run R23 from a clean clone of commit 83b4e33 with an empty
  build folder: `make signoff SIGNOFF_FLAGS=--release` and `make
  signoff-1250 SIGNOFF_FLAGS=--release` (all six configurations SIGNOFF
  PASS, every own check passing, final DEFs equal to R22's) and `make
  handoff` (both grades from the ECO tops, with the spare lists and the
  changed-mask lists); release notes in `doc/release.rst` section 1.

Open for release 1.4:
- DRC ran on every window with a changed shape (16 at 1,060 MHz, 32 at
  1,250 MHz, with 3 and 8 further seeds); the other windows rest on the
  whole runs' draws of 107 windows, as in release 1.3.
- The job-end mark, like the carry since release 1.1, relies on the report
  handshake being free when a batch's last beat is accepted; a flag-only
  transfer in flight then could let the next batch's mark and carry into
  the report. The testbench did not meet that case and no proof
  covers it (R22, section 9).
- The items that release 1.3 left open stay open (below).

Release 1.3. Closed:
- Specification (clock slew and the SRAM clock branch in section 6.4, the
  hold margin in 8.3, the interrupt in 12, the spare cells in 13),
  interface (the interrupt in its section 3.5), integration notes (release
  1.3 in section 12), release notes and the design review table with its
  findings DR-01 to DR-27, SG-1 to SG-4, EC-1 to EC-4 and SP-1 to SP-5
  (`doc/`).
- RTL at full size, MUL_STAGES = 6, one RTL for both grades, with the
  interrupt merged; `make rtl-equivalence` proves it equal to release 1.2's
  sources with their patch (5,213 registers paired by name, both
  directions), with a self-test on the three interrupt faults.
- Spare cells at both levels, created after the scan stitch and FIXED at
  the sites of committed plan tables (`flow/spares`): 17 groups of 12 cells
  in each tile (170 gates and flops, 34 ties), 27 regular groups and 6
  denser control-band groups at the top (408 gates and flops, 66 ties). The
  floorplan check judges every group on the placed and the routed layouts;
  every chain keeps release 1.2's length (chain 32 at 394 flops).
- Every clock-tree pin (ports, buffers, gates, tile, SRAM and register clock
  pins) within 60 ps at SS and FF in both modes (`make clock-slew`), with
  two-stage SRAM clock branches; the SRAM clock offsets inside their window
  (`make sram-offset`).
- Pins and outlines equal to release 1.2's committed pin tables
  (`flow/pins`), checked on every layout.
- All four configurations SIGNOFF PASS with `--release` on their locked
  limits, and every own check of `make signoff` passing in both grades
  (R21).
- Hand-off of both grades with a spare cell list of each level
  (`make handoff`).

Open, each with its reason in `doc/release.rst`:
- DRC at the top runs on sign-off's draw of its windows (107 of 533 a run);
  no further draw was run on release 1.3.
- The top's hold buffers grew from 210 and 234 (release 1.2) to 616 and
  671, most of them delay cells on the stream inputs that the 8 ps
  margin needs.
- The top's farthest logic cell is 30.9 um from a regular spare group,
  against a goal of about 30 um; the control band's trial mapping is a count
  by type, not a placed and routed change.
- The SRAM figures rest on typical-only models (estimates), the SRAMs have
  no layout, and the kit has no LVS deck.
- Mutants survive the bench: 8, 27, 94 and 107 at the top and 13, 17 and 26
  in the tile, each analysed in the design review.
- A core reset in a window of about two `clk` cycles around a batch's last
  output beat can lose that batch's report and BATCH_DONE, as in releases
  1.1 and 1.2; the interface specification states it and firmware treats a
  core reset as the end of the job.

## Targets and measured results

The ECO tops of release 1.4 against release 1.3's tops are given in the
first table, every figure from run R22 (ECO layouts of commit c22851b,
release 1.3's tops rebuilt byte for byte as R21's). The release run R23 on
commit 83b4e33 rebuilt all six final DEFs byte for byte as R22's and signed
them off with `--release`. The table after it is release 1.3's.

| Figure | Limit | 1,060 MHz, 1.3 / ECO | 1,250 MHz, 1.3 / ECO | Run |
|---|---|---|---|---|
| Sign-off of tile, release 1.3 top and ECO top | SIGNOFF PASS with `--release` | PASS, PASS, PASS | PASS, PASS, PASS | R23, 83b4e33 (R22: PASS with `--record`) |
| Cells added, removed, moved, resized (frozen check) | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 | R22 |
| Nets rerouted | (recorded) | 89 | 90 | R22 |
| Masks changed | metal and via only | M2 to M7, V1 to V6 | M2 to M7, V1 to V6 | R22, `make eco-mask-diff` |
| Top setup at SS | ≥ 0 | +66.7 / +66.7 ps | +17.0 / +18.5 ps | R22 |
| Top hold at FF | ≥ +2 ps | +7.0 / +5.6 ps | +4.9 / +4.9 ps | R22 |
| Flat hold at FF, func and shift | ≥ +2 ps | +6.6 ps (ECO) | +6.9 ps (ECO) | R22, `make eco-flat-timing` |
| New ends, worst setup SS / hold FF | ≥ 0 / ≥ +2 ps | +202.7 / +27.1 ps | +29.7 / +23.4 ps | R22 |
| Clock pins, SS / FF (own check) | ≤ 60 ps | 49.0 / 42.5 ps | 50.0 / 46.0 ps | R22, `make eco-clock-slew` |
| Chains that changed | traced and shifted | 1: 718, 32: 397 | 2: 717, 32: 397 | R22, `make eco-scan-top` |
| Job-done faults | each fails the bench | 3 of 3 | 3 of 3 | R22 |

Slack is sign-off's, at SS for setup and FF for hold, with 5% OCV and 28 ps
setup uncertainty. Every figure is from run R20 on the layouts of commit
7dd81b3 (1,060 MHz) and 4a6da86 (1,250 MHz; tiles of both grades from
ff84b45), unless named otherwise; the release run R21 on commit
27c8919 rebuilt all four final DEFs byte for byte.

| Target | 1,060 MHz limit | 1,060 MHz | 1,250 MHz limit | 1,250 MHz | Run, commit |
|---|---|---|---|---|---|
| Sign-off of tile and top | SIGNOFF PASS with `--release` | PASS, PASS | same | PASS, PASS | R21, 27c8919 |
| Core clock, tile setup | ≥ 0 at 943 ps | +34.3 ps | ≥ 0 at 800 ps | +30.4 ps | R20, ff84b45 |
| Core clock, top setup | ≥ 0 at 943 ps | +66.7 ps | ≥ 0 at 800 ps | +17.0 ps | R20, 7dd81b3 / 4a6da86 |
| Hold at FF, tile / top | ≥ +2 ps (release 1.3) | +10.8 / +7.0 ps | ≥ +2 ps | +8.8 / +4.9 ps | R20 |
| Flat timing, func setup SS / hold FF | ≥ 0 / ≥ +2 ps | +22.4 / +8.0 ps | same | +6.0 / +8.1 ps | R20, `make top-flat-timing` |
| Flat timing, shift hold FF | ≥ +2 ps | +8.1 ps | ≥ +2 ps | +8.1 ps | R20 |
| Top views against flat timing, `irq` included | within 2 ps at every port | pass, 935 ports | same | pass, 935 ports | R20, `make top-view-check` |
| Clock slew, every clock-tree pin, SS / FF (own check), worst | ≤ 60 ps | 52.7 / 42.5 ps | ≤ 60 ps | 50.0 / 46.0 ps | R20, `make clock-slew` |
| SRAM clock pins, SS (own check) | ≤ 60 ps | 26.3 ps (release 1.2: 80.0) | ≤ 60 ps | 26.2 ps (release 1.2: 117.8) | R20 |
| SRAM clock early against the tile registers, SS / FF | 80 to 100 / ≥ 40 ps | 84.4 to 94.3 / ≥ 47.4 ps | same | 88.5 to 96.5 / ≥ 48.2 ps | R20, `make sram-offset` |
| Top hold buffers (release 1.2: 210 and 234) | (reported) | 616 | (reported) | 671 | R20, `make top-hold-classes` |
| Spare groups, tile / top | about 1% of logic cells, every cell within about 20 / 30 um | 17 / 33 groups; 1.05% / 1.75%; 11.6 / 30.9 um | same | 17 / 33; 0.99% / 1.69% | R20, floorplan check |
| Spares FIXED within 2 um, inputs tied, outputs open, off chains and clocks | every group | pass, both levels | same | pass | R20, `make fpcheck-*-routed` |
| Pins and outline against release 1.2 | equal | equal, both levels | equal | equal | R20, floorplan check |
| Scan chains | release 1.2's lengths (chain 32 at 394) | 4 / 33 chains pass | same | 4 / 33 pass | R20, `make scan-tile`, `make scan-top` |
| RTL against release 1.2's patched sources | equivalent | equivalent, 5,213 registers | (one RTL) | same | R20, `make rtl-equivalence` |
| Batch time (FIGURE batch_cycles) | ≤ 900 cycles | 818 | ≤ 900 cycles and ≤ 665 ns | 818, 654.4 ns | R20 |
| SLVT share of the routed netlist, tile / top | ≤ 28% | 0.06% / 0.00% | ≤ 28% | 1.43% / 0.00% | R20, `make check-slvt-final` |
| Tile / top outline (die area goal) | ≤ 2,848 / ≤ 48,869 um² | 2,847.65 / 48,868.8 um² | same | same | R20 |
| Slice registers within 2 um after routing | ≥ 95% | 100.0% | ≥ 95% | 98.3% | R20, `make slice-figure-routed` |
| Static IR drop, tile / top, worse rail | ≤ 0.5% / ≤ 2.5% | 0.386% / 1.270% | ≤ 0.7% / ≤ 2.3% | 0.497% / 1.821% | R20 |
| Power on the workload at TT | estimate 120 to 180 mW | 174.3 mW | (SRAMs at 7.08 and 4.72 mW) | 209.0 mW | R20 |
| Mutants, top: all / control | ≥ 85% / ≥ 70% | 28 of 30 / 18 of 20 | same | 28 of 30 / 18 of 20 | R20 |
| Mutants, tile: all / control | ≥ 85% / ≥ 70% | 27 of 30 / 20 of 20 | same | same | R20 |
| Interrupt faults | each fails the bench | 3 of 3 | same | 3 of 3 | R20 |
| Coverage, top | 90% lines and branches | 99.9% / 99.7% | same | same | R20 |
| DRC, LVS, routing violations | none beyond a stock block | 0 | same | 0 | R20 |

Size, from the final layouts. Cells are logic cells, spares apart (204 in
each tile, 474 at the top); sign-off's cell area includes the spares (23.3
and 53.1 um²). MUL_STAGES is 6, the depth nearest the planned 26,000 cells a
tile (R01); the plan's size is corrected, not padded.

| Level | Die (um) | Synthesized cells, 1,060 / 1,250 MHz | Placed logic cells, 1,060 / 1,250 MHz | Cell area (um²), 1,060 / 1,250 MHz | Run, commit |
|---|---|---|---|---|---|
| `gpe_tile` | 67.608 x 42.120 | 14,032 / 14,330 | 16,127 / 17,109 | 2,090.4 / 2,194.9 | R20, ff84b45 |
| `gpe_top` (own logic) | 121.392 x 402.570 | 14,480 / 14,594 | 23,323 / 24,087 | 3,486.0 / 3,540.9 | R20, 7dd81b3 / 4a6da86 |
| All levels | | 126,736 / 129,234 | 152,339 / 160,959 | | R20 |

Power counts each tile from its own run (5.061 and 6.393 mW) and the 16
SRAMs with their Liberty power and stated figures (6 and 4 mW a macro,
scaled with the clock to 7.08 and 4.72 mW at 1,250 MHz); the SRAM part is an
estimate. The figures before the revision (release 1.2) are in
`runs/r20_revision.rst`.

## Use

Tools needed: the sign-off command `signoff` (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
Yosys, KLayout and Python 3.11, with the ASAP7 platform under `$FLOW_HOME`.

Test command (what CI runs): `make ci`

| Command | What it does |
|---|---|
| `make ci` | model self-test; sign-off lock, design, bench, mutants and coverage; tile flow with landing checks and equivalence; early sign-off of both levels of both grades and the 1,250 MHz grade's bench and batch goal; floorplan (spare groups and pin tables included), SLVT, slice, scan, scan-noise, four-state and hand-off manifest checks, the SRAM offset check and the RTL equivalence, each with its self-test; the job-done ECO bench of both grades and the self-tests of the ECO patches, mask XOR, DRC windows and four-state run |
| `make signoff` | the 1,060 MHz grade from RTL to GDS: tile and top, the whole sign-off run of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and the own checks on the layouts: SLVT, floorplan on the placed and the routed layouts (spares and pin tables included), scan shift through every chain, four-state (`irq` known and 0 after reset), flat timing, slice figure, the views' read-back with `irq`, hold classes, clock slew of every clock pin, SRAM offset and the RTL equivalence against release 1.2; then release 1.3's top with the job-done ECO (`make eco-top`), its whole sign-off and every ECO check (`make eco-checks` lists them) |
| `make signoff-1250` | the same for the 1,250 MHz grade |
| `make handoff` | both grades: databases, GDS, LEF, Liberty (SS, FF), netlists, SPEF, stand-alone SDC for each mode and corner (checked against the sign-off constraints), a spare cell list of each level, the slice script and map, the run records and `MANIFEST.txt` in `build/handoff/`; the top is the job-done ECO's, with the spare list's `use` column and the changed-mask list |
| `make spare-plan`, `make spare-mapping`, `make spare-pictures` | the spare plan tables from a build's placements (the flow reads the committed ones), the trial mapping of release 1.2's interrupt onto the control band, a picture of one group in each level |
| `make eco-top`, `make eco-checks`, `make eco-map-check` | the job-done ECO of a grade on release 1.3's routed top, its own checks, and the mapping tables written again and compared with the committed ones |
| `make rtl-equivalence` | the RTL against release 1.2's sources with their patch, rebuilt from commit e22cf73 by git |
| `make endpoint-list`, `make port-shares` | setup endpoints under a threshold by class, and the tile port shares, on a grade's routed layouts |
| `make tile`, `make top-final` | one level's flow; add `GRADE=1250` for the second grade; `THREADS` (6 by default) sets the threads of every session, and the layouts repeat exactly only at the same count |

Layout: `rtl/` (one module per file, the interrupt merged in release 1.3),
`sim/` (SRAM and clock-gate simulation models), `tb/`, `model/`,
`constraints/` (one set per grade and mode), `flow/` (the spare plans in
`flow/spares/`, the pin tables in `flow/pins/`), `tools/`, `scripts/`,
`signoff/` (one configuration per grade and level, and one per grade for
the ECO top), `eco/` (the job-done ECO's patches and mapping tables),
`designs/`, `doc/`, `runs/`, `tests/`. `build/` is never committed.
