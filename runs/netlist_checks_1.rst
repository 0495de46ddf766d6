netlist_checks_1: netlist checks on the placed netlists, two misses
===================================================================

The checks of ``tb/netlist.mk`` were run on the placed netlists of both
levels, written by OpenROAD from ``3_place.odb`` of ``pce_bank`` (run
``pce_bank_place_4``) and of ``pimento_pce``. The top's placement is an older
one, whose RTL differs a little from the current RTL. Its chains end at the
top, because the top's stitch does not yet run through the banks.

Scan shift, BIST and the BIST map pass. The four-state reset fails on
``test_scan_out``, and the macro path check fails on the word macros of every
bank::

    reset: test_scan_out  unknown in 417 of 417 cycles from edge 4, last unknown at edge 420
    pce_bank: g_way[0].u_way/u_word/u_macro (fakeram7_256x32): inputs at most 2 cells
      (worst wd_in[31] from flop u_req.grant_key[45]$_DFF_P_ through INVx4_ASAP7_75t_R _8847_,
      AND2x2_ASAP7_75t_R g_way[0].u_way/_1634_); read data 32 of 32 bits straight into a flop: FAIL

Each scan output is the QN of the last flop of its chain, and the top's chains
end on key input and FIFO registers of the lanes
(``g_lane[0].u_lane/key_in[81]`` on chain 0), which have no reset and are not
loaded while no key arrives. ``test_scan_out`` therefore stays unknown in
functional mode. A fix would gate each scan output with ``test_mode``, or end
each chain on a flop that reset clears.

The word macro's write data (``word_in`` in ``pce_bank_way``) is taken from
the bank's grant key register, through the inverter after its QN, which the
key's other loads share, and the AND that forces word 0 for a delete. The
value and mask macros, whose write data comes from the way's own staging
registers, have one cell, and so have the top's reorder macros. A word
staging register in each way, loaded like the value and mask halves, would
leave one cell.

=============================  ==================================================  ==========
Check                          Result                                              Verdict
=============================  ==================================================  ==========
chains, ``pce_bank``           1,185, 1,186, 1,185, 1,186 flops                    pass
chains, ``pimento_pce``        3,363, 3,363, 3,363, 3,364 own flops, no bank       pass
shift, ``pce_bank``            2,436 cycles, no mismatch                           pass
shift, top with banks          6,792 cycles, no mismatch, ``key_credit`` and       pass
                               ``res_valid`` low in all 6,793 cycles
four-state reset               ``test_scan_out`` unknown, other outputs known      fail
                               from edge 4, 32 key credits after reset
BIST                           ``test_bist_done`` 2,567 cycles after start,        pass
                               52 macros pass
BIST with a fault              only bit 28 (``u_bank2``, way 1, mask) fails        pass
BIST, a fault in each macro    52 of 52 on their own bit alone                     pass
macro paths, ``pce_bank``      four word macros with 2 cells at ``wd_in``          fail
macro paths, ``pimento_pce``   1 cell at most, read data straight into flops       pass
=============================  ==================================================  ==========

The chains through the banks were tried on a copy of the top's netlist in
which each top chain was joined to chain *k* of ``u_bank0`` to ``u_bank3``,
with a ``DLLx1`` lockup latch on chain 0. The tracer found chains of 8,103,
8,107, 8,103 and 8,108 flops, and the shift simulation passed all four in
16,280 cycles with ``key_credit`` and ``res_valid`` low throughout.

Each check was also run once on a bad input and failed: a chain cut at one
flop's SI (the tracer stops after 889 flops and finds 296 on no chain), one
flop's SE tied low (the tracer, and the bank's shift simulation with 620
mismatches on chain 0), a chain list one flop too long (1,699 mismatches), a
``key_credit`` driven from a scan flop (low in 3,411 of 6,793 shift cycles),
a BIST map with two bits swapped, and a buffer on one bit of read data.

``make netlist-checks`` took 13 min 45 s on three threads, almost all of it
in compiling the netlists:

=================  ====================  ===========  =========
Check              Tool                  Build        Run
=================  ====================  ===========  =========
chains             ``scan_chains.py``                 20 s
shift, bank        Verilator             44 s         0.03 s
shift, top         Verilator             4 min 30 s   0.45 s
four-state reset   Icarus                2 min 5 s    43 s
BIST               Verilator             4 min 35 s   2.4 s
BIST with a fault                                     1.4 s
macro paths        ``macro_paths.py``                 14 s
=================  ====================  ===========  =========

The sweep of a fault through every macro (``make netlist-bist-sweep``) took
1 min 41 s, and the shift of the chains through the banks 8.4 s.

Not checked: capture cycles of scan, the chains through the banks and lockup
latches of a netlist that the flow stitched (none in these netlists), the
clock tree, which placed netlists do not have, and any timing, because every
simulation is zero-delay.
