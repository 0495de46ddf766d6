# Pimento-PCE

Pimento-PCE is the ingress packet classifier of one 1.6 Tb/s pipeline of a
12.8 Tb/s switch. Four lanes each take a 128-bit key per cycle over a credit
link, look it up in a shared four-entry ternary rule cache, and send misses to
one of four rule banks. A bank compares the key with every way of one of its
256 buckets in the SRAM cycle and returns the matching rule, which the top
caches and puts back in key order for its lane. The design is built for ASAP7
at 1.0 GHz with OpenROAD-flow-scripts: a top level, `pimento_pce`, with one
hardened partition, `pce_bank`, placed four times, 52 SRAM macros, memory
BIST and scan.

![pimento_pce placed](runs/pimento_pce_place.png)

*`pimento_pce` after placement (run `pimento_pce_place_6`), with the
placement density over the layout: the top's logic in the west spine, the
four copies of `pce_bank` stacked east of it, and the output stage column on
the east edge. The routed partition is in `runs/pce_bank_route.png` (run
`pce_bank_route_1`, cells coloured by way).*

## Status

`pce_bank` is routed to GDS and has had one whole `signoff run`: 24 checks
pass, among them slack in every mode at every corner, drc, lvs, routing,
equivalence and gate-level simulation, and three fail (listed below and in
`signoff/pending`). `pimento_pce` is placed within 5% of the period at the
slow corner and has had a trial clock tree and global route, which
overflowed in the spine, so the top is not routed and neither level is signed
off. The figures come from the commits named in `runs/runs.csv`: the
partition's from 012911d, the top's placement from ab0fc21 (merged as 0da612d),
the bench figures, coverage and mutant counts from CI's own run at commit 6e249a2, which passed in 25 minutes.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`), with the scan and BIST maps |
| protocol models | both pass; eight broken variants each fail as expected |
| RTL | complete at `WAYS` = 4; not frozen |
| bench | 11 runs pass in Verilator; coverage 99.7% of lines and 99.6% of branches (sign-off's coverage check, in CI); mutants caught: partition 28 of 30 and 19 of 20, top 29 of 30 and 18 of 20 |
| `pce_bank` | routed to GDS, whole sign-off run: 24 pass, 3 fail, all pending; figures recorded (run `pce_bank_route_1`) |
| `pimento_pce` | placed, WNS -31.9 ps after the flow's repair (run `pimento_pce_place_6`); tree and trial global route on the previous RTL (run `pimento_pce_cts_1`); not routed |
| netlist checks | scan shift passes on the routed partition and on the placed top with banks; BIST of all 52 macros passes, a planted fault flags exactly its macro; four-state reset and macro paths fail (runs `netlist_checks_1`, `pce_bank_route_1`) |
| flat timing, drop across levels | scripts written (`scripts/flat_timing.tcl`, `scripts/ir_levels.py`); not run, since the top has no routed database |

Open, with their figures:

- `pce_bank` sign-off misses: slew on 10 pins at SS (worst 356 ps against
  320), three scan-out ports without a buffer, static drop 0.78% (VDD) and
  0.86% (VSS) against 0.5%, skew among the port registers 65.3 ps against 50,
  and clock slew 86.8 ps at TT against 60 on 14 pins. Its figures are
  recorded in `runs/signoff.csv`, so with these rows pending its verdict is
  OPEN.
- The top's global route overflows (at least 74,544 after two iterations,
  run `pimento_pce_cts_1`). The overflow sits in one gcell column at the
  banks' west edge, where 922 pins per bank meet a view that blocks M1 to M6
  up to the edge; a 20 um wider spine took a quarter off the total and left
  that column as it was (run `pimento_pce_floorplan_trial_1`). The banks need
  a pin-access margin or their pins spread before the top can be routed.
- The top's request path reaches the banks at 494.5 ps against the 350 ps of
  the plan's split, and its return path misses its share by 48.4 ps. The flow
  times both against the bank's views, which allow more, so it does not
  repair them.
- The top holds 49,958 logic cells against 48,000, and its outline is 1:1.5
  rather than 1.6:1.
- The routed partition's word macros have two cells at their write data, and
  two value macros a hold buffer on read data, from clocking the macros 30 ps
  ahead of their launching registers. `test_scan_out` is unknown after reset
  in the four-state simulation.
- Not yet done: the top's routing, GDS, views and sign-off run, flat timing,
  the drop across both levels, an ECO stage, `make signoff` from a clean
  checkout, and RTL freeze.

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | `pce_bank` routed, sign-off: worst setup +1.19 ps in every mode and corner | `pce_bank_route_1` |
| | | `pimento_pce` placed: WNS -31.9 ps, TNS -74.5 ps after the flow's repair (ideal clock) | `pimento_pce_place_6` |
| hold at FF | met with 10 ps uncertainty | `pce_bank` sign-off: worst hold +5.57 ps; `pimento_pce` after its trial tree: -33.0 ps on key inputs | `pce_bank_route_1`, `pimento_pce_cts_1` |
| partition budgets | `req_*` arrive at 350 ps, `ret_*` leave with 350 ps | inside the bank: met at sign-off (port budgets are its input and output delays); at the top: request 494.5 ps, return share -48.4 ps | `pce_bank_route_1`, `pimento_pce_place_6` |
| lookups, four lanes, no locality | at least 2,400 per 1,000 cycles | 3,356 | bench, workload |
| lookups, every key hits | at least 4,000 per 1,000 cycles | 4,000 | bench, peak |
| one bank under conflict | at least 1,000 per 1,000 cycles | 1,000 (one, two, three and four lanes) | bench, bank |
| memory BIST | all 52 macros, under 6,000 cycles, pass or fail per macro | 2,567 cycles in the bench and on the placed netlists; a fault planted in each macro in turn flags exactly its own bit | bench, `netlist_checks_1` |
| `pce_bank` size | about 20,000 cells, at most 40,000; 12 macros | 11,850 logic cells at synthesis (sign-off's count), 17,613 routed with 5,486 buffers; 12 macros | `pce_bank_route_1` |
| `pimento_pce` size | about 16,000 cells, at most 32,000 (48,000 without buffers and ties in the synthesized netlist); 4 macros | 54,784 cells after synthesis, 49,958 without buffers and ties (over the limit); 4 macros | `pimento_pce_place_6` |
| partition utilization | 52% at the start | 53.0% placed | `pce_bank_route_1` |
| outline | rectangle near 1.6:1, channels at most 12 um | die 333.45 x 500.31 um (1:1.5), spine 63.7 um, channels 2.97 and 9.45 um | `pimento_pce_place_6` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6 (sign-off's routing check passes); top settings and grid checked when placed | `pce_bank_route_1`, `pimento_pce_cts_1` |
| SLVT | at most 28% of cells | `pce_bank` 11.1% routed; `pimento_pce` 0% (LVT and RVT only); whole 5.9% | `pce_bank_route_1`, `pimento_pce_place_6` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | `pce_bank` 0.78% VDD, 0.86% VSS (over); top not run | `pce_bank_route_1` |
| scan | four chains per level, lengths within 10% | `pce_bank`: 1,185 and 1,186 flops with 28 lockup latches; top: 3,376 own flops a chain, then chain k of each bank, 159 lockup latches; whole chains 8,117 to 8,121 | `pce_bank_route_1`, `pimento_pce_cts_1`, `pimento_pce_place_6` |
| clock tree | trunk to the bank pins, bank registers level with the top's | `pce_bank`: 358.0 ps mean insertion, 112.9 ps skew (slow, extracted); top: bank registers 12.5 to 63.3 ps ahead of the top's at the slow corner (wire estimate) | `pce_bank_route_1`, `pimento_pce_cts_1` |

`WAYS` stays at 4. The partition came to 12,463 cells at synthesis against a
plan of 20,000, and five or six ways would bring it nearer. They would also
raise the macro count from 52 to 64 or 76 and the partition's macro area by a
quarter or a half, against the plan's 52 macros and its 255 x 118 um bank, so
four ways are nearest the planned size as a whole. The top is far over its
plan instead, because the plan left out the input FIFOs (4,096 flops), the
return registers (1,236) and the write queues; `WAYS` does not change it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `pce_defs.vh` sets `WAYS`; `rtl/macros/` holds the project's own models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the case generator and the two Murphi models |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level, and shared scripts in `flow/common/` |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, protocol models, design review and integration notes |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) with its asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 with pytest, and `rumur` for the protocol models. The
sign-off is the installed `signoff` command, which the project configures in
`signoff/` and does not contain.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, placement of `pce_bank` with its checks and views, `signoff run --early` on both levels, and the floorplan check |
| `make sim` | every bench run in Verilator, directly |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make bank-place`, `make bank-cts`, `make bank-route`, `make bank-final` | the partition through each stage |
| `make top-place`, `make top-place-repair`, `make top-cts` | the top through placement and its tree |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make bank-clocks`, `make top-clocks` | insertion delay and skew, one corner a session, and the partitions' registers against the top's |
| `make netlist-checks` | scan shift, four-state reset, BIST with planted faults and macro paths on the final netlists |
| `make flat-timing`, `make ir-levels`, `make layout-figures` | flat timing of both levels, the drop across both levels, and the figures sign-off does not measure |
| `make views` | hand-off views of both levels |
| `make signoff` | both levels from a clean build to GDS, sign-off of each with `--record`, and the project's own checks |

`build/` holds every result and is not committed. `make signoff` has not yet
run to its end, because the top does not route.
