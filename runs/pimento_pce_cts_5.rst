pimento_pce_cts_5: setup repair and the clock tree on the placed top of trial 13
================================================================================

``make top-place-repair`` and ``make top-cts`` ran on the placed database of
``pimento_pce_floorplan_trial_13`` (scripts of 30f2758, partition views and
clock report of ``pce_bank_route_5``, four threads), then ``make
top-clocks STAGE=4_cts``. Repair took 14 min and the tree 40 min.

Setup repair of the placement (the flow's own estimate, slow corner)::

    worst slack max -2.8
    tns max -11.3
    worst slack min 0.1
    budget: request paths 2272, worst slack against 350 ps 184.4 ps
    budget: return paths 1236, worst slack with the bank pins at 650 ps 78.5 ps

=============================  ===================  ===================
Figure                         placed (trial 13)    after repair
=============================  ===================  ===================
setup WNS / TNS (ps)           -406.9 / -368,531.4  -2.8 / -11.3
hold WNS (ps)                  -18.3                +0.1
request paths against 350 ps   184.4 ps             184.4 ps
return paths, pins at 650 ps   80.6 ps              78.5 ps
=============================  ===================  ===================

The tree step's own lines::

    [INFO FLW-0871] clock balance: 14 leaf buffers moved to their registers
    [INFO FLW-0870] clock balance: mean 744.2 ps, 187 registers later than 25 ps past it moved to nearer leaves, 4254 had none within 15 um
    [INFO FLW-0865] clock tree: u_bank0/clk from delaynet_130_clk through 1 buffers at 349.3 ps (target 355.8, the registers' mean 743.8 less the partition's 388.0)
    [INFO RSZ-0032] Inserted 34 hold buffers.

``flow/common/clock_report.tcl`` on the same database gives::

    registers 15634: insertion min 328.6 mean 483.0 max 568.2 ps, skew 239.6 ps
    u_bank0 (pce_bank) clock pin 167.0 ps, -316.0 against the registers' mean; with the partition's own mean insertion of 388.0 ps its registers are at +72.0
    u_bank3 (pce_bank) clock pin 119.6 ps, -363.4 against the registers' mean; with the partition's own mean insertion of 388.0 ps its registers are at +24.6

The report and the tree step disagree by about 260 ps on the registers' mean
(483.0 against 744.2 ps) and on the banks' pins, so the banks' offset from
the top's registers (+24.6 to +100.3 ps by the report) is not settled by
this run. The top's register skew, 239.6 ps at SS by the report, is far
from the 60 ps target: the tree is still the builder's with the partition
pin feed, without the trunk along the spine.

Not run: global and detailed routing of the tree's database.
