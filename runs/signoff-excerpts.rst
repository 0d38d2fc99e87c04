Sign-off excerpts
=================

The closing run of release 1.1 is close-5: ``make signoff`` in a fresh checkout of commit 0ebc60b, beside the lock,
with an empty build folder. It built both levels of release 1.0 and ECO 1 from the committed files, ran the whole
sign-off of each, and then the project's own checks.
All three configurations give SIGNOFF PASS, the lock check among them.
The printed lines follow without the notes, and with the long list of figures cut to the main ones.
Release 1.0's closing run close-3 on commit 6a01410 printed the same lines and figures for the two levels.

``signoff run signoff/eoc_colgroup.toml`` in close-5::

    signoff 1.6d: eoc_colgroup (block, sky130hd); logs in /var/cache/driffield-eoc/rel5_build/signoff/eoc_colgroup
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 10 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  crossings    4 of 4 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  equiv        5 of 5 items passed, 44 s
    PASS  bench        7 of 7 items passed, 50 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  corners      12 of 12 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 75 s
    PASS  slack        39 of 39 items passed, 80 s
    PASS  rtl          5 of 5 items passed, 85 s
    PASS  routing      6 of 6 items passed, 156 s
    PASS  gatesim      8 of 8 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 176 s
    PASS  power        3 of 3 items passed, 188 s
    PASS  ir           2 of 2 items passed, 198 s
    PASS  clocks       10 of 10 items passed, 264 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  constrained  19 of 19 items passed, 264 s
    PASS  sdc          22 of 22 items passed, 264 s
    PASS  lvs          8 of 8 items passed, 282 s
    PASS  drc          3 of 3 items passed, 489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: setup_slack_ns=1.4857 hold_slack_ns=0.096414 power_mw=7.1223 synth_cells=9990 die_area_um2=3.6176e+05 bench_payload_bits_per_cycle=63.92 ...
    SIGNOFF PASS eoc_colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``signoff run signoff/eoc_top.toml`` in close-5::

    signoff 1.6d: eoc_top (block, sky130hd); logs in /var/cache/driffield-eoc/rel5_build/signoff/eoc_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  bench        16 of 16 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    9 of 9 items passed, 89 s
    PASS  macros       11 of 11 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   28 of 28 items passed, 130 s
    PASS  slack        72 of 72 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 155 s
    PASS  corners      15 of 15 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  power        4 of 4 items passed, 216 s
    PASS  rtl          7 of 7 items passed, 384 s
    PASS  ir           2 of 2 items passed, 392 s
    PASS  placement    4 of 4 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 414 s
    PASS  routing      6 of 6 items passed, 480 s
    PASS  lvs          11 of 11 items passed, 707 s
    PASS  exceptions   3 of 3 items passed, 1069 s
    PASS  clocks       21 of 21 items passed, 1069 s
    PASS  constrained  26 of 26 items passed, 1070 s
    PASS  sdc          33 of 33 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1189 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.52515 hold_slack_ns=0.14457 power_mw=94.754 synth_cells=12886 die_area_um2=9.1531e+06 bench_payload_bits_per_cycle=63.92 bench_latency_cycles=14 bench_bist_cycles=5248 ...
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults

``signoff run signoff/eoc_top_eco1.toml`` in close-5::

    signoff 1.6d: eoc_top_eco1 (block, sky130hd); logs in /var/cache/driffield-eoc/rel5_build/signoff/eoc_top_eco1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  crossings    11 of 11 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   37 of 37 items passed, 117 s
    PASS  slack        96 of 96 items passed, 118 s
    PASS  corners      18 of 18 items passed, 135 s
    PASS  macros       11 of 11 items passed, 157 s
    PASS  frozen       4 of 4 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 185 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  power        4 of 4 items passed, 240 s
    PASS  rtl          7 of 7 items passed, 380 s
    PASS  placement    4 of 4 items passed, 396 s
    PASS  ir           2 of 2 items passed, 397 s
    PASS  mutants      2 of 2 items passed, 426 s
    PASS  routing      6 of 6 items passed, 467 s
    PASS  lvs          11 of 11 items passed, 687 s
    PASS  clocks       26 of 26 items passed, 961 s
    PASS  exceptions   3 of 3 items passed, 961 s
    PASS  constrained  33 of 33 items passed, 963 s
    PASS  sdc          43 of 43 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: setup_slack_ns=0.52518 hold_slack_ns=0.14456 power_mw=94.784 synth_cells=12872 die_area_um2=9.1531e+06 bench_payload_bits_per_cycle=63.92 bench_latency_cycles=14 bench_bist_cycles=5248 ...
    SIGNOFF PASS eoc_top_eco1: 32 passed; not applicable: rebuilt, faults

Release bars
------------

In close-5's checkout ``signoff run signoff/eoc_top_eco1.toml --release``, under which no item may stay open, ran
the ECO's whole sign-off again (run release-3). Its last line::

    SIGNOFF PASS eoc_top_eco1: 32 passed; not applicable: rebuilt, faults

For release 1.0, ``make release`` in close-3's checkout ran both levels' whole sign-offs with ``--release`` and then
the own checks (run release-2). The last lines::

    SIGNOFF PASS eoc_colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults

Earlier whole runs
------------------

The sections below keep the last whole runs before the closing run.
Older runs (cg-route-1, cg-signoff-2 and 3, top-route-2, top-signoff-3 and 4) are in the table of runs.

Before the clock redesign (commit a2d1024)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's run is cg-signoff-4 and the top's is top-signoff-5.

Partition, ``signoff run signoff/eoc_colgroup.toml``::

    signoff 1.6d: eoc_colgroup (block, sky130hd); logs in /var/cache/driffield-eoc/build/signoff/eoc_colgroup
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    N/A   macros       the layout holds no macro
    PASS  structure    6 of 6 items passed, 7 s
    PASS  grid         7 of 7 items passed, 8 s
    PASS  crossings    4 of 4 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 25 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  equiv        5 of 5 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 30 s
    PASS  corners      12 of 12 items passed, 32 s
    PASS  electrical   13 of 13 items passed, 35 s
    PASS  slack        39 of 39 items passed, 36 s
    PASS  bench        7 of 7 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  rtl          5 of 5 items passed, 59 s
    PASS  routing      6 of 6 items passed, 83 s
    PASS  gatesim      8 of 8 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 93 s
    PASS  power        3 of 3 items passed, 100 s
    PASS  ir           2 of 2 items passed, 105 s
    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 141 s
    PASS  clocks       10 of 10 items passed, 141 s
    PASS  sdc          22 of 22 items passed, 142 s
    PASS  lvs          8 of 8 items passed, 156 s
    PASS  drc          3 of 3 items passed, 306 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
            error width_um: this run measured no figure width_um; it has all_levels_cells, ... [open: the locked goal names the figure width_um, which no run measures; the run gives die_width_um = 3500.0 
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_payload_bits_per_cycle=63.92 synth_cells=9990 die_area_um2=3.6176e+05 core_area_um2=3.6173e+05 cell_area_um2=2.1377e+05 wire_length_um=9.9558e+05 power_mw=6.1817 period_ns=12.5 setup_sl
    SIGNOFF OPEN eoc_colgroup (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults

Top, ``signoff run signoff/eoc_top.toml``::

    signoff 1.6d: eoc_top (block, sky130hd); logs in /var/cache/driffield-eoc/build/signoff/eoc_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 55 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  crossings    9 of 9 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  electrical   28 of 28 items passed, 75 s
    PASS  slack        72 of 72 items passed, 76 s
    PASS  corners      15 of 15 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  macros       11 of 11 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 157 s
    PASS  power        4 of 4 items passed, 181 s
    PASS  routing      6 of 6 items passed, 296 s
    PASS  placement    4 of 4 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 336 s
    PASS  ir           2 of 2 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 363 s
    PASS  lvs          11 of 11 items passed, 603 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  clocks       21 of 21 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 996 s
    PASS  constrained  26 of 26 items passed, 996 s
    PASS  sdc          33 of 33 items passed, 1002 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail eoc_colgroup: build/signoff/eoc_colgroup/report.json says OPEN [open: the partition's whole run is OPEN on its width goal alone (cg-signoff-3: 28 checks pass, goals open), so the top's ch
    OPEN  goals        5 of 6 items passed, 0 s
            error width_um: this run measured no figure width_um; it has all_levels_cells, ... [open: the locked goal names the figure width_um, which no run measures; the run gives die_width_um = 14080.0
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_payload_bits_per_cycle=63.92 bench_latency_cycles=14 bench_bist_cycles=5248 bench_payload_bits_three_groups=63.91 synth_cells=12886 die_area_um2=9.1531e+06 core_area_um2=9.1021e+06 cell
    SIGNOFF OPEN eoc_top (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, faults

The top's run top-signoff-4 (on 6384eed) wrote its figures into runs/signoff.csv with ``--record`` and ended
SIGNOFF FAIL on one item only, the pending row of the record that it made, which was then removed.


Partition after the clock redesign (cg-signoff-5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/eoc_colgroup.toml --record`` on commit 83718e5, with the layout of run clock-8. It wrote the
partition's figures to ``runs/signoff.csv``, so its own record check was not compared::

    PASS  clocks       10 of 10 items passed, 134 s
    PASS  lvs          8 of 8 items passed, 155 s
    PASS  drc          3 of 3 items passed, 336 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=7.1223 period_ns=12.5 setup_slack_ns=1.4857 hold_slack_ns=0.096414 ...
    SIGNOFF PASS eoc_colgroup: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record


Top after the clock redesign (top-signoff-6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/eoc_top.toml --record`` on commit 6903da8, with the layout of run clock-8 and the partition's
run cg-signoff-5. It wrote the top's figures to ``runs/signoff.csv``::

    FAIL  electrical   25 of 28 items passed, 88 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst clock_spine_right_1/A 0.515 ns (at most 0.5)
    PASS  slack        72 of 72 items passed, 88 s
    PASS  ir           2 of 2 items passed, 265 s
    PASS  clocks       21 of 21 items passed, 791 s
    PASS  drc          3 of 3 items passed, 891 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=94.892 period_ns=12.5 setup_slack_ns=0.47564 hold_slack_ns=0.14377 ...
    SIGNOFF FAIL eoc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The failing net is the first spine segment right of the trunk, whose extracted slew exceeded the flow's estimate by
about a fifth. A spacing rule on the spine's segments fixed it (run clock-9), and the top's next whole run,
top-signoff-7 on commit c435173, gave SIGNOFF PASS with 30 checks and wrote the top's figures to
``runs/signoff.csv``.
