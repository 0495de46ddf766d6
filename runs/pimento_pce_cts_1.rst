pimento_pce_cts_1: the top's first clock tree and a trial global route
=====================================================================

Inputs: the RTL of ``pimento_pce_synth_2`` (commit 3edb8ed, before the result
port change of ``pimento_pce_place_6``), the flow of commit 62bc3f9, and the
partition's views written from its routed database (run
``pce_bank_route_1``). Writing those views made the flow's makefile rebuild the
top from synthesis, because every stage depends on the Liberty files; later
stages of this run were started with the flow's ``do-`` targets.

The stitch ran each of the four chains through the top's own 3,376 flops and
then chain *k* of ``u_bank0`` to ``u_bank3``::

    [INFO FLW-0843] scan stitch: 4 chains of 3376 3376 3376 3376 flops over 144 clock branches, 159 lockup latches, then 4 partitions

and ``scripts/check_floorplan.py`` followed every chain through its lockup
latches and the four banks (all items pass, utilization 80.0%, die 333.45 x
500.31 um). The place check now accepts the reset synchronizer's first stage,
which only ``set_max_delay`` bounds, and passes. The flow's repair after
placement left -84.5 ps, nearly all of it ``res_ready`` into the output stage
(see ``pimento_pce_place_6``, which fixes it).

The tree was built for the registers, with the partitions on the builder's
macro tree, which counts their insertion delay from the views. The first try
also left the register files on that macro tree, because the hook looked for a
pin named ``clk`` and the register files have ``wclk`` and ``rclk``; the hook
now takes any pin whose name ends in ``clk``. Setup repair after the tree
stalled on ``res_ready`` into the skid clock gates (-310 ps, 3,081 endpoints,
about 25 iterations a minute), so it was stopped and the tree stage was run
with hold repair only. Hold repair inserted 5,049 buffers and left -33.0 ps
on key input registers, whose ports are budgeted from the mean clock arrival::

    final |  0 | 5049 |  0 | +0.4% | -32.977 | -5548.353 | g_lane[2].u_lane/key_in[93]$_DFF_P_/D

``make top-clocks STAGE=4_cts`` (placement estimate of the wires):

=====================  ==========================  ==========================
Figure                 slow                        fast
=====================  ==========================  ==========================
top registers          mean 549.9 ps, skew 163.2   mean 329.7 ps, skew 102.1
register files         25 to 27 ps ahead           13 to 15 ps ahead
bank clock pins        128.5 to 179.4 ps           76.4 to 107.5 ps
bank registers         12.5 to 63.3 ps ahead of    0.8 ps behind to 30.3 ps
(with 358.0 ps and     the top's mean              ahead
223.0 ps inside)
=====================  ==========================  ==========================

A trial global route with three congestion iterations and congestion allowed
did not finish in 25 minutes. Its extra iterations restarted again and again,
and it was stopped. The congestion reports after its first two iterations
(each lists at most 20,000 gcells, so the sums are lower bounds) put the
overflow in the spine and the middle of the die, as in
``pimento_pce_place_4``:

==============  ========  ==============  ===========================
Report          Overflow  H / V           Where
==============  ========  ==============  ===========================
iteration 1     102,552   46,429 / 56,123 x 0 to 100 um: 98,620
iteration 2     74,544    27,258 / 47,286 y 200 to 300 um: 62,523
==============  ========  ==============  ===========================

The top is not routable at this outline. The spine is 63.7 um wide for about
61,000 cells with their hold buffers, and every request, return and result
bus crosses its middle. Not run: detailed routing, the final report, the top's
GDS and views, its sign-off run, flat timing and the drop across both levels.
