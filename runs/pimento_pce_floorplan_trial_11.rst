pimento_pce_floorplan_trial_11: the floorplan on the RTL with the bucket index in the lane
==========================================================================================

Inputs: the RTL and scripts of 8a98901 (the lanes select the bank and the
bucket index, the request copies only register it), the partition's views of
``pce_bank_route_5``, through ``make top-synth top-floorplan top-place
top-route-estimate`` at four threads, and ``make top-cuts``. No floorplan had
been run on this RTL (review finding BI-4).

The copies shrank from 848.2 to 208.7 um2 each, so the floorplan script gave
them 4.43 um along each bank and the cache band took nearly the whole spine,
59.02 x 70.20 um::

    floorplan: cells after the scan swap: FIFOs 548.7 um2 each, cache 1483.3, middle 5233.4, output stage 639.0, request copies 208.7 each
    floorplan: nets across the middle: 2373 at the north edge of the cache, 2281 at its south edge, 4110 through it

Results
-------

Before any repair, at the slow corner::

    worst slack max -342.8
    tns max -442072.2
    budget: request paths 2272, worst slack against 350 ps 195.1 ps
    budget: return paths 1236, worst slack with the bank pins at 650 ps 58.8 ps

The worst path is the lane's new index cycle (``g_lane[3].u_lane/l1_bank[1]``
to ``l2_index[4]``, 1,274.9 ps), and the second the reset into ``u_bank0``
(-339.0 ps): synthesis had merged the nine reset registers of
``u_reset`` into ``core_q`` despite their keep, so one register drove the
lanes and the banks through one buffer chain (fixed in 182217d).

The trial global route at the platform's reserve overflowed 42,743 times,
against 23,826 in ``pimento_pce_floorplan_trial_9`` on the RTL before::

    M2             1203026        426828           35.48%             8 /  1 / 4331
    M3             1618851        751039           46.39%             1 / 10 / 11081
    M4             1222139        379991           31.09%             9 /  1 / 5913
    M5             1187068        447632           37.71%             1 /  6 / 6965
    M6              759331        163869           21.58%             6 /  1 / 9666
    M7             1563843        205093           13.11%             1 /  6 / 4787
    Total          7554258       2374452           31.43%            26 / 25 / 42743

    cut parts: middle channel  y  251.24 total  3038 | cache entries 1004, lane request registers 561, return registers 423, cache logic 258, lane control 216, other top logic 181, configuration 146, bank pins 127, ...

The overflow lies between y 160 and 320 um, 27,273 of it in the spine and
15,470 over the banks' west edge and the middle channel. The cache's entry nets are still the
largest part of the middle cut, because synthesis maps the compare with
gates that read rule bits from anywhere in the 128 (see
``pimento_pce_floorplan_trial_7``), and the wider, shorter band gives them a
longer way across.

Next
----

The cache's compare and insert select are built as slices of 16 key bits
kept through synthesis (``runs/pimento_pce_cache_slice.rst``), and the band
is cut into strips in bit order (run ``pimento_pce_floorplan_trial_12``).

Not run: setup repair, the clock tree, detailed placement checks against
the targets beyond the flow's own.
