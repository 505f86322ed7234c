.. ============================================================================
.. signoff_4_final.rst : whole sign-off of both levels on the final testbench
.. ============================================================================

Sign-off run 4: both levels with the final testbench
====================================================

After the testbench additions of mutant run 1, both whole runs were repeated
on the same layouts (``signoff run signoff/NAME.toml --record``), the tile
first and then the cluster, which takes the tile's run for its levels check.

=====================  ==============  ==============
item                   tile            cluster
=====================  ==============  ==============
verdict                SIGNOFF PASS    SIGNOFF OPEN
checks passed          27              28
open                   none            ir (tool item)
setup slack, SS        +15.7 ps        +16.7 ps
hold slack, FF         +5.4 ps         +6.1 ps
power (workload, TT)   152.4 mW        673.3 mW
static drop            0.72%           5.44% (own check 1.41%)
mutants, all           29 of 30        28 of 30
mutants, control       20 of 20        19 of 20
coverage               100% / 100%     100% / 100%
DRC and router         0 / 0           0 / 0
run time               24 min (-j 6)   50 min (-j 8)
=====================  ==============  ==============

Every figure that ``runs/signoff.csv`` records came out equal to sign-off runs
2 and 3, so the file is unchanged. The surviving mutants are the four that
the plan lists in section 7.2. A clean clone of the same commit passed
``.ci/run`` with an empty HOME in 37 minutes.
