Runs
====

Each run that decided something has a record beside this table.
Slack is at ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty unless the record says otherwise.
Before the clock tree, clocks are ideal and parasitics are estimated from placement, and hold is at the slow
corner. From the clock tree on, hold is at ff_n40C_1v95. Area is the die in um.

.. csv-table::
   :header: Run, Commit, Level, Stage reached, WNS (ns), TNS (ns), Hold (ns), Overflow, DRC, Area, Record
   :widths: 10, 8, 8, 10, 7, 7, 7, 7, 5, 12, 19

   cg-size-1, ad0e37c, colgroup, placement, +1.74, 0, -0.11, not run, not run, 3500 x 57.12, colgroup-sizing
   cg-size-2, ad0e37c, colgroup, placement, +1.43, 0, +0.23, not run, not run, 3500 x 78.88, colgroup-sizing
   cg-size-3, ad0e37c, colgroup, placement, +1.94, 0, +0.24, not run, not run, 3500 x 103.36, colgroup-sizing
   cg-place-1, not committed, colgroup, placement, -0.59, not recorded, not recorded, not run, not run, 3500 x 103.36, colgroup-trial-placement
   cg-place-3, ad0e37c, colgroup, placement, +2.16, 0, +0.26, not run, not run, 3500 x 103.36, colgroup-trial-placement
   cg-route-1, 530c668, colgroup, GDS and whole sign-off, +1.766, 0, +0.094, 0, 1 (npc.2), 3500 x 103.36, colgroup-first-signoff
   mut-top-2, 7405baf, top, mutation check, , , , , , , mutation-reading
   top-place-1, 855d239, top, placement, +1.072, 0, +0.214, not run, not run, 14080 x 620.16, top-trial-placement
   cg-signoff-2, 6165dd6, colgroup, whole sign-off, +1.732, 0, +0.109, 0, 0, 3500 x 103.36, colgroup-first-signoff
   top-route-1, not committed, top, global route, not timed, not timed, not timed, 318 edges, not run, 14080 x 620.16, top-first-route
   top-route-2, 110de57, top, whole sign-off, +0.858, 0, +0.098, 0, 3 (npc.2), 14080 x 650.08, top-first-route
   top-eco-1, 801e9f0, top, ECO and final, +0.909, 0, +0.088, 0, 0 (router), 14080 x 650.08, top-eco
   cg-signoff-3, c4cb9ca, colgroup, whole sign-off (OPEN), +1.732, 0, +0.109, 0, 0, 3500 x 103.36, colgroup-first-signoff
   top-signoff-3, 4c36c3f, top, whole sign-off (OPEN), +0.857, 0, +0.102, 0, 0, 14080 x 650.08, top-eco
   own-checks-1, 4c36c3f, both, own checks, +0.909 (flat), 0, +0.011 (flat), -, -, -, own-checks
   top-signoff-4, 6384eed, top, whole sign-off with --record, +0.857, 0, +0.102, 0, 0, 14080 x 650.08, signoff-excerpts
   cg-signoff-4, a2d1024, colgroup, whole sign-off (OPEN), +1.732, 0, +0.109, 0, 0, 3500 x 103.36, signoff-excerpts
   top-signoff-5, a2d1024, top, whole sign-off (OPEN), +0.857, 0, +0.102, 0, 0, 14080 x 650.08, signoff-excerpts
