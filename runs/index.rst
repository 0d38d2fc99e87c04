Runs
====

Each run that decided something has a record beside this table.
Slack is at ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty unless the record says otherwise.
Before the clock tree, clocks are ideal and parasitics are estimated from placement.

==============  ==========  ========  =============  ========  ========  ========  =========  =====  ==============  =============================
Run             Commit      Level     Stage reached  WNS (ns)  TNS (ns)  Hold      Overflow   DRC    Area            Record
==============  ==========  ========  =============  ========  ========  ========  =========  =====  ==============  =============================
cg-size-1       ad0e37c     colgroup  placement      +1.74     0         -0.11     not run    -      3,500 x 57.12   colgroup-sizing
cg-size-2       ad0e37c     colgroup  placement      +1.43     0         +0.23     not run    -      3,500 x 78.88   colgroup-sizing
cg-size-3       ad0e37c     colgroup  placement      +1.94     0         +0.24     not run    -      3,500 x 103.36  colgroup-sizing
cg-place-1      none        colgroup  placement      -0.59     n/r       n/r       not run    -      3,500 x 103.36  colgroup-trial-placement
cg-place-3      ad0e37c     colgroup  placement      +2.16     0         +0.26     not run    -      3,500 x 103.36  colgroup-trial-placement
==============  ==========  ========  =============  ========  ========  ========  =========  =====  ==============  =============================

n/r: not recorded. Hold before the clock tree is at the slow corner with ideal clocks.
