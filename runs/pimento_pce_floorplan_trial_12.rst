pimento_pce_floorplan_trial_12: the cache in strips of 16 key bits
=================================================================

Inputs: the RTL and scripts of fe459ce, that is ``pimento_pce_floorplan_trial_11``
with the reset registers kept apart (182217d), the cache's compare and insert
select in eight slices kept through synthesis (``runs/pimento_pce_cache_slice.rst``),
and the cache's band cut into eight strips, through the same targets at four
threads. A strip holds its slice, the entry registers of its bits and the
return registers of its value and mask bits. The strips are stacked in the
banks' pin order, bits 127 to 112 at the north, and the rest of the cache
stands between the halves::

    [INFO FLW-0920] regions: cache_7 2.16 286.20 61.18 295.65 um, 1360 cells
    [INFO FLW-0920] regions: cache_control 2.16 244.35 61.18 257.85 um, 1938 cells
    [INFO FLW-0920] regions: cache_0 2.16 206.55 61.18 216.00 um, 1360 cells

Results
-------

=====================================  ===============  ===============
Figure (placed, before repair)         trial 11         trial 12
=====================================  ===============  ===============
cells at synthesis                     56,686           57,421
placed cells, area                     65,264,          65,080,
                                       11,706.1 um2     11,638.9 um2
setup WNS / TNS (ps)                   -342.8 /         -361.4 /
                                       -442,072.2       -426,315.1
request paths against 350 ps           195.1 ps         190.9 ps
return paths, pins at 650 ps           58.8 ps          84.3 ps
placed nets across the middle channel  3,038            2,648
  from cache entries / cache logic     1,004 / 258      76 / 275
  from bank pins / return registers    127 / 423        553 / 239
  from the configuration unit          146              297
overflow, total                        42,743           13,742
  M3 / M5 / M7                         11,081 / 6,965 / 2,618 / 1,970 /
                                       4,787            1,135
  M2 / M4 / M6                         4,331 / 5,913 /  1,181 / 1,876 /
                                       9,666            4,962
=====================================  ===============  ===============

The entry nets now stay in their strips, and the overflow fell to a third.
The return nets of the far banks now cross the middle to reach their strips
(``bank pins``), in place of the return registers' outputs. The reset is off
the worst paths. The worst path is the configuration unit's bucket positions
into a write queue's word (``u_config/held_positions[1]`` to
``g_lane[1].u_rob/g_queue[8].word_q[13]``, -361.4 ps).

What is left of the overflow: 8,028 horizontal, 4,604 of it over the banks'
west edge beside ``u_bank1`` and ``u_bank2`` (x 60 to 90 um, y 180 to
320 um), where each bank has 922 pins on M4, one every 2.67 tracks, and 5,716
vertical, most of it between the cache band's east part and the banks at
the middle channel (x 45 to 85 um, y 215 to 285 um). The nets named in that
vertical window are led by repair buffers, the configuration unit's and the
return registers' nets: the configuration unit's answer select reads all
1,152 returned value and mask bits, now spread over the eight strips.

Next
----

The configuration unit's answer select is split by the same bit ranges, so
that each strip ORs its own bits (run ``pimento_pce_floorplan_trial_13``).

Not run: setup repair, the clock tree, detailed routing.
