pimento_pce_floorplan_trial_7: the cache's entries placed by rule bit, and the bucket positions beside their copies
=================================================================================================================

Inputs: the netlist, partition views and outline of
``pimento_pce_floorplan_trial_6`` and its scripts at 36a68cf, with the changes
below, through ``make top-floorplan top-place`` and the trial global route at
a reserve of 0.25. The placed nets across the middle are counted by
``flow/pimento_pce/cut_parts.tcl`` (``make top-cuts``), which traces repair
buffers back to the unit whose register or port drives each net.

Diagnosis
---------

In trial 6 the line through the middle channel crossed the cache more than
anything else::

    cut parts: middle channel  y  251.24 total  2930 | cache entries 999, lane request registers 530, return registers 356, cache logic 235, bank pins 229, other top logic 184, configuration 138, bucket positions 112, ...

Each entry bit drives the compare of all four lanes, and global placement
put the compares of lanes 0 and 1 north of the middle and those of lanes 2
and 3 south of it, so nearly every one of the 1,152 entry nets crossed. The
banks carry the rule bits in one order along their pin edge, value, mask and
key bit *k* of every lane side by side, so a cache placed bit by bit in that
order would keep each entry net within its bit. Separately, the bucket
positions of every bank stood in the configuration unit in the middle,
although each bank's 56 bits feed only that bank's copy, and their path into
the copies' index selects was the worst datapath after the reset
(-416.5 ps).

Changes
-------

1. The configuration unit's bucket positions of each bank and their clock
   gate join that bank's copy region (``flow/pimento_pce/parts.tcl``). The
   copies grow from 848.2 to 868.8 um2 each.
2. Step a placed the cache's 1,152 entry flops before global placement, each
   in the band row at its rule bit's place in the banks' pin order, and
   released them after it. Step b placed with each value flop the gates that
   read its entry bit (2,548 in all).

Results
-------

====================================  ================  ================  ================
Figure                                trial 6           step a            step b
====================================  ================  ================  ================
setup WNS / TNS (ps)                  -586.6 /          -634.2 /          -477.4 /
                                      -465,055.4        -600,351.6        -418,918.3
legalized HPWL                        1,164,829 um      1,194,796 um      1,301,550 um
nets across the middle channel        2,930             2,911             4,176
  of them from cache entries          999               1,029             721
  from cache logic                    235               132               1,111
  from the lanes' lookup registers    50                0                 511
bucket position nets, middle / cache  112 / 105         78 / 71           78 / 88
  top
overflow, total                       23,280            24,479            not run
  vertical / horizontal               15,560 / 7,720    14,222 / 10,257
====================================  ================  ================  ================

Step a left the compares where they were. The flops stood in bit order, but
the gates that read them still gathered by lane, and the entry nets ran from
the flops to them across the middle as before. Step b showed why: 1,544 of
the 2,549 gates that read the entries read the flops of two different rule
bits, paired by the logic mapping rather than by bit, so no placement in bit
order keeps the compare together. The gates held at one entry bit's place pulled
their other inputs across the band, and the cut grew to 4,176. Both steps
were taken out. An entry net per bit would need the compare written and kept
as one gate per bit, which is an RTL and synthesis change.

The bucket positions stay in their copies. Their nets across the middle
fell from 112 to 78, and trial 9 gives the timing.

Global routing of step a overflowed 3,000 times around the reorder register
files, which stand just north and south of the cache band, block M1 to M4
over 14.3 um of the spine's width with their halos, and sit in the path of
every net from the cache to the bank row beyond them::

    y   300-  320 ... V0:    0 V1: 1429 V2:  735 V3:   12
    y   180-  200 ... V0:    0 V1:  662 V2:  171 V3:    0

(vertical overflow in 20 um rows, by column: x 0 to 25, 25 to 47, 47 to 67
and 67 to 90 um). Trial 8 moves them.

Not run: the route of step b, setup repair, the clock tree.
