pimento_pce_floorplan_trial_6: global placement that converges with the request copies
====================================================================================

Inputs: the RTL of 7b79d08 (request copies, one-way interface to the output
stage), the flow's synthesis (72,817 cells, 15,408 flops), the partition's
views of ``pce_bank_route_3`` and the floorplan scripts of 7b79d08. Each step
was taken through ``make top-synth top-floorplan top-place`` and the trial
global route of the placed database (``make top-route-estimate``, ten
congestion iterations) at the platform's reserve of a quarter of every
layer's tracks. The outline is unchanged: die 328.37 x 502.47 um, spine
64.53 um, east column 9.56 um (the output stage's fourth skid entry widened
it from 8.86 um).

Cause
-----

The scripts of ``pimento_pce_floorplan_trial_5`` gave the same divergence
on this netlist, in the top-level region, whose cells belong to no fence::

    [INFO RSZ-0038] Inserted 12087 buffers in 2432 nets.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 972.621 um^2 (+21.88%)
    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.108373, HPWL increase: 28.6981%.
    Divergence occured in 1 regions.
    [WARNING GPL-0999] Revert to iter:  348 overflow: 0.246 HPWL: 1370463669

Every region stayed below its target (43% in a copy, 42% in the cache). The
timing-driven pass at overflow 0.63 kept its repairs, and the 12,087 buffers
it added belong to no region, although most of them stand on the fenced
parts' own nets: the index selects of the copies and the cache's compare.
Global placement keeps a cell of no region out of every fence, so such a
buffer could stand only in the two free rows of each band. Across the
cache's 88 um the cache band and the copies' strips covered the spine's full
width, and the return registers and the configuration unit, which read every
returned rule, had nowhere else to go near the cache. At the revert, 2,076
cells of no region (276 um2) stood within the cache's band and 1,169 within
the copies' strips beside it. Detailed placement then had to move these cells out of the
bands one by one, which took over 20 minutes in trial 5. The cache's band
also overlapped the copies' strips by the 1.08 um halo, because its width was
taken as the spine less a copy.

Fix
---

1. The cache's band stops a copy's width and a halo short of the banks, and
   the copies beside ``u_bank1`` and ``u_bank2`` stop where the band begins.
   They are 26.73 um wide over 80.46 um, and their bands step around the
   register files. The column left between the band and the banks takes the
   return registers, the configuration unit and the repair buffers. This
   alone did not converge (step a below), so it was kept for what follows.
2. Timing-driven placement keeps none of its trial repairs
   (``GPL_KEEP_OVERFLOW = 0``). It still weights the nets by slack. The
   buffers are added by the repair after global placement.
3. The fences are released before detailed placement
   (``flow/pimento_pce/release_fences.tcl``). Joining the repair buffers to
   the group of the band they stood in was tried first. It left every group
   near 50% full but failed to legalize one::

       [INFO FLW-0921] regions: 1332 cells of no group joined copy3, where repair placed them
       [ERROR DPL-0017] cannot place instance g_bank\[3\].u_request_copy/g_lane\[3\].request_key_n\[14\]$_DFF_P_.

Global placement then converges, and detailed placement legalizes the whole
top in 2 minutes::

    [INFO GPL-1016] Region 'cache' placement finished at iteration 421
    [INFO FLW-0921] regions: fences released from 42061 cells before detailed placement
    Total Placement Failures:          0
    max displacement           63.4 u

Results
-------

From ``flow/pimento_pce/place_report.tcl`` at the slow corner, before any
setup repair, and the trial global route at a reserve of 0.25:

=================================  ===============  ===============  ===============
Figure                             trial 5 scripts  step a (fix 1)   step b (1 to 3)
=================================  ===============  ===============  ===============
global placement                   diverged at 348  diverged at 348  converged, 421
detailed placement                 over 20 min      3 min 47 s       2 min 8 s
legalized HPWL                     not reached      1,418,784 um     1,164,829 um
setup WNS / TNS (ps)               not reached      -270.4 /         -586.6 /
                                                    -333,411.3       -465,055.4
request paths against 350 ps       not reached      159.4 ps         184.0 ps
return paths, pins at 650 ps       not reached      -1.4 ps          65.7 ps
overflow, total                    not reached      27,565           23,280
M3 / M5 / M7 overflow                               11,682 / 6,609 / 8,512 / 4,706 /
                                                    3,627            2,309
nets across the middle, spine                       1348/993/585     1366/996/605
  (M3/M5/M7)
M7 over the banks at the middle                     strip 58,        strip 59,
                                                    banks 69         banks 52
=================================  ===============  ===============  ===============

The worst path of step b is the lanes' synchronous reset: ``u_reset/core_q``
drives the lanes, reorder buffers and ``u_bank3/rst_n`` through a chain of
nine BUFx24 that repair put along the spine (1,532.8 ps to
``g_lane[3].u_lane/dropped[12]``). With the trial repairs kept in step a, the
same net was buffered during global placement and the worst path was the
cache's hit into the write queue (-270.4 ps). Next come the bucket positions
from the configuration unit into the copies' index selects (-416.5 ps),
because the positions' registers stand in the middle and the copies along
the banks.

Global routing overflows across the cache band. Of 15,560 vertical overflow,
15,000 lie between y 200 and 280 um in the spine, and the 7,720 horizontal
overflow lies mostly in the cache band and in the first gcells over the banks'
west edge, at their pins. The placed nets across the cache's middle, traced
to their drivers, are led by the cache's own entry registers (970), the lanes'
request keys to the copies (516), the return registers (454) and the cache's
logic (440). Trial 7 takes these up.

Not run: setup repair, the clock tree, and detailed routing.
