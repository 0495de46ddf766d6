pce_bank_eco_2: repair of the routed partition, rerouted around its kept wiring
===============================================================================

``make bank-eco BANK_CORES=4`` repaired the routed database of
``pce_bank_route_3`` (flow of commit 1534abc, four threads) and ``make
bank-final BANK_CORES=4`` wrote ``6_final.odb`` and ``6_final.gds`` from it.
The stage now runs in three sessions. ``flow/common/eco_extract.tcl`` extracts
the router's ``5_3_fillcell.odb`` and reports it, ``flow/common/eco.tcl``
repairs and reroutes, and ``eco_extract.tcl`` extracts and reports the new
``5_route.odb``::

    [INFO FLW-0880] eco before: setup 12.8 ps, hold 8.4 ps
    g_way[2].u_way/_1057_/A               320.00  320.05   -0.05 (VIOLATED)
    [INFO FLW-0881] eco: 26 cells added, 0 removed, 74 nets rerouted
    [INFO FLW-0883] eco: 23293 nets held as fixed wiring, 182 beside changed cells routed again
    [INFO FLW-0880] eco after: setup 21.5 ps, hold 8.4 ps

The after report lists no pin over its slew, capacitance or fanout limit.

Causes
------

The markers of ``pce_bank_eco_1`` were real geometry. ``extract_parasitics``
reorders the wiring of every net in the database it reads (``odb::orderWires``,
OpenROAD issue 11471) and drops the router's patch wires. The routed DEF holds
35,487 patches, and 927 are left after extraction. The stage extracted in the
session that it rerouted in, so the router was handed damaged wiring on every
net. In a 30 x 30 um window (x 100 to 130, y 40 to 70), ``drt::check_drc``
counts 5 markers on the routed database and 33,730 on the database handed to
the reroute (shorts, rect-only and minimum-area markers mostly).

With extraction in a session of its own, the reroute still took about as long
as routing the block afresh. The router marks every net that has wires for
incremental routing and skips it in its first three passes, but it loads each
wired net into every tile and checks it, so its first pass took 33 min at four
threads (1,144 markers, 14.6 GB), against 19 min at eight threads for the
first pass of ``pce_bank_route_3``. The second pass went at the same pace and
was stopped. The router never rips up a net without guides, and the routed
database holds the route stage's 238,616 guides, one set for each net, which
take every net through track assignment when they are left on (the 238,657
guides of ``pce_bank_eco_1``).

Three further faults showed once the reroute ran to its end:

* A converged reroute crashed writing back its pin access
  (``dbITerm::setAccessPoint``), because the 22 new cells had no index into the
  route stage's access points.
* ``repair_design`` took an ``HB1xp67`` delay cell as the buffer of a 60 um
  wire, because the stage never set the flow's excluded cells. After routing,
  its load ``g_way[2].u_way/_1205_/A`` had 335.5 ps of slew against 320.
* With placement estimates for the changed nets, ``repair_timing`` removed a
  buffer, and the incremental global route stopped on the merged net
  (``GRT-0265``).

Fix
---

Before the detailed route, ``eco.tcl`` copies the wiring of every net that
keeps its wires into special wiring of that net (segments, vias and patches),
detaches the net's own wire and drops its guides. The router then treats the
kept wiring as fixed shapes, skips every tile without a net to route, and
checks only the new routes against the rest. After the route, the special
wiring is destroyed and the original wires are attached again, so the 23,301
nets that were not rerouted are identical in the DEF to the routed database.
A net with M1 or M2 wiring within 0.1 um of a new, resized or moved cell is
rerouted with the changed nets, because fixed wiring there can block the access
to the cell's pins. With the changed nets alone, a trial stopped at 4 markers
after nine passes.

The stage also counts a net as changed when a cell's pin left or joined it,
clears the route stage's pin access so that the router computes it afresh, sets
the flow's excluded cells, estimates the nets that the repair adds or changes
from placement, removes no buffer, and fails when the router ends with
violations.

Result
------

The detailed route ended clean in four passes, 27.0 min of passes and 30.7 min
in all with pin access (3.7 min), on a host that was shared with other work
(load 12 on 15 cores). The whole stage took 35.8 min and at most 11.4 GB, and
``make bank-final`` 5.9 min::

    [INFO DRT-0199]   Number of violations = 892.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:43:31, elapsed time = 00:26:59, memory = 10218.66 (MB), peak = 11147.41 (MB)

====================================  =====================  ======================
Pass                                  violations after it    elapsed
====================================  =====================  ======================
pin access (all cells)                                       3.7 min
0, incremental                        892                    11.7 min
1, incremental                        121                    13.4 min
2, incremental                        102                    1.3 min
3, around markers                     0                      0.7 min
====================================  =====================  ======================

``signoff run signoff/pce_bank.toml --only timing,electrical --out
build/signoff/pce_bank_eco_2 -j 4`` on ``6_final``::

    PASS  slack        54 of 54 items passed, 235 s
    slew/func/SS: 0 pins over; worst g_way[2].u_way/_1198_/A 0.3024 ns (at most 0.32)
    capacitance/func/SS: 0 pins over; worst _5232_/Y 9.331 fF (at most 23.04)
    fail pending/slew/*: nothing fails under the pending row pce_bank:electrical:slew/*: remove the row
    figures: period_ns=1 setup_slack_ns=0.016492 hold_slack_ns=0.008373 timed_endpoints=34221 exceptions=9 excepted_endpoints=0

=================================  ===========================  ===========================
Figure                             pce_bank_route_3 (sign-off)  pce_bank_eco_2 (sign-off)
=================================  ===========================  ===========================
setup into registers (SS)          +25.6 ps                     +16.5 ps (``req_valid[1]``)
setup at outputs (SS)              +16.5 ps                     +34.5 ps
hold (FF)                          +8.4 ps                      +8.4 ps
slew pins over (SS)                1 (320.1 ps)                 0 (worst 302.4 ps)
capacitance, worst (SS)            not recorded                 9.33 fF of 23.04
cells added, resized               22 (eco_1)                   26 (22 slew, 3 setup, 1 hold), 15
nets rerouted                      64 (eco_1)                   256 (74 changed, 182 near)
detailed route of the ECO          stopped in pass 0 (eco_1)    0 violations, 30.7 min
=================================  ===========================  ===========================

The worst setup path now ends at ``u_req.order[5]``, the endpoint that took
the ECO's one hold buffer. Setup repair stopped at 20.4 ps of its own estimate against its 30 ps
margin (``RSZ-0062``).

``drt::check_drc`` over the whole result, in eight strips, counts 256 markers
against 281 on the routed database, of the same kinds (end-of-line keep-out and
spacing on single nets). Nine of them are new, on the rerouted nets
``g_way[2].u_way/stage_data[23]`` (M3) and ``read_value[410]`` (M5).

Open and unchecked
------------------

The electrical check fails only on its pending row for the slew pin, which
stays for as long as ``make signoff`` builds the partition without this stage.
The port skew and clock slew of ``pce_bank_route_3`` stay open. Sign-off's
drc, lvs, routing, antenna, equivalence and the remaining checks were not run
on this database. The reroute's 30.7 min are longer than the 15 to 25 min
aimed at, mostly in the first two passes, which visit every tile that holds a
rerouted net. Both extraction sessions warn that three cloned clock
gates and their gated nets (``clone_1_g_way[0].u_way/u_gate_mask_high.u_icg``
and two more) are not found when their SPEF is read back, so those nets carry
no parasitics in the stage's own reports.
