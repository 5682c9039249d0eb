.. ============================================================================
.. runs.rst : table of layout and verification runs
.. ============================================================================

=======================
Ventotene-GPE run table
=======================

1. Runs
=======

Every run that decided something is listed below, with the commit it ran on
and its record. Slack is at the SS corner with 5% OCV and 28 ps setup
uncertainty. Before the clock tree, clocks are ideal and wires are estimated
from placement, so these figures are estimates of the routed result. Area
is the standard-cell area of the level (the top's own cells, without tiles
and SRAMs), as sign-off gave it (runs/signoff.csv). Runs that did not keep
it say so.

.. csv-table::
   :header: "Run", "Commit", "Level, stage", "Cells", "Area (um²)", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Record"

   "R01", "4ac0acc", "tile, synthesis", "12,636 to 13,241", "not recorded", "", "", "", "", "", "`r01_tile_depth.rst`_"
   "R02", "4ac0acc", "tile, placement", "15,248", "not recorded", "-19.3", "-160.0", "not run", "0.099", "not run", "`r02_tile_strap.rst`_"
   "R03", "e16439e", "tile, placement", "15,350", "not recorded", "+35.9", "0.0", "not run", "0.099", "not run", "`r02_tile_strap.rst`_"
   "R04", "4663c1d", "top, global placement", "14,567 own", "not recorded", "+41.2", "0.0", "not run", "0.099", "not run", "`r04_top_handshake_pins.rst`_"
   "R05", "96a3299", "sign-off bench, mutants", "", "", "", "", "", "", "", "`r05_bench.rst`_"
   "R06", "0db3dfb", "tile, sign-off (PASS)", "16,338", "2,089.4", "+40.0", "0.0", "+10.1 (FF)", "none", "0", "`r06_tile_signoff.rst`_"
   "R07", "514a7a6", "top, sign-off (4 items open)", "26,919 own", "not recorded", "+48.5", "0.0", "+9.4 (FF)", "none", "0", "`r07_top_signoff.rst`_"
   "R08", "a039e69", "top, sign-off (PASS)", "28,793 own", "3,719.1", "+25.6", "0.0", "+7.5 (FF)", "none", "0", "`r07_top_signoff.rst`_"
   "R09", "07f8385", "both levels, make signoff from a clean clone (PASS)", "as R06, R08", "2,089.4; 3,719.1", "+40.0, +25.6", "0.0", "+10.1, +7.5", "none", "0", "`r09_clean_signoff.rst`_"
   "R10", "eb1db93", "top, hold repair at its causes, sign-off of both levels (PASS)", "23,289 own", "2,089.4; 3,370.3", "+40.0, +23.0", "0.0", "+10.1, +3.1 (FF)", "none", "0", "`r10_top_hold.rst`_"
   "R11", "eb1db93", "top, views read back against flat timing (PASS)", "", "", "", "", "", "", "", "`r11_top_views.rst`_"
   "R12", "46d6d54", "top, DRC under further seeds", "", "", "", "", "", "", "0", "`r12_top_drc_seeds.rst`_"
   "R13", "46d6d54", "release 1.0: make signoff, make handoff, release runs of both levels from a clean clone (PASS)", "as R10", "2,089.4; 3,370.3", "+40.0, +23.0", "0.0", "+10.1, +3.1 (FF)", "none", "0", "`r13_release.rst`_"
   "R14", "fe759b3, 22e1182", "both levels, endpoint list at 943 ps, first build and fixes at 800 ps", "", "", "-13.8 tile placed, -126.8 top at the clock tree (800 ps, before the fixes)", "", "", "", "", "`r14_grade_endpoints.rst`_"
   "R15", "22e1182", "both grades, both levels, sign-off with --record (PASS)", "16,338 / 23,183 own; 16,601 / 23,901 own", "2,089.4; 3,400.9 / 2,148.0; 3,470.3", "+40.0, +50.6 / +24.3, +22.5", "0.0", "+10.1, +1.8 / +10.9, +0.2 (FF)", "none", "0", "`r15_grade_signoff.rst`_"
   "R16", "d521c0f", "release 1.1: make signoff, make signoff-1250, make handoff from a clean clone, release bars on all four configurations (PASS)", "as R15", "as R15", "as R15", "0.0", "as R15", "none", "0", "`r16_release.rst`_"
   "R17", "d521c0f", "top of the 1,250 MHz grade, DRC under further seeds", "", "", "", "", "", "", "0", "`r17_top_1250_drc_seeds.rst`_"
   "R18", "da8ddf7", "interrupt ECO on the routed top of both grades, whole sign-off of each ECO top with --record (PASS but levels), DRC over the new cells", "23,225 own (+42); 23,941 own (+40)", "3,406.0 / 3,475.3", "+50.6 / +22.5", "0.0", "+1.8 / +0.2 (FF)", "none", "0", "`r18_interrupt_eco.rst`_"
   "R19", "e22cf73", "release 1.2: make signoff, make signoff-1250 (tile, frozen top and ECO top of each grade) and make handoff from a clean clone, release bars on all six configurations (PASS)", "as R15 and R18", "as R15 and R18", "as R15 and R18", "0.0", "as R15 and R18", "none", "0", "`r19_release.rst`_"
   "R20", "ff84b45, 7dd81b3, 4a6da86", "release 1.3 revision: both levels of both grades with the interrupt in the RTL and spare cells, whole sign-off of each with --record (PASS), own checks", "16,127 / 23,323 own; 17,109 / 24,087 own (spares apart: 204 and 474 a level)", "2,090.4; 3,486.0 / 2,194.9; 3,540.9", "+34.3, +66.7 / +30.4, +17.0", "0.0", "+10.8, +7.0 / +8.8, +4.9 (FF)", "none", "0", "`r20_revision.rst`_"
   "R21", "27c8919", "release 1.3: make signoff, make signoff-1250 and make handoff from a clean clone, release bars on all four configurations (PASS)", "as R20", "as R20", "as R20", "0.0", "as R20", "none", "0", "`r21_release.rst`_"
   "R22", "c22851b, 296d5f8", "release 1.4 job-done ECO on release 1.3's top of both grades: six configurations whole with --record (PASS), own checks of the ECO tops, DRC on every window with a changed shape", "release 1.3's, 34 spares in use, none added", "3,486.0 / 3,540.9 (ECO tops)", "+66.7 / +18.5 (ECO tops)", "0.0", "+5.6 / +4.9 (FF, ECO tops)", "none", "0", "`r22_job_done_eco.rst`_"
   "R23", "83b4e33", "release 1.4: make signoff, make signoff-1250 and make handoff from a clean clone, release bars on all six configurations (PASS); final DEFs equal to R22's", "as R22", "as R22", "as R22", "0.0", "as R22", "none", "0", "`r23_release.rst`_"
   "R24", "fe5db76, 8d0c575", "repaired control logic: the top of both grades laid out from its floorplan, tile and top signed off whole with --record (tiles PASS, tops OPEN on the outline goal alone), own checks", "16,127 / 23,963 own; 17,109 / 24,075 own (spares apart)", "2,090.4; 3,539.6 / 2,194.9; 3,576.0", "+34.3, +70.7 / +30.4, +20.2", "0.0", "+10.8, +6.9 / +8.8, +6.1 (FF)", "none", "0", "`r24_control_repair.rst`_"
   "R25", "d189469, 17f0c7a", "repaired AHB-Lite reset entry: the top of both grades laid out from its floorplan (1,250 MHz with a 12 ps layout margin on m_axis_tready), tile and top signed off whole with --record (tiles PASS, tops OPEN on the outline goal alone), own checks", "16,127 / 23,708 own; 17,109 / 24,675 own (spares apart)", "2,090.4; 3,525.2 / 2,194.9; 3,649.1", "+34.3, +70.6 / +30.4, +11.9", "0.0", "+10.8, +7.3 / +8.8, +7.3 (FF)", "none", "0", "`r25_ahb_reset_entry.rst`_"

Area: the placed tile covers 2,766 um\ :sup:`2` of core (67.608 x 42.120 um
die, after R02's 67.554 um) at 72.6% utilization after scan swap and port buffers (R03). The top's
die is 121.392 x 402.570 um (R04).

.. _r01_tile_depth.rst: r01_tile_depth.rst
.. _r02_tile_strap.rst: r02_tile_strap.rst
.. _r04_top_handshake_pins.rst: r04_top_handshake_pins.rst
.. _r05_bench.rst: r05_bench.rst
.. _r06_tile_signoff.rst: r06_tile_signoff.rst
.. _r07_top_signoff.rst: r07_top_signoff.rst
.. _r09_clean_signoff.rst: r09_clean_signoff.rst
.. _r10_top_hold.rst: r10_top_hold.rst
.. _r11_top_views.rst: r11_top_views.rst
.. _r12_top_drc_seeds.rst: r12_top_drc_seeds.rst
.. _r13_release.rst: r13_release.rst
.. _r14_grade_endpoints.rst: r14_grade_endpoints.rst
.. _r15_grade_signoff.rst: r15_grade_signoff.rst
.. _r16_release.rst: r16_release.rst
.. _r17_top_1250_drc_seeds.rst: r17_top_1250_drc_seeds.rst
.. _r18_interrupt_eco.rst: r18_interrupt_eco.rst
.. _r19_release.rst: r19_release.rst
.. _r20_revision.rst: r20_revision.rst
.. _r21_release.rst: r21_release.rst
.. _r22_job_done_eco.rst: r22_job_done_eco.rst
.. _r23_release.rst: r23_release.rst
.. _r24_control_repair.rst: r24_control_repair.rst
.. _r25_ahb_reset_entry.rst: r25_ahb_reset_entry.rst
