layout_gaps_1: the whole-die gap check on both levels' GDS
===========================================================

Inputs: ``make layout-gaps`` (``scripts/layout_gaps.py``) at the commit that
adds this record, on ``6_final.gds`` of the partition rebuilt from an empty
build folder with the flow of 55f60bd (``make bank-synth`` to ``bank-check``,
which gave run ``pce_bank_route_8`` again: ``signoff run
signoff/pce_bank.toml -j 8`` ended with SIGNOFF PASS, 29 passed, with the same
setup, hold and cell figures). The top's GDS is not measured in this record.

Why
---

Sign-off's drc runs the flow's KLayout deck on 36 windows of 10 um or a
fifth of a die, whichever is more. In that deck, M1.S.1 to M3.S.1 drop every
marker that touches an edge shorter than 36 nm, and M1.S.2 to M3.S.2 keep
only markers that touch no edge longer than 36 nm. Run by hand
(``klayout -b -r`` on the deck's text) on small layouts, it gave:

=============================================================  ==========
Layout                                                         M1.S.1 or
                                                               M3.S.1
=============================================================  ==========
10 nm gap between two M1 blocks about 1 um wide                 1 marker
10 nm gap from an 18 nm M1 wire's end to another wire's side   none
17 nm gap between M3 wires 18 nm wide, 800 and 1,000 nm long   none
=============================================================  ==========

The check reads the whole die, hierarchically, and counts every gap under a
metal's least spacing at any edge, the spacings that the ASAP7 design rule
manual (Table 3.12.1, M1-M3 design rules) asks at short edges on M2 and M3
(S.2 tip to side 25 nm, S.3 to S.5 tip to tip 27 and 31 nm, between edges that
face each other), and every cut under a via's least width. M1's spacings at
short edges are not measured, because the kit's cells break them on their own
(59 of the 212 cells of the RVT library break M1.S.2), and neither is the
corner-to-corner spacing (S.6). ``make layout-gaps-test`` runs twelve small
layouts through it in CI; eleven of them must fail.

pce_bank
--------

The rebuilt partition reached 0 violations in detailed routing and again in
its ECO. The check took 4 min at four threads::

    M1.S.1   pass  0 gaps under 18 nm (euclidian), 0 of them touching an edge under 36 nm
    M2.S.1   pass  0 gaps under 18 nm (euclidian), 0 of them touching an edge under 36 nm
    M2.S.2   pass  0 tip-to-side gaps under 25 nm
    M2.S.3   pass  0 tip-to-tip gaps, both tips of 24 to 36 nm under 27 nm
    M2.S.4   pass  0 tip-to-tip gaps, both tips under 24 nm under 31 nm
    M2.S.5   pass  0 tip-to-tip gaps, tips under 24 and of 24 to 36 nm under 31 nm
    M3.S.1   pass  0 gaps under 18 nm (euclidian), 0 of them touching an edge under 36 nm
    M3.S.2   FAIL  3709 tip-to-side gaps under 25 nm
             at (1.325, 3.240) um: 21.0 nm
             at (1.325, 5.400) um: 21.0 nm
    M3.S.3   pass  0 tip-to-tip gaps, both tips of 24 to 36 nm under 27 nm
    M3.S.4   pass  0 tip-to-tip gaps, both tips under 24 nm under 31 nm
    M3.S.5   pass  0 tip-to-tip gaps, tips under 24 and of 24 to 36 nm under 31 nm
    M4.S.1   pass  0 gaps under 24 nm (projection)
    M5.S.1   pass  0 gaps under 24 nm (projection)
    M6.S.1   pass  0 gaps under 32 nm (projection)
    V1.W.1   pass  0 cuts under 18 nm (euclidian)
    ...
    V5.W.1   pass  0 cuts under 24 nm (euclidian)
    layout_gaps: FAIL, 3709 markers

Every one of the 3,709 markers is 21.0 nm, on a rail row, at the same place
in the 1.8 um pitch of the M5 straps: the M3 pad of the grid's M2 to M5 via
stack, 34 nm tall and 90 nm wide, whose west end faces the side of a signal
wire on the next M3 track. At (4.935, 59.40) um the pad spans x 4.935 to
5.025 um and the wire's east side is at 4.914 um. The technology LEF lets the
router keep 18 nm there, where the manual asks 25.

With the grid's M3 pads kept clear (run ``pce_bank_route_9``, flow of e12aaf7),
the check finds no marker on the partition's whole GDS::

    layout_gaps: PASS, 0 markers
