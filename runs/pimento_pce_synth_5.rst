pimento_pce_synth_5: bucket index selected in the lane
======================================================

Inputs: the flow's synthesis of the top (``make top-synth``) at the commit
that carries this record, with the partition's views of ``pce_bank_route_3``,
against the netlist of run ``pimento_pce_synth_4`` (before). Timing below is
OpenSTA on ``1_2_yosys.v`` at the slow corner with the ``func`` constraints
and ideal clocks, without wires, so it gives the logic of each path only.
No placement was run.

Cause
-----

Each request copy selected its bank's bucket index from the four lanes' L2
keys, so the top held sixteen index selects, about 23,000 cells, in the
copies' strips beside the banks. The select sat in the cycle from L2 to the
copies, which also carries up to 250 um of spine wire, and each L2 key bit
drove four selects on top of that wire::

    Startpoint: g_lane[2].u_lane/l2_key[113]$_DFF_P_
    Endpoint: g_bank[0].u_request_copy/g_lane[2].request_index_n[6]$_DFF_P_
        28  175.2  175.2 ^ g_lane[2].u_lane/l2_key[113]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
         1   40.3  510.3 v g_bank[0].u_request_copy/u_index/_10111_/Y (OR3x1_ASAP7_75t_L)
                   547.2   data arrival time

Fix
---

The lane selects the target bank as the key loads into L1 and registers it,
and from L1 to L2 it selects the bucket index from the target bank's
positions, beside the cache compare. L2 holds the index, and each copy only
registers it. A first attempt kept the bank select in the L1 to L2 cycle, so
the index select waited for it and the position multiplexer (1,017.9 ps from
the bank-select position registers), and it was not kept.

The positions change only after the drain that precedes a position write,
which waits until every lane's lookup register is empty, so the bank held in
L1 was always selected with the positions in force. Configuration packets
take their bank and bucket from the packet, as before.

::

    before:  stats 1_synth: cells 72817, flops 15408 (scan 0), clock gates 163, macros 8, buffers 8124, taps and fill 0
             stats 1_synth: cell area 10684.4 um2
    after:   stats 1_synth: cells 56686, flops 15447 (scan 0), clock gates 163, macros 8, buffers 4230, taps and fill 0
             stats 1_synth: cell area 8848.6 um2

==============================================  ==========  ==========
Figure                                          before      after
==============================================  ==========  ==========
cells                                           72,817      56,686
cell area (um2)                                 10,684.4    8,848.6
flops                                           15,408      15,447
buffers                                         8,124       4,230
bucket index selects                            16          4
L2 to a copy's index register, logic (ps)       547.2       64.1
FIFO head to the L1 bank register (ps)          none        559.3
L1 to the L2 index register (ps)                none        606.5
L1 to the L2 target register (ps)               632.8       644.4
==============================================  ==========  ==========

The cycle from L2 to the copies now holds the flop, the inverter into the
copy and the spine wire with its buffers.

Function
--------

``signoff run signoff/pimento_pce.toml --only lock,design,bench,coverage,mutants``
on this RTL:

::

    PASS  bench        15 of 15 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 986 s
            note: survivor 24 (all): rtl/pce_rule_cache.v:137: u_cache.return_valid[2] stuck at 1 [...]
            note: survivor 92 (control): rtl/pce_bank_bist.v:54: 'element == 3'd5' inverted [...]
    figures: bench_lookups_per_kcycle=3356 bench_peak_lookups_per_kcycle=4000 bench_bank_lookups_per_kcycle=1000 bench_bist_cycles=2567

All 12 bench runs pass, including the positions run, which moves every
bucket and bank-select position. Coverage is 99.7% of lines and 99.6% of
branches, and 29 of 30 and 19 of 20 mutants are caught. The two survivors
are those of the netlist before, under new numbers. The floorplan, which
sizes the copies' strips from their cells, was not rerun here.
