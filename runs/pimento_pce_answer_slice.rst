pimento_pce_answer_slice: the configuration unit's answer select in bit slices
===============================================================================

Cause
-----

In the placed top with the cache in strips, the worst vertical overflow
lies beside the cache band, on the nets of the return registers and of
``u_config``. The configuration unit's answer select reads every returned
rule bit of the four returns (1,152 bits) and reduces them in one place,
beside the band, so each of the 1,024 value and mask registers in the
strips had a net leaving the band for it.

Change
------

``pce_answer_slice`` selects 16 value and mask bits of the four returns in
the inverted form, with one enable per return for the value word and one
for the mask word. ``pce_config`` places eight of them
(``u_config/g_answer[s].u_part`` on value and mask bits 16\ *s* to
16\ *s*\ +15). Slice *s* feeds bits 16 to 31 of the answer word for odd *s*
and bits 0 to 15 for even *s*, when the held part is *s*/2 (value) or
4 + *s*/2 (mask). The enables, the action word (part 8) and the OR of the
slices stay in ``pce_config``, and its ports and registers are unchanged.
The top's floorplan puts slice *s* in cache strip *s*, beside the return
registers it reads, so only the slice's 16 outputs and 8 enables connect
the strip to the rest of the unit. On the synthesized top all 704 cells of
the slices are sorted into the strips, 88 in each, and the rest of
``u_config`` (1,167 cells with its clock gates) stays in the middle.

Equivalence
-----------

``make config-equiv`` runs the cache's equivalence script, now
``tb/equiv.tcl`` with the module and its files as arguments, on
``pce_config`` at 6915e6d and the sliced unit (yosys 0.69, registers paired
by name). On the committed RTL, in 3 s::

    Proved 1229 previously unproven $equiv cells.
    Proved 0 previously unproven $equiv cells.
    Found 1229 $equiv cells in equiv:
      Of those cells 1229 are proven and 0 are unproven.
      Equivalence successfully proven!

With a copy of the slice in which bit 0 of return 0's value is taken with
its enable inverted, the target fails. The copy is used by every slice, so
both halves of the word are hit::

    Of those cells 1227 are proven and 2 are unproven.
    Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$1285: \rule_part_n_gold [16] \rule_part_n_gate [16]
    Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$1269: \rule_part_n_gold [0] \rule_part_n_gate [0]
    ERROR: Found 2 unproven $equiv cells in 'equiv_status -assert'.

``make cache-equiv`` runs the same script and still proves its 3,506 cells.

Synthesis
---------

The flow's synthesis of the top (``make top-synth``, three threads) ran at
6915e6d and on the sliced RTL, both with the views of ``pce_bank_route_5``.
The counts of ``u_config`` come from yosys ``stat`` of ``pce_config`` and
its slices in ``1_2_yosys.v`` with the slow libraries, without its seven
clock gates. The top's figures are those of the flow's stats step.

====================================  ===========  ===========
Figure                                6915e6d      sliced
====================================  ===========  ===========
``u_config`` cells                    2,347        1,864
``u_config`` area (um2)               313.5        265.2
``u_config`` buffers                  271          207
``u_config`` inverters                74           100
``u_config`` registers                326          326
top cells                             57,421       57,003
top cell area (um2)                   8,875.9      8,821.5
====================================  ===========  ===========

Each slice has 88 cells (64 AO22, 16 OR4 and 8 buffers), and the unit
outside the slices has 1,160. The top lost 418 cells, of which 483 in
``u_config``. The three reorder buffers without position answers gained 25
cells each and the configuration lane lost 10, with no change to their RTL.

Function
--------

``signoff run signoff/pimento_pce.toml --only lock,design,bench -j 3`` on
the committed RTL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 178 s
    figures: bench_lookups_per_kcycle=3356 bench_peak_lookups_per_kcycle=4000 bench_bank_lookups_per_kcycle=1000 bench_bist_cycles=2567

The figures are those recorded before the change.

Not run: the floorplan, placement and global routing with the answer
slices, so the overflow beside the cache band is unchecked. The slices now
count in the cache's area, which sizes the band, so the cache band and the
estimate of nets through the cache in Specification, Floorplan, derived in
``pimento_pce_floorplan_trial_12``, will change at the next floorplan. Timing at synthesis was not measured.
Coverage, mutants, the partition's bench (whose file list also names the
slice) and the netlist checks were not run. ``make config-equiv`` is not
part of ``make ci``.
