Sign-off excerpts
=================

The closing run is close-3: ``make signoff`` in a fresh checkout of the release commit 6a01410 with an empty build
folder, which built both levels from the committed files and ran the whole sign-off of each, then the project's
own checks.
Both levels give SIGNOFF PASS, the lock check among them.
The printed lines follow without the notes, and with the long list of figures cut to the main ones.
The run before it, close-2 on commit a3b22ae, the last commit that changed the design or its checks, printed the
same figures. It ran in a checkout without the lock folder beside it, where the lock check is N/A.

Partition, ``signoff run signoff/eoc_colgroup.toml`` in close-3::

    signoff 1.6d: eoc_colgroup (block, sky130hd); logs in /var/cache/driffield-eoc/rel_build/signoff/eoc_colgroup
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 2 s
    N/A   macros       the layout holds no macro
    PASS  grid         7 of 7 items passed, 8 s
    PASS  structure    6 of 6 items passed, 9 s
    PASS  crossings    4 of 4 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  placement    4 of 4 items passed, 30 s
    PASS  equiv        5 of 5 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 35 s
    PASS  bench        7 of 7 items passed, 35 s
    PASS  corners      12 of 12 items passed, 36 s
    PASS  electrical   13 of 13 items passed, 36 s
    PASS  slack        39 of 39 items passed, 40 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 44 s
    PASS  rtl          5 of 5 items passed, 76 s
    PASS  gatesim      8 of 8 items passed, 100 s
    PASS  routing      6 of 6 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 108 s
    PASS  power        3 of 3 items passed, 113 s
    PASS  ir           2 of 2 items passed, 119 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  constrained  19 of 19 items passed, 152 s
    PASS  clocks       10 of 10 items passed, 152 s
    PASS  sdc          22 of 22 items passed, 153 s
    PASS  lvs          8 of 8 items passed, 169 s
    PASS  drc          3 of 3 items passed, 351 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: ... synth_cells=9990 die_area_um2=3.6176e+05 power_mw=7.1223 period_ns=12.5 setup_slack_ns=1.4857 hold_slack_ns=0.096414 ...
    SIGNOFF PASS eoc_colgroup: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top, ``signoff run signoff/eoc_top.toml`` in close-3::

    signoff 1.6d: eoc_top (block, sky130hd); logs in /var/cache/driffield-eoc/rel_build/signoff/eoc_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  bench        16 of 16 items passed, 58 s
    PASS  crossings    9 of 9 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  slack        72 of 72 items passed, 73 s
    PASS  electrical   28 of 28 items passed, 73 s
    PASS  corners      15 of 15 items passed, 83 s
    PASS  macros       11 of 11 items passed, 120 s
    PASS  gatesim      24 of 24 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  power        4 of 4 items passed, 146 s
    PASS  ir           2 of 2 items passed, 315 s
    PASS  rtl          7 of 7 items passed, 321 s
    PASS  placement    4 of 4 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  routing      6 of 6 items passed, 402 s
    PASS  lvs          11 of 11 items passed, 634 s
    PASS  exceptions   3 of 3 items passed, 1022 s
    PASS  clocks       21 of 21 items passed, 1022 s
    PASS  constrained  26 of 26 items passed, 1024 s
    PASS  sdc          33 of 33 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1223 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: ... bench_latency_cycles=14 bench_bist_cycles=5248 synth_cells=12886 die_area_um2=9.1531e+06 power_mw=94.754 period_ns=12.5 setup_slack_ns=0.52515 hold_slack_ns=0.14457 ...
    SIGNOFF PASS eoc_top: 31 passed; not applicable: frozen, rebuilt, faults

Release bars
------------

``make release`` in the same checkout ran both whole sign-offs again with ``--release``, under which no item may
stay open, and then the own checks (run release-2). The last lines::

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
