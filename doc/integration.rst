Integration notes
=================

``pimento_pce`` is integrated as one hard block on ASAP7. It has one clock,
one reset, one supply with its ground and no asynchronous interface apart
from ``rst_n``. It places four copies of the hardened partition ``pce_bank``,
whose views are handed off beside the top's. Ports, formats and the behavior
at the ports are specified in Interface.

The partition is signed off (run ``pce_bank_route_8``). The top is not. Its
latest layout, run ``pimento_pce_route_6``, is routed on the current RTL with
violations left, and its sign-off fails; the top's figures here are that
run's. Every figure names the run that made it.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/pce_bank`` and ``build/views/pimento_pce``. It takes the final
databases of the build folder and the whole sign-off run of each level
(``build/signoff/<level>``, or the folders named by ``VIEWS_BANK_SIGNOFF`` and
``VIEWS_TOP_SIGNOFF``). The sign-off run must be of the same final netlist,
byte for byte. A missing database, netlist or sign-off file stops the target
with the name of what is missing, and a change of any input rebuilds every
view of its level. The target then reads each level's netlist with its three
SPEF files in OpenSTA and stops on any SPEF name that the netlist lacks.
``make signoff`` ends with ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Made from
   * - layout
     - ``<level>.gds``
     - The level's ``6_final.gds``. In the top's, every copy of ``pce_bank``
       holds the partition's own ``6_final.gds`` of the same build folder
       (``scripts/merge_gds.py``), whatever the top's flow had merged.
   * - abstract
     - ``<level>.lef``
     - Sign-off's export of the final database, with every occupied layer
       blocked, written in the slow session below. In the partition's, M6 is
       open in 21 bands of its west 13.0 um, which hold no wiring of its own.
   * - timing
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - Sign-off's export of the final database and its SPEF, one corner in
       each session, with the level's view SDC. The top's sessions read the
       partition's views of the same corner.
   * - netlist
     - ``<level>.v``
     - The level's ``6_final.v``, with the scan chains stitched and no power
       pins.
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - The sign-off run's SPEF of each corner.
   * - constraints
     - ``constraints/<level>_func.sdc``, ``_shift.sdc``, ``_bist.sdc``, with
       ``_drivers.sdc`` and ``_ports.sdc``
     - The repository's constraints of each mode and the files they source.
       Read them from the level's view folder, because their source lines
       name ``constraints/``.

ASAP7 has one extraction rule set. Sign-off extracts each level once, with
the platform's rules and its own via resistances, and writes that SPEF under
the names ``SS``, ``TT`` and ``FF``, so the three files of a level are the
same and the corners differ in their cell libraries alone.

The timing views are written without port drivers, because
``write_timing_model`` would add the clock port's driver to every arc. Each
session loads its own corner alone, because with several corners loaded the
fast view takes the slow clock-to-output. The test inputs are left free, and
every arc is the worst of the three modes. ``write_timing_model`` sets
derates aside and the models hold none, so the level above applies its own
OCV to their arcs. The clock insertion of the level is inside every arc.

The kit supplies the SRAM macros (``fakeram_256x128``, ``fakeram7_256x32`` and
``fakeregfile_32x46``) as LEF and Liberty abstracts with no layout. The GDS
holds each of them as an empty cell of the kit's name, placed as in the
design, and the merge refuses any other empty cell.

The port budgets in ``<level>_ports.sdc`` count from the mean clock arrival
at the level's registers, which ``at_mean_arrival`` finds. That procedure is
part of the installed sign-off command's SDC support, which the constraints
source by its installed path.

``make bank-abstract`` and ``make top-abstract`` write the flow's own LEF and
Liberty of each level, from the latest stage reached and the flow's own
extraction, for the level above in the flow and for its sign-off. They are
not hand-off views.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. They hold
in every mode. Measured figures are the worst slack of the paths that start
(inputs) or end (outputs) at the ports, setup at SS in ``func`` and ``bist``
and hold at FF in every mode, from ``make top-port-slack`` on the sign-off
netlist and SPEF of ``pimento_pce_route_6`` with the partition's timing view
of the same corner.

.. list-table::
   :header-rows: 1
   :widths: 20 17 27 12 12 12

   * - Ports
     - Edge, layer
     - Budget (ps)
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - ``clk``
     - west, M4
     - clock
     -
     -
     - middle of the edge
   * - ``rst_n``
     - west, M4
     - at most 1,000 to the synchronizer, no hold check
     - +946.3
     -
     - middle of the edge
   * - ``key_valid``, ``key_data``
     - west, M4
     - 650 input delay
     - +7.1
     - -192.0
     - each lane beside its FIFO
   * - ``key_credit``
     - west, M4
     - 650 output delay
     - -251.9
     - +151.3
     - from a register
   * - ``res_valid``, ``res_data``
     - east, M4
     - 450 output delay
     - -153.3
     - +11.1
     - from registers
   * - ``res_ready``
     - east, M4
     - 450 input delay
     - -58.6
     - -102.6
     - reaches only registers
   * - ``test_*`` inputs
     - south, M5
     - 500 input delay
     - -171.3
     - -225.4
     - setup worst into a scan flop's ``SI``, hold at ``test_bist_start``
   * - ``test_*`` outputs
     - south, M5
     - 500 output delay
     - -71.3
     - +85.3
     - from registers

The key inputs miss hold because the top's tree clocks the key input
registers later than the mean arrival, and ``test_bist_start`` for the same
reason at ``u_bist/start_q``. ``key_credit`` and the results miss setup from
their registers, which the tree clocks late as well (``credit_pulse`` of each
lane and the output stage's ``select``). Sign-off's ``func`` and ``bist``
modes time ``test_scan_in`` into the scan flops' ``SI`` pins at 1 GHz, which
gives the test inputs' setup figure.

The parser sits across the pipeline channel, so the key link gives it most of
the cycle. Each lane has eight credits, and the loop of a parser that
registers ``key_credit`` and launches keys from a register takes five of
them at one key per cycle. The parser may therefore add up to three more
register stages to the loop, in either direction, and still send a key every
cycle (see Specification, Buffer sizes). It may drive ``key_valid`` only
while it holds a credit (see Interface, Key credit link).

Clock
-----

``clk`` runs at 1.0 GHz in ``func`` and ``bist`` and at 100 MHz in
``shift``. There is no other clock and no generated clock. Setup is timed at
SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 30 ps of setup
uncertainty and 10 ps of hold uncertainty in every mode (see Specification,
Clocking).

The block balances its own tree, the banks included, and its timing views carry
its insertion delay. The port budgets count from the block's registers, so the
chip's tree must reach the block's ``clk`` pin early by that delay. In
``pimento_pce_route_6`` the registers' mean clock arrival is 773.6 ps after the
pin at SS (``make top-clocks``).

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and the block
synchronizes it in two flops. It needs no timing relation to ``clk``, and the
block bounds its own wire from the pin to the first flop to one period.
``rst_n`` must be low for at least 16 cycles of a running ``clk``.

From the fourth rising edge after ``rst_n`` falls, ``key_credit`` and
``res_valid`` are low and keys are ignored. The parser must clear its credit
count while ``rst_n`` is low. Counting the first rising edge with ``rst_n``
high as edge 1, each lane returns its eight credits in eight consecutive
cycles, the first from edge 8 or edge 9, so a parser that leaves reset up to
four cycles after ``rst_n`` rises sees every one. The banks then write
their empty rule tables for 256 cycles, so no lookup result appears until
about 270 cycles after reset ends, and keys sent before then wait in the
lanes (see Interface, Reset, and Interface, Key credit link).

Power and bumps
---------------

The block has one supply, ``VDD``, and its ground, ``VSS``, with no power
domains. The bumps are its supply pins, on M9. The pads are 16 um square, no
two of them closer than 8 um, and each lands on the M9 straps of its rail
under it. VDD columns alternate with VSS columns. A VDD and a VSS column
stand with their pads 1.2 um apart either side of the banks' middle and take
alternate rows, 50 um apart in each column and staggered by 25 um. A second
pair stands either side of the register files' middle, and the other columns
stand 24 to 25.4 um apart out to the die's edges, with a bump on every row,
25 um apart. The floorplan places the columns by the banks and register
files it finds, so the number of bumps follows the outline. The derivation is
in Specification, Power grid and IR drop. The SRAM budgets add up to 156 mW
(see Specification, Memories).

The static drop limit is 2% of the supply per rail, 14 mV at the typical
corner's 0.7 V, shared out as 1.5% in the top, from the bumps to the banks'
pins and the top's own cells, and 0.5% inside each bank. The chip's drop down
to the bumps comes on top and is the chip's own. The measured figures are
these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - power in the testbench's workload run, TT
     - 391.5 mW with each bank at 82.14 mW, 559 mA a rail
     - ``pimento_pce_route_6``, sign-off
   * - top, sign-off's drop check
     - 1.41% at worst against 1.5%
     - ``pimento_pce_route_6``
   * - both levels at each bank's pins (``make ir-levels``)
     - at most 1.51% (VSS at ``u_bank3``) against 2%
     - ``pimento_pce_route_6`` with ``pce_bank_route_8``
   * - inside the partition, sign-off
     - 0.21% VDD, 0.29% VSS against 0.5%
     - ``pce_bank_route_8``

Floorplan and routing
---------------------

The outline and the places of the banks are given in Specification,
Floorplan. The die measures 328.37 x 502.47 um (run
``pimento_pce_route_6``).

Keys, ``clk`` and ``rst_n`` are on the west edge on M4, each lane's keys
beside its FIFO with lane 0 at the north end and ``clk`` and ``rst_n`` at the
middle. Results are on the east edge on M4 over the output stage's span, lane
0 at the north end, and the test ports are on the south edge on M5 under the
spine. The block routes signals on M2 to M7 and its supply grid reaches M9,
so no chip signal can cross it, and chip wires must pass around it.

Partition budgets
-----------------

Two single-cycle paths cross the partition's boundary (see Specification,
Timing budgets, and Design review). DR-1, the request path, runs from the
request registers in the top through the resolver and the index select into
the way input registers of a bank. DR-2, the return path, runs from a bank's
read and hit registers through the way select into the top's return
register. The partition's budgets split each of them, and the credits and
the BIST handshake run from register to register.

Inside ``pce_bank`` the figures are the worst slack of the paths that start
or end at the ports, setup at SS in ``func`` and ``bist``
and hold at FF in every mode, from ``make bank-port-slack`` on the sign-off
netlist and SPEF of ``pce_bank_route_8``. The flat figures come from
``make flat-timing`` on the top of ``pimento_pce_route_6`` with four copies
of the partition of ``pce_bank_route_8``. Flat timing reports these two paths
by name and no other port of the partition.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 14 30

   * - Ports
     - Budget (ps)
     - Setup in ``pce_bank`` (ps)
     - Hold in ``pce_bank`` (ps)
     - Flat (ps)
   * - ``req_valid``, ``req_key``, ``req_index``, ``req_slot``
     - 350 input delay
     - +17.0
     - +21.8
     - DR-1, setup -164.5 at SS in ``func`` and ``bist``, hold -179.3 at FF
   * - ``rst_n``
     - 350 input delay
     - +74.4
     - +19.9
     - not reported
   * - ``ret_*``
     - 350 output delay
     - +29.7
     - +67.8
     - DR-2, setup -111.2 at SS, hold -68.0 at SS and -78.3 at FF
   * - ``req_credit``
     - 500 output delay, register to register
     - +270.3
     - +72.6
     - not reported
   * - ``test_bist_start``
     - 500 input delay, register to register
     - +87.9
     - +64.8
     - not reported
   * - ``test_bist_done``, ``test_bist_fail``
     - 500 output delay, register to register
     - +253.2
     - +68.7
     - not reported

In ``pce_bank_route_8`` the request path's worst setup runs from
``req_valid[3]`` into ``u_req.grant_key[125]``, and the outputs' from
``g_way[0].u_way/select[0]`` to ``ret_rule[269]``. In flat timing, DR-2's
hold miss runs from a bank's return registers into the top's return
register, and DR-1's from the top's request copies into a bank's request
buffers, because the banks' registers sit 54.7 ps ahead to 230.2 ps behind
the top's mean at SS (``make top-clocks`` on ``pimento_pce_route_6``).
Those flat figures rest on a layout with 36,382 routing violations.

Test inputs
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 12 26

   * - Mode
     - ``test_mode``
     - ``test_scan_enable``
     - ``test_bist_mode``
     - ``clk``
     - What runs
   * - ``func``
     - 0
     - 0
     - 0
     - 1.0 GHz
     - classification
   * - ``shift``
     - 1
     - 1
     - 0
     - 100 MHz
     - the four scan chains shift
   * - ``bist``
     - 0
     - 0
     - 1
     - 1.0 GHz
     - memory BIST march

``test_mode``, ``test_scan_enable`` and ``test_bist_mode`` are static in each
mode. They reach the banks as buffered nets with no register, and each mode's
constraints hold them by case analysis. They must change only while ``rst_n``
is low, and ``rst_n`` must stay low for at least eight cycles after they
return to 0, because the synchronizer and the reset registers are scan flops
and hold shift data until ``rst_n`` has passed through them. Interface sets
no order among the three. While ``test_mode`` or ``test_bist_mode`` is high,
``key_credit`` and ``res_valid`` stay low.

Scan capture (``test_mode`` high, ``test_scan_enable`` low) runs at the
shift clock and has no constrained mode of its own, because its paths are the
functional ones, timed at 1.0 GHz in ``func``. Each chain *k* runs from
``test_scan_in[k]`` through the top's own segment *k* and then chain *k* of
``u_bank0`` to ``u_bank3`` to ``test_scan_out[k]``. The routed netlists of
``pimento_pce_route_6`` hold chains of 8,732, 8,737, 8,732 and 8,737 flops
(run ``netlist_checks_6``), and the chain order is given in Scan map.
``make scan-timing`` times every shift hop of both levels. The partition's
hops meet hold by 11.6 ps at FF, and 80 of the top's miss it, by up to
229.0 ps at FF (run ``pimento_pce_route_6``), from the same late leaves as
the functional hold misses.

Memory BIST takes this order:

#. Hold ``rst_n`` low and set ``test_bist_mode``.
#. Release ``rst_n`` and wait at least 16 cycles.
#. Drive ``test_bist_start`` high for at least one cycle.
#. Wait for ``test_bist_done``, which rises less than 6,000 cycles after
   ``test_bist_start`` (2,567 in run ``netlist_checks_6``) and stays high
   until reset. ``test_bist_fail`` is valid from then, one bit
   per macro (see Interface, Memory BIST, and BIST map).
#. Hold ``rst_n`` low, clear ``test_bist_mode``, and keep ``rst_n`` low for at
   least 16 cycles and at least eight after ``test_bist_mode`` returns to 0.
   The macros hold test patterns after the march, so this reset in ``func``
   must come before the block classifies.

Estimates
---------

The macros' Liberty has a typical view only (0.7 V, 25 C), with 218 ps from
clock to read data and 50 ps of setup and hold on every input, and it is used
at every corner with a 10% derate (see Specification, Memories). These rest
on it and are estimates:

- Every setup and hold figure at SS and FF of a path that starts or ends at
  a macro, in both levels' sign-off and in flat timing. Among them are the
  bank's compare cycle and the hold at the macros' inputs.
- The power in the testbench's workload run (391.9 mW) and the currents and
  static drops drawn from it.

The derate does not reach the level above through the timing views, which
hold no derate.
