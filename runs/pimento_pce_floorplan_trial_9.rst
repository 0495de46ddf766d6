pimento_pce_floorplan_trial_9: the placed top within the die goal
================================================================

Inputs: the netlist of 7b79d08 (72,817 cells), the partition's views of
``pce_bank_route_3`` and the scripts of c2300c1: the floorplan of
``pimento_pce_floorplan_trial_6`` with the bucket positions in their copies
(``pimento_pce_floorplan_trial_7``). ``make top-floorplan top-place`` and
``make top-route-estimate`` ran with two threads each (``TOP_CORES=2``),
beside ``pimento_pce_floorplan_trial_10``. Die 328.37 x 502.47 um (1.53,
164,998 um2), spine 64.53 um, east column 9.56 um.

Placement
---------

Global placement converged and detailed placement legalized the top::

    [INFO GPL-1016] Region 'cache' placement finished at iteration 428
    Total Placement Failures:          0
    legalized HPWL        1174238.6 u

From ``flow/pimento_pce/place_report.tcl`` at the slow corner, before any
setup repair::

    worst slack max -687.5
    tns max -600979.1
    worst slack min -18.8
    budget: request paths 2272, worst slack against 350 ps 169.9 ps
    budget: return paths 1236, worst slack with the bank pins at 650 ps 59.0 ps

The worst paths start at the core reset register ``u_reset/core_q``, which
the reset synchronizer at the south end drives to ``u_bank3/rst_n``
(-687.5 ps), the BIST fail flags, the reorder buffers and the lanes through
repair's long-wire buffers. The worst datapaths are the returned bucket into
the cache's refresh compare and insert (-389.4 ps), the configuration
unit's held positions into lane 0's write queue (-342.9 ps) and the lanes'
target bank into the reorder buffers' reservations (-293.5 ps). The bucket
positions into the copies' index selects improved from -416.5 to -287.4 ps.
The request paths meet their 350 ps by 169.9 ps.
``scripts/check_floorplan.py`` passes all seven checks on the placed
database (``make top-check``).

Global routing
--------------

::

    M2             1200656        464961           38.73%             6 /  1 / 2444
    M3             1603275        808705           50.44%             1 /  7 / 7623
    M4             1215145        393510           32.38%             6 /  1 / 2709
    M5             1179546        494769           41.95%             1 /  5 / 4422
    M6              756335        153353           20.28%             4 /  2 / 4449
    M7             1562273        248049           15.88%             1 /  5 / 2179
    Total          7517230       2563347           34.10%            19 / 21 / 23826

    route cuts: u_bank1 middle  y  317.12 | spine 1135/889/530 | strip 1/0/22 | banks 1/0/93 | east 54/0/0
    route cuts: middle channel  y  251.24 | spine 1485/1080/666 | strip 109/77/45 | banks 26/23/57 | east 10/0/0
    route cuts: u_bank2 middle  y  185.36 | spine 1118/873/550 | strip 1/1/25 | banks 0/0/40 | east 55/1/0

    cut parts: middle channel  y  251.24 total  3133 | cache entries 914, lane request registers 529, cache logic 333, return registers 312, bank pins 258, configuration 233, other top logic 183, lane lookup registers 180, ...

The overflow falls into three parts:

=================================================  ============  ================
Part                                               Overflow      Where (y, um)
=================================================  ============  ================
vertical, in the spine across the cache band       about 13,700  220 to 300
vertical, beside the register files                about 500     180 to 200,
                                                                 300 to 320
horizontal, in the cache band                      about 6,000   220 to 280
horizontal, first 23 um over the banks' west edge  3,384         160 to 340
=================================================  ============  ================

The spine carries 3,231 nets across the middle on M3, M5 and M7 against 2,975
tracks at the reserve, and the cache's own entry nets are 914 of the 3,133
placed nets there. M7 over the banks carries 115 nets past the middle of
``u_bank1`` (22 on its west strip) and 65 past ``u_bank2``, within the 130 that
the outer channels admit, so M7 over the banks is offered and used but cannot
take more without wider outer channels. Over the banks' west edge, where no
layer runs horizontally, the overflow is on the output stage's nets
(``u_result/net...``, 1,464 gcells), whose repair buffers stand in the
channels and in the spine, and on the banks' return pins (904).

Against trial 6 (23,280, same scripts without the bucket positions) the
difference is within the spread between runs: the nets across the middle
channel counted 2,930 there and 3,133 here.

Not run: setup repair, the clock tree and detailed routing.
