pimento_pce_floorplan_trial_1: the top's congestion sits at the banks' pin edge
===============================================================================

Inputs: the RTL of ``pimento_pce_place_6`` (commit ab0fc21) and its
synthesized netlist, the partition's views of ``pce_bank_route_1``. Two
placements were given the same trial global route with no extra congestion
iterations (``PCE_GRT_ITERATIONS=0`` in ``flow/common/route_estimate.tcl``),
so that the first routing's overflow can be compared: the placement of
``pimento_pce_place_6`` (spine 63.72 um) and a new one whose spine is derived
with its logic filled to 45% instead of 60% (``PCE_SPINE_FILL=0.45``, spine
84.24 um, die about 354 x 500 um). The wider spine placed to -36.4 ps after
the flow's repair (against -31.9 ps), with TNS -287 ps.

==============  ===========  ===========  ===========  =====================
Spine           Total        M3           M5           Worst gcell (M3)
==============  ===========  ===========  ===========  =====================
63.72 um        490,615      354,185      88,772       371 over, x = 65.55 um
84.24 um        366,996      244,876      81,710       361 over, x = 86.07 um
==============  ===========  ===========  ===========  =====================

A wider spine takes a quarter off the total but leaves the worst gcells as
they were. In both runs they form one column at the banks' west edge
(x = core left + spine), between y = 355 and 372 um, with 330 to 370 wires
over the vertical capacity of a single gcell. The congestion reports put
nearly all overflow within 20 um of that edge (74,273 of 137,881 listed in
the 10 um band at x = 60 um for the narrow spine, 66,736 of 117,704 at
x = 80 um for the wide one).

Each bank has its 922 signal pins on M4 along its 120 um west edge, and its
abstract (``write_abstract_lef -bloat_occupied_layers``) blocks M1 to M6 over
the whole bank up to that edge. Every bus from the spine has to run north or
south in the last gcell column before it can turn into its pin. The next
floorplan should leave the banks a pin-access margin inside their outline,
free of obstruction on M3 to M5, spread the pins over more than one layer or
more than one edge, or turn the banks so that the buses meet their pins
head-on. A wider spine alone does not make the top routable. Not run: extra
congestion iterations, the clock tree and detailed routing of either
placement.
