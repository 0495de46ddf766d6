pimento_pce_cts_6: the register tree's shape, and bands fed before the tree
==========================================================================

Inputs: the repaired placement of ``pimento_pce_route_4`` (its
``3_place.odb``), the partition's views of ``pce_bank_route_8`` and the scripts
of this commit. ``make top-cts-trial`` (``flow/pimento_pce/cts_trial.tcl``)
runs ``pre_cts.tcl`` and the stock builder with the top's ``CTS_ARGS``, and no
repair; the macros stay detached, so the slack it prints is not judged here.
The figures are the registers' clock arrival at SS on placement estimates,
one run a row, each on its own build folder at four threads.

The routed tree
---------------

The routed top of ``pimento_pce_route_4`` shows where the skew comes from. The
builder's tree for the register sinks is rooted at the middle of the die,
over the banks, because the sinks' box spans the spine and the east column::

    clkbuf_0_clk_regs            ( 162.3, 252.7) sinks  2
    clkbuf_1_0_1_clk_regs        (  81.3, 252.7) sinks  2
    clkbuf_3_1_1_clk_regs        ( 177.6, 246.5) sinks  2
    clkbuf_4_1_0_clk_regs        (  45.3, 245.2) sinks 16  x   15.1..  66.0 y   91.8.. 245.4
    clkbuf_4_9_0_clk_regs        (  46.6, 261.1) sinks 15  x    4.0..  58.6 y  314.0.. 353.4

Its first levels split the box across its width, where half of every split is
over the banks and holds no register, so the last level's buffers stand near
the middle of the spine (y 241 to 261 for eight of the sixteen) and drive
their leaves over up to 150 um. ``clkbuf_4_1_0_clk_regs`` drives 16 leaves over
366 um of M4 and M5; at FF that net alone gives 373.9 ps to the leaf of
``g_lane[2].u_lane/key_in[109]``, the endpoint of the worst hold path
(-296.1 ps), whose clock arrives at 799.1 ps against the budget's reference
at 417.4 ps.

Trials
------

=========================================  =======  =======  =======  =======  ========
Tree                                       min      mean     max      p1-p99   gates'
                                                                      spread   mean
=========================================  =======  =======  =======  =======  ========
stock (``route_4``'s settings)             608.9    686.4    857.1    196.9    586.7
stock, buffers every 30 um                 636.9    717.6    883.8    203.8    617.8
eight bands and the east column, fed       814.1    941.5    1048.0   87.0     764.3
sixteen bands and the east column, fed,    879.0    997.4    1099.4   170.1    825.3
buffers every 30 um
eight bands and the east column, fed from  787.9    913.5    1326.6   504.3    749.7
a trunk of buffers that halves the bands
=========================================  =======  =======  =======  =======  ========

(ps, 15,455 registers; p1-p99 is the spread of the middle 98%.)

The bands halve the spread of the registers' clock on estimates, because each
band's tree covers a box about 66 x 62 um, but the builder roots the trunk to
the nine band buffers at the clock pin and adds 255 ps of insertion. Buffers
every 30 um change nothing: the long nets are the last level's, which the
option does not reach. A trunk of the project's own buffers to the bands, one
level for each halving, is worse: the builder then balances each band's tree
by itself, and the bands' minima stay at 788 to 826 ps while their maxima
spread to 1,326.6 ps. The eight bands became an option of the tree stage
(``PCE_CTS_BANDS``, ``flow/pimento_pce/clock_bands.tcl``), off by default.

The tree stage in full
----------------------

The flow's tree stage (``do-cts`` at two threads, the constraints' scan
multicycles of 5bb2403 in both) ran on the same placement with eight bands
and without them:

==========================================  ================  ================
Figure (SS, the flow's estimates)           stock tree        eight bands
==========================================  ================  ================
registers' mean insertion                   688.9 ps          942.2 ps
bank clock pins (target)                    295.6 to 304.5    550.4 to 561.6
                                            (302.9 ps)        (556.2 ps)
setup before its repair                     -518.6 ps         -534.5 ps
                                            (2,423 endpoints) (2,525)
setup after its repair                      -254.8 ps, ended  -418.1 ps at
                                            by itself         iteration 391,
                                                              stopped
==========================================  ================  ================

With the bands the clock gates lead their registers by 177 ps on average
(764.3 against 941.5 ps in the trial) instead of 100 ps, and the setup repair
stalls on the same reorder buffer enables, so the bands stay off until the
enables are fixed. Without the bands the run is ``route_4``'s tree stage with
the scan multicycles only, and its setup repair now ends on a functional path
(-254.8 ps; ``route_4``'s ended at -283.7 ps on ``u_bank3/test_scan_in[1]``)::

    final |      38 |    1015 |      138 |      0 |    40 |    +0.0% | -254.757 |  -169520.2 |  -120489.9 |   1938 | clone_1_g_lane\[0\].u_rob/g_queue\[7\].u_word_gate/u_icg/ENA

Its hold repair then added 466 buffers (227 in ``route_4``) and stopped at
-116.4 ps on ``g_lane[3].u_lane/key_in[50]``, as ``route_4``'s did.
