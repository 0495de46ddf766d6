layout_gaps_1: the whole-die gap check on both levels' GDS
===========================================================

Inputs: ``make layout-gaps`` (``scripts/layout_gaps.py``) at the commit that
adds this record, on ``6_final.gds`` of the partition rebuilt from an empty
build folder with the flow of 55f60bd (``make bank-synth`` to ``bank-check``,
which gave run ``pce_bank_route_8`` again: ``signoff run
signoff/pce_bank.toml -j 8`` ended with SIGNOFF PASS, 29 passed, with the same
setup, hold and cell figures). The top was rebuilt from an empty build folder with the same flow
(``make top-synth`` to ``top-final``), which gave run ``pimento_pce_route_6``
again (77,950 and 36,382 detailed routing violations).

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

pimento_pce
-----------

The check read the top's GDS, streamed from the rebuilt ``6_final.def`` with
the flow's ``def2stream.py`` and the route_8 partition's GDS (22 min at four
threads), with ``--blocks pce_bank``, and ``make top-layout-gaps`` read the
flow's own ``6_final.gds`` with the same result, line for line::

    M1.S.1   FAIL  11 gaps under 18 nm (euclidian), 11 of them touching an edge under 36 nm, 0 inside instances of pce_bank
    M2.S.1   FAIL  779 gaps under 18 nm (euclidian), 779 of them touching an edge under 36 nm, 1 inside instances of pce_bank
    M2.S.4   FAIL  2501 tip-to-tip gaps, both tips under 24 nm under 31 nm, 1 inside instances of pce_bank
    M3.S.1   FAIL  4327 gaps under 18 nm (euclidian), 2603 of them touching an edge under 36 nm, 0 inside instances of pce_bank
    M3.S.2   FAIL  22116 tip-to-side gaps under 25 nm, 14836 inside instances of pce_bank
    M3.S.4   FAIL  1096 tip-to-tip gaps, both tips under 24 nm under 31 nm, 0 inside instances of pce_bank
    M4.S.1   FAIL  853 gaps under 24 nm (projection), 1 inside instances of pce_bank
    M5.S.1   FAIL  196 gaps under 24 nm (projection), 0 inside instances of pce_bank
    M6.S.1   FAIL  161 gaps under 32 nm (projection), 9 inside instances of pce_bank
    M7.S.1   FAIL  12 gaps under 32 nm (projection), 4 inside instances of pce_bank
    V3.W.1   FAIL  9 cuts under 18 nm (euclidian), 2 inside instances of pce_bank
    V4.W.1   FAIL  4 cuts under 24 nm (euclidian), 4 inside instances of pce_bank
    layout_gaps: FAIL, 32065 markers

The other rules (M2.S.2, M2.S.3, M2.S.5, M3.S.3, M3.S.5, M8.S.1, M9.S.1,
V1.W.1, V2.W.1, V5.W.1 to V8.W.1) found none. The six places of the issue's
report each have a marker within 2 nm: M1 gaps of 17.0 nm at (8.056,
157.780) and (40.348, 260.990) um, M3 gaps of 14.0, 5.0 and 3.0 nm at
(7.827, 342.336), (5.265, 317.998) and (2.699, 303.219) um, and a V4 cut
12.5 nm wide at (82.627, 205.461) um. Of the M3.S.2 markers west of the
banks, 5,371 are 21.0 nm on rail rows, at the top grid's via-stack pads.
