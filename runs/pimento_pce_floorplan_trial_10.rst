pimento_pce_floorplan_trial_10: a spine 8 um wider than the die goal allows
=========================================================================

A measurement only: the scripts and netlist of
``pimento_pce_floorplan_trial_9`` with the spine set to 72.5 um
(``PCE_SPINE=72.5``), run in a build folder of its own beside trial 9 with two
threads each::

    [WARNING FLW-0912] spine set to 72.522 um for a trial, not derived
    floorplan: core 332.046 x 498.150 um, die 336.366 x 502.470 um, 169014 um2, long side over short 1.494

The die is 4,016 um2 over the goal of 165,000 um2, and its outline falls
below the window of 1.52 to 1.68, so this floorplan is not a candidate. The
cache band widens to 53.08 um and shortens to 78.03 um, and the register
files move with the spine's middle.

Global placement converged (``Region 'cache' placement finished at iteration
421``), setup before repair was -564.6 ps (TNS -436,904.8 ps) on the same
reset paths, and the trial global route at the reserve of 0.25 gave:

=====================================  ===============  ===============
Figure                                 64.53 um         72.52 um
                                       (trial 9)        (this run)
=====================================  ===============  ===============
spine tracks at the reserve            2,975            3,343
placed nets across the middle channel  3,133            2,960
routed nets across it in the spine     3,231            3,121
overflow, total                        23,826           14,296
  M3 / M5 / M7                         7,623 / 4,422 /  3,624 / 1,939 /
                                       2,179            1,153
  vertical                             14,226           6,714
  horizontal                           9,600            7,582
  horizontal over the banks' west      3,384            2,420
  edge
=====================================  ===============  ===============

Eight more micrometres of spine halve the vertical overflow, which stays in
the cache band's rows, while the horizontal overflow barely moves: it lies in
the cache band and over the banks' west edge, on the output stage's nets and
the banks' return pins, and no spine width removes it. Falling as it does
from 14,226 to 6,714, the vertical overflow would reach zero near a spine of
80 um (a die of about 172,600 um2), which was not run. The die goal cannot be
met with zero overflow by the spine's width alone, and no spine that routes
was found.

Not run: a spine wider than 72.5 um, detailed placement checks against the
targets (the outline check fails by design), setup repair and the clock tree.
