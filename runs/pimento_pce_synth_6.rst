pimento_pce_synth_6: the request copy cycle's valid path in the synthesized top
===============================================================================

Inputs: ``make top-synth`` at efcd204 on a new build folder, with the
partition's views written from its placed database (``make bank-abstract``
after ``make bank-place``). Timing is OpenSTA on ``1_synth.odb`` at the slow
corner with the flow's constraints and ideal clocks, without wires, so it
gives the logic of the path only. No repair was run.

The synthesis gives the same count as ``pimento_pce_floorplan_trial_13``::

    stats 1_synth: cells 57003, flops 15455 (scan 0), clock gates 163, macros 8, buffers 4057, taps and fill 0

The worst of the 16 paths into the request copies' valid registers runs
from a lane's credit count through the issue::

    Startpoint: g_lane[0].u_lane/g_credit[3].credits[1]$_SDFF_PN0_
    Endpoint: g_bank[3].u_request_copy/valid_n[0]$_SDFF_PN1_
         4   70.8   70.8 v g_lane[0].u_lane/g_credit[3].credits[1]$_SDFF_PN0_/QN (DFFHQNx1_ASAP7_75t_L)
         3   42.8  113.6 ^ g_lane[0].u_lane/_1672_/Y (NAND2x1_ASAP7_75t_R)
         1   43.1  156.7 ^ g_lane[0].u_lane/_1687_/Y (AND3x1_ASAP7_75t_R)
         4   31.9  188.7 ^ g_lane[0].u_lane/_1688_/Y (BUFx2_ASAP7_75t_L)
         1    9.1  197.8 v g_bank[3].u_request_copy/_6_/Y (NAND2x2_ASAP7_75t_L)
                 197.8   data arrival time
                 764.4   slack (MET)

=======================================  ==========
Figure                                   Value
=======================================  ==========
cells at synthesis                       57,003
copy valid path, logic                   197.8 ps
=======================================  ==========

The request copy cycle's row of Specification, Timing budgets takes this
figure. Wire, the buffers to four copies and placement are not in it.
