pimento_pce_place_10: the partition's own M6 bands
===================================================

Inputs: the RTL and scripts of 33aec0c through ``make top-synth
top-floorplan top-place top-route-estimate`` at four threads, with the
partition's views from ``make bank-abstract`` on its clock tree database of
the same commit. Its abstract leaves M6 open in 21 bands of 2.26 um in the
west 13.0 um of each bank, the upper halves of the gaps between its M6 strap
pairs::

    [INFO FLW-0928] abstract: M6 left free of obstruction in 21 bands west of 13 um
    M6              785250        151886           19.34%             3 /  0 / 516
    Total          7696141       2245199           29.17%             9 / 13 / 1073

=====================================  ============  ============  ============
Figure                                 place_8       place_9       this run
=====================================  ============  ============  ============
M6 in the banks' west strip            blocked       open          21 bands
setup WNS before repair (ps)           -379.9        -459.4        -372.7
overflow, total                        2,270         530           1,073
  M6                                   1,382         286           516
  horizontal, no track, in the strip   (not split)   (not split)   218
  horizontal, no track, east of it     1,428 in all  147           157
  in the spine                         (not split)   (not split)   507
=====================================  ============  ============  ============

The bands recover about two thirds of what the open strip gained. Global
routing counts capacity per cell of 0.54 um, so the rows of the strip
between the bands offer no horizontal track, and 218 steps still land on
them. Wider bands, or the whole strip with the partition's clock allowed
onto M4 there, are the next candidates. The partition's own global route
with the bands ends with no overflow.

Not run: setup repair, the clock tree and routing.
