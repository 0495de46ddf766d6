pimento_pce_cts_4: partition clock pins fed to the top's mean less their insertion
==================================================================================

Inputs: a placed trial of the top on the RTL before the index change (a
floorplan trial's ``3_place.odb``), the partition's views of
``pce_bank_route_3``, and the tree scripts of commit f506629 with
``PCE_BANK_INSERTION`` at 398.6 ps, the partition's mean register insertion at
SS from its clock report (flow extraction). The stock tree was built and
``post_cts.tcl`` run with hold repair left out; the figures are the placement
estimate at SS. The run tested the new step only, so nothing below judges the
floorplan.

Until now the partitions stayed on the builder's macro tree, which clocked
the banks' registers 73.1 to 152.1 ps ahead of the top's mean in
``pimento_pce_route_2``. Each bank's clock pin is now taken off the tree
before it is built. Afterwards the three taps whose estimate comes nearest the
top's register mean less 398.6 ps are each tried with one buffer beside the
bank's pin edge, and buffers are added to the best one while the pin's
re-estimated arrival approaches that target. A first version took the nearest
early tap and missed by up to 81.8 ps::

    [INFO FLW-0856] clock tree: u_bank0/clk from clknet_2_2_0_clk through 1 buffers at 361.8 ps (target 280.0, the registers' mean 678.6 less the partition's 398.6)

With the trials::

    [INFO FLW-0856] clock tree: u_bank0/clk from delaynet_136_clk through 1 buffers at 299.4 ps (target 280.0, the registers' mean 678.6 less the partition's 398.6)
    [INFO FLW-0856] clock tree: u_bank1/clk from delaynet_137_clk through 1 buffers at 288.5 ps (target 280.0, the registers' mean 678.6 less the partition's 398.6)
    [INFO FLW-0856] clock tree: u_bank2/clk from clknet_1_0_0_clk through 2 buffers at 286.5 ps (target 280.0, the registers' mean 678.6 less the partition's 398.6)
    [INFO FLW-0856] clock tree: u_bank3/clk from delaynet_135_clk through 2 buffers at 275.4 ps (target 280.0, the registers' mean 678.6 less the partition's 398.6)

(the message is FLW-0865 from the next commit on, since 856 was taken).

=========  ==============  =================  ==========================
Bank       pin, chosen     pin, legalized     bank registers against
                                              the top's mean, legalized
=========  ==============  =================  ==========================
u_bank0    299.4 ps        317.4 ps           +37.4 ps
u_bank1    288.5 ps        307.1 ps           +27.1 ps
u_bank2    286.5 ps        289.4 ps           +9.4 ps
u_bank3    275.4 ps        275.8 ps           -4.2 ps
=========  ==============  =================  ==========================

Legalization moved the new buffers off the bank edge, into the request
copies' crowded strips, and two banks ended beyond the 25 ps of the target.
The step needs a second look after legalization, which was not tried.

The larger figure is the top's own tree: its registers sit at 678.6 ps mean
insertion in the placement estimate, because the builder's H-tree spans the
whole 500 um spine from one root. That is the next work on the top's tree
(a trunk along the spine to regional trees), and the banks' pins would then
be fed from the trunk.
