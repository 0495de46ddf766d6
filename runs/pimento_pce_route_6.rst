pimento_pce_route_6: both levels rebuilt on the current RTL
==========================================================

``make bank-synth`` to ``bank-check`` ran on an empty build folder at the
scripts of 7400b40 (the partition's RTL and flow are those of
``pce_bank_route_8``). The partition came out the same as
``pce_bank_route_8``: the same ECO (35 cells added, 85 nets rerouted) and the
same sign-off figures. ``signoff run signoff/pce_bank.toml -j 8 --record``
from the project's root (20 min)::

    SIGNOFF PASS pce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the workload's figures moved, because the top's RTL changed under the
testbench: 3,367 lookups per 1,000 cycles (3,356) and 82.14 mW (82.23).

The top then ran ``top-synth`` to ``top-check`` at 890394a, with the rule
write drain and the lanes' configuration packet rate in its RTL, in 3 h 31 min
(tree stage 50 min, global route 53 min, two detailed passes 57 min)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          7591188       2367841           31.19%            16 / 16 / 5075
    worst slack max -835.41      (global route, before its repair)
    worst slack max -673.24      (after it)
    worst slack min -275.74
    [INFO DRT-0199]   Number of violations = 77950.
    [INFO DRT-0199]   Number of violations = 36382.
    PASS scan: 4 chains of [3864, 3865, 3864, 3865] flops, 15458 scan flops, spread 0.0%, target 4 within 10.0%
    check_floorplan: PASS, 0 failed

==================================  ====================  ====================
Figure                              ``route_5``           this run
==================================  ====================  ====================
global route overflow               4,931                 5,075
setup after global route repair     -611.6 ps             -673.2 ps
detailed routing violations         32,996                36,382
registers at SS: mean, skew         728.1, 437.7 ps       773.6, 589.6 ps
registers at FF: mean, skew         482.4, 400.4 ps       513.9, 395.1 ps
==================================  ====================  ====================

``route_5`` reused ``route_4``'s tree, and this run built its own on the new
netlist. The tree is again the builder's, with its root over the banks, and
its spread at SS is wider. The floorplan check now compares every port with
its own side and every partition pin with its edge, and it passes on the
placement.

Not run: the top's sign-off, flat timing, ``make ir-levels``, the netlist
checks, the views and the layout picture, so the figures of record for the
top stay those of ``pimento_pce_route_5``.
