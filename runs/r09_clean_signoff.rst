.. ============================================================================
.. r09_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

===============================================
R09: make signoff from a clean checkout
===============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 07f8385 with an
empty build folder. It synthesized and laid out both levels to GDS, ran the
sign-off command whole on the tile and then the top, and ran the project's
own checks on the layouts, in 23 minutes 52 seconds (exit status 0)::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SLVT PASS share 0.20 % limit 28.00 %          (tile, synthesis)
    SLVT PASS share 0.00 % limit 28.00 %          (top, synthesis)
    fp_check tile: 12 passed, 0 failed
    fp_check top: 26 passed, 0 failed
    scan PASS (tile): 4 chains
    scan PASS (top): 33 chains
    fourstate PASS: no unknown control output after reset
    flat func  SS: setup wns     29.8 tns        0.0   hold wns     13.2 tns        0.0
    flat func  FF: setup wns    223.6 tns        0.0   hold wns      4.0 tns        0.0
    top-flat-timing: PASS
    FIGURE slice_within_2um 99.9

The final DEF of each level is identical, byte for byte, to the one of runs
R06 and R08, and the record check found every main figure within 2% of
``runs/signoff.csv``. The flat timing check's self-test joined ``make
signoff`` after this run (commit 9256338); it was run by hand on the same
layout and fails as it must (-242 ps at SS with 300 ps of uncertainty).
