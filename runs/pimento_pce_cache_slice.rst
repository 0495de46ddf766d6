pimento_pce_cache_slice: the cache's compare and insert select in bit slices
=============================================================================

Cause
-----

In the placed top of ``pimento_pce_floorplan_trial_6`` global routing
overflows across the cache band, and the nets that cross the band's middle
are led by the cache's entry registers (970) and its own logic (440). Every
entry bit is read by the compare gates of four lanes wherever they stand in
the band, and synthesis built the compare's OR trees from bits taken anywhere
in the 128, so no placement could keep the wiring of one bit range local.

Change
------

``pce_cache_slice`` contains the compare and the insert select of 16 key bits
for every lane, entry and return, with the conversion of the returned value
and mask into the entries' form. ``pce_rule_cache`` places eight of them
(``u_cache/g_slice[s].u_slice`` on key bits 16\ *s* to 16\ *s*\ +15). The
entry registers stay in ``pce_rule_cache`` under their names. The cache also
reduces the eight slice results of each lane and entry, and keeps the valid
bits, the LRU order, the return select, the words and the locations. The
top's synthesis keeps every module, so each compare and select gate reads the
bits of one slice only. In the synthesized top no cell of ``u_cache`` outside
the slices reads a key bit or a returned value or mask bit.

The first version fed ``one_n`` and ``zero_n`` into the slices. An inverter
cannot be merged across a module boundary, so the entry bits gained
inverters at their flops and again in the slices (2,399 inverters in the
cache against 1,090). The slices now read the flops' inverted outputs, the
bits that must be one and the bits that must be zero.

Equivalence
-----------

``make cache-equiv`` reads the cache at 8a98901 under another name and the
sliced cache, flattens both and runs ``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct`` and ``equiv_status -assert`` in yosys 0.69. The clock
gate's latch is converted to a register for the SAT models, and both sides
get the same gate. The passes ignore clocks, so an entry register is compared
as if it loaded in every cycle, and its gate's enable is compared as a
signal. On the committed RTL, in 24 s::

    Proved 3506 previously unproven $equiv cells.
    Proved 0 previously unproven $equiv cells.
    Found 3506 $equiv cells in equiv:
      Of those cells 3506 are proven and 0 are unproven.
      Equivalence successfully proven!

With a copy of the slice whose compare of bit 0 is inverted for lane 0
against entry 0, the target fails::

    Of those cells 3505 are proven and 1 are unproven.
    Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$5983: \match_gold [0] \match_gate [0]
    ERROR: Found 1 unproven $equiv cells in 'equiv_status -assert'.

Synthesis
---------

The flow's synthesis of the top (``make top-synth``, one thread) ran at
8a98901 and on the sliced RTL, both with the same views of ``pce_bank``. The
counts of ``u_cache`` come from yosys ``stat`` of ``pce_rule_cache`` in
``1_2_yosys.v``, and the delays from OpenSTA at the slow corner with the
``func`` constraints, ideal clocks and no wires. The run at 8a98901 gives
the figures of ``pimento_pce_synth_5`` again.

=================================================  ============  ============  ============
Figure                                             8a98901       first slices  committed
=================================================  ============  ============  ============
``u_cache`` cells                                  11,058        12,931        11,794
``u_cache`` area (um2)                             1,392.6       1,487.4       1,418.2
``u_cache`` buffers                                660           706           589
``u_cache`` inverters                              1,090         2,399         1,091
top cells                                          56,686        58,550        57,422
top cell area (um2)                                8,848.6       8,943.6       8,874.2
lookup key through the hit, worst path (ps)        728.3         738.1         694.5
return kind to an entry register (ps)              751.8         845.6         865.4
=================================================  ============  ============  ============

Each slice has 1,104 cells. With the compare and the select mapped slice by
slice, the cache has 806 more logic cells (8,866 against 8,060). The path from the return
registers through the victim choice into the entries is now the top's worst
register path at synthesis (96.8 ps of slack). Synthesis buffers the take
signals once in the cache and again in each slice, and these buffers are
reconsidered by the floorplan's repair, so the figure has to be checked
after placement.

Function
--------

``signoff run signoff/pimento_pce.toml --only lock,design,bench -j 3`` on
the committed RTL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 160 s
    figures: bench_lookups_per_kcycle=3356 bench_peak_lookups_per_kcycle=4000 bench_bank_lookups_per_kcycle=1000 bench_bist_cycles=2567

The figures are those recorded before the change.

Not run: the floorplan, placement and global routing with the slices, so the
overflow across the cache band and the placed timing are unchecked. Coverage,
mutants, the partition's bench (whose file list also names the slice) and the
netlist checks were not run. ``make cache-equiv`` is not part of ``make ci``.
