.. ============================================================================
.. r13_release.rst : release 1.0 from a clean clone
.. ============================================================================

=======================================
R13: release 1.0 from a clean clone
=======================================

Commit 46d6d54 was cloned afresh with an empty build folder and the
installed tools, and the following commands ran one after the other, in
56 minutes in all::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/gpe_tile.toml --release --out build/signoff_release/gpe_tile
    signoff run signoff/gpe_top.toml --release --out build/signoff_release/gpe_top

``make signoff`` synthesized and laid out both levels to GDS, ran the
sign-off command whole on the tile and then the top, and ran the project's
own checks on the layouts (exit status 0). Its verdicts and the lines of the
own checks::

    SIGNOFF PASS gpe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SLVT PASS share 0.20 % limit 28.00 %          (tile, synthesis)
    SLVT PASS share 0.00 % limit 28.00 %          (top, synthesis)
    fp_check tile: 12 passed, 0 failed
    fp_check top: 26 passed, 0 failed
    scan PASS (tile): 4 chains
    scan PASS (top): 33 chains
    fourstate PASS: no unknown control output after reset, every clock gate open in reset and known
    fourstate-gate-selftest PASS: closed u_carry_gate found in reset
    flat func  SS: setup wns     29.8 tns        0.0   hold wns     17.3 tns        0.0
    flat func  FF: setup wns    215.5 tns        0.0   hold wns      1.1 tns        0.0
    flat shift SS: setup wns    715.8 tns        0.0   hold wns     17.3 tns        0.0
    flat shift FF: setup wns    836.1 tns        0.0   hold wns      3.8 tns        0.0
    top-flat-timing: PASS
    top-flat-timing-selftest PASS: 300 ps of uncertainty fails
    FIGURE slice_within_2um 99.9
    view check: PASS, 934 ports at SS and FF
    top-view-check-selftest PASS: lost pin and optimistic setup found
    total                             416      31.38          (hold buffers by class)

``make handoff`` wrote the views and the manifest::

    handoff manifest: 36 files, 475421761 bytes, commit 46d6d5495aef, in build/handoff/MANIFEST.txt
    # Commit: 46d6d5495aefe22171d5e0118eda4f2a36e3a671
    # Working tree: clean

The release runs, in which nothing may be open::

    SIGNOFF PASS gpe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs passed the record check as well (the main figures within
2% of ``runs/signoff.csv``). The final DEF of each level is identical, byte
for byte, to that of R10, and the recorded figures equal those of R10, so
``runs/signoff.csv`` was written again unchanged and the clone's working
tree stayed clean. The GDS files differ from R10's only in the date
fields of their headers. Nothing failed in this run. The DRC of the top ran
on the default draw of 107 of its 533 windows; the further seeds are in run
R12.
