Sign-off excerpts
=================

The printed lines of the last whole sign-off run of each level, without the notes and with the long list of
figures in the goals error cut short. The partition's run is cg-signoff-3 (commit c4cb9ca) and the top's is
top-signoff-3 (commit 4c36c3f).

Partition, ``signoff run signoff/eoc_colgroup.toml``::

    signoff 1.6d: eoc_colgroup (block, sky130hd); logs in /var/cache/driffield-eoc/build/signoff/eoc_colgroup
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 7 s
    PASS  grid         7 of 7 items passed, 9 s
    PASS  crossings    4 of 4 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 26 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  equiv        5 of 5 items passed, 31 s
    PASS  parasitics   3 of 3 items passed, 33 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  corners      12 of 12 items passed, 36 s
    PASS  electrical   13 of 13 items passed, 36 s
    PASS  slack        39 of 39 items passed, 40 s
    PASS  bench        7 of 7 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  rtl          5 of 5 items passed, 68 s
    PASS  routing      6 of 6 items passed, 88 s
    PASS  gatesim      8 of 8 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 99 s
    PASS  power        3 of 3 items passed, 106 s
    PASS  ir           2 of 2 items passed, 112 s
    PASS  exceptions   3 of 3 items passed, 147 s
    PASS  clocks       10 of 10 items passed, 147 s
    PASS  constrained  19 of 19 items passed, 147 s
    PASS  sdc          22 of 22 items passed, 148 s
    PASS  lvs          8 of 8 items passed, 175 s
    PASS  drc          3 of 3 items passed, 326 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
            error width_um: this run measured no figure width_um; it has all_levels_cells, ... [open: the locked goal names the figure width_um, which no run measures; the run gives die_width_um = 3500.0 
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_payload_bits_per_cycle=63.92 synth_cells=9990 die_area_um2=3.6176e+05 core_area_um2=3.6173e+05 cell_area_um2=2.1377e+05 wire_length_um=9.9558e+05 power_mw=6.1817 period_ns=12.5 setup_sl
    SIGNOFF OPEN eoc_colgroup (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults

Top, ``signoff run signoff/eoc_top.toml``::

    signoff 1.6d: eoc_top (block, sky130hd); logs in /var/cache/driffield-eoc/build/signoff/eoc_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  crossings    9 of 9 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  macros       11 of 11 items passed, 80 s
    PASS  electrical   28 of 28 items passed, 85 s
    PASS  slack        72 of 72 items passed, 85 s
    PASS  corners      15 of 15 items passed, 90 s
    PASS  gatesim      24 of 24 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  power        4 of 4 items passed, 130 s
    PASS  routing      6 of 6 items passed, 204 s
    PASS  ir           2 of 2 items passed, 242 s
    PASS  rtl          7 of 7 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 278 s
    PASS  placement    4 of 4 items passed, 282 s
    PASS  lvs          11 of 11 items passed, 522 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  clocks       21 of 21 items passed, 923 s
    PASS  exceptions   3 of 3 items passed, 924 s
    PASS  constrained  26 of 26 items passed, 924 s
    PASS  sdc          33 of 33 items passed, 929 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail eoc_colgroup: build/signoff/eoc_colgroup/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        5 of 6 items passed, 0 s
            error width_um: this run measured no figure width_um; it has all_levels_cells, ... [open: the locked goal names the figure width_um, which no run measures; the top's die is 14,080 um wide (flo
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for eoc_top: run once with --record, and commit it [open: no whole run of the top has been recorded in runs/signoff.csv yet]
    figures: bench_payload_bits_per_cycle=63.92 bench_latency_cycles=14 bench_bist_cycles=5248 bench_payload_bits_three_groups=63.91 synth_cells=12886 die_area_um2=9.1531e+06 core_area_um2=9.1021e+06 cell
    SIGNOFF OPEN eoc_top (not signed off): 28 passed; open: levels, goals, record; not applicable: frozen, rebuilt, faults

A fourth whole run of the top (top-signoff-4, on 6384eed) wrote the top's figures into runs/signoff.csv with
``--record``. It gave the same figures and the same 28 passing checks, and ended SIGNOFF FAIL on one item only,
because the pending list still held the row for the record that this run made:

::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row eoc_top:record: remove the row
    SIGNOFF FAIL eoc_top (not signed off): 28 passed; failed: record; open: levels, goals

The row was then removed.

