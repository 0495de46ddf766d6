pimento_pce_floorplan_trial_8: reorder register files at the far ends of the inner banks
======================================================================================

Inputs: the scripts of ``pimento_pce_floorplan_trial_7`` with the bucket
positions in their copies and without the cache's entries placed by bit, and
the same netlist and outline. Only ``make top-floorplan top-place`` was run,
because global placement did not converge in any variant.

The register files block M1 to M4 and stood just north and south of the
cache band, where global routing overflowed about 3,000 times around them
(trial 7). They were moved to the far end of ``u_bank1`` (y 358.56 um) and
of ``u_bank2`` (y 127.44 um), where about 1,800 placed nets crossed the die
in trial 7 against about 2,500 at the cache band's edges, at the same x so
that the bump columns beside them stay.

Global placement diverged in the top-level region in each of four variants:

=====================================  ============================================
Variant                                Global placement
=====================================  ============================================
register files moved                   diverged, reverted to iteration 356 at
                                       overflow 0.249
and the cache band across the whole    overflow 0.231 at iteration 360, 0.530 at
spine, 4 free rows in every 16         380 and 0.690 at 400, with HPWL nine times
                                       its value, and no revert; stopped
and global placement stopped at an     the same as the previous; stopped
overflow of 0.2
the cache not fenced at all            overflow 0.142 at iteration 400, then
                                       diverged, reverted to iteration 360 at
                                       0.248
=====================================  ============================================

::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.152094, HPWL increase: 25.6525%.
    [WARNING GPL-0999] Revert to iter:  356 overflow: 0.249 HPWL: 979755875

At the revert of the first variant, 1,430 cells of no region (253 um2) stood
in the cache band's free rows, 866 of them the lanes' lookup registers and
bank selects. Giving them more free rows, and then no fence at all, did not
help, so the crowding near the cache is not the cause. With the register
files beside the cache band, the same scripts converged in trials 6, 7 and 9;
in every run with them at the far ends, global placement diverged. The cause
was not found. The register files stay beside the cache band, and the
overflow around them remains open.

Not run: detailed placement and routing of any variant.
