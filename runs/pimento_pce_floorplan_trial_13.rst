pimento_pce_floorplan_trial_13: the configuration unit's answer select in the cache's strips
===========================================================================================

Inputs: the RTL and scripts of 30f2758, that is
``pimento_pce_floorplan_trial_12`` with the configuration unit's answer
select built as eight slices of 16 value and mask bits
(``runs/pimento_pce_answer_slice.rst``), each placed in the cache's strip of
its bits, through the same targets at four threads.

In trial 12 the vertical overflow beside the cache band lay on the
configuration unit's and the return registers' nets. The answer select read
all 1,152 returned value and mask bits, which stand in the eight strips, and
gathered them in one place. Each strip now ORs its own bits, and 16 bits of
each strip leave it.

Results
-------

=====================================  ===============  ===============
Figure (placed, before repair)         trial 12         trial 13
=====================================  ===============  ===============
cells at synthesis                     57,421           57,003
placed cells, area                     65,080,          64,779,
                                       11,638.9 um2     11,593.9 um2
cache band                             59.02 x 89.10    59.02 x 93.15
                                       um               um
setup WNS / TNS (ps)                   -361.4 /         -406.9 /
                                       -426,315.1       -368,531.4
request paths against 350 ps           190.9 ps         184.4 ps
return paths, pins at 650 ps           84.3 ps          80.6 ps
placed nets across the middle channel  2,648            2,285
  from the configuration unit and its  297              107
  slices
  from return registers / bank pins    239 / 553        44 / 571
overflow, total                        13,742           5,063
  M2 / M4 / M6                         1,181 / 1,876 /  249 / 724 /
                                       4,962            2,712
  M3 / M5 / M7                         2,618 / 1,970 /  574 / 460 /
                                       1,135            344
=====================================  ===============  ===============

::

    M6              759373        141332           18.61%             4 /  0 / 2712
    Total          7554201       2289913           30.31%            16 / 15 / 5063
    cut parts: middle channel  y  251.24 total  2285 | bank pins 571, lane request registers 562, cache logic 280, lane lookup registers 258, other top logic 215, lane control 142, cache entries 68, answer slices 64, return registers 44, configuration 43, ...

The vertical overflow is nearly gone. What is left is mostly horizontal, on
M6 and M4, over the west edge of ``u_bank1`` and ``u_bank2`` between
y 180 and 320 um, where each bank has 922 pins on M4, one every 2.67 tracks,
and where the return nets of all four banks turn west into the cache's
strips.

The worst path before repair is now in a reorder buffer's reservation
(``g_lane[0].u_rob/first_reserved[7][8]``, -406.9 ps), and the total
negative slack fell by 57,784 ps. Setup repair has not been run on this
placement.

Not run: setup repair, the clock tree, detailed routing.
