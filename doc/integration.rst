Integration notes
=================

The MCDP goes into the SoC as one hard block, ``mcdp_top``, of 5,244.96 x
1,748.32 um, three times as wide as it is tall. Its four DDR-266 PHYs abut
its south edge, one under each channel, and the AXI4 interconnect meets it at
the middle of that edge. Software reaches the registers through AXI4-Lite
pins on the north edge, which also carries the supply taps. Inside,
the four copies of ``mcdp_chan`` (1,266.24 x 1,282.68 um each) stand in a row,
with their south edges on the top of a 435.64 um corridor that holds the
top's own logic. Between them run plain channels of 39.84 um, and above them
a 30 um north strip.

These notes describe release 1.2, commit ``d4b77db``, and say where
release 1.1, commit ``1f67b96``, differs. Release 1.2's views come from
``make handoff`` after its release run, R18 (``mcdp_chan``) and T28
(``mcdp_top``). Sign-off passed the partition and failed the top on one
antenna rule (``axi_wstrb[5]`` at ``hold27118/A``, Metal2 ratio 234.05
against 200) and the two full-load throughput goals, so release 1.2's top
is not signed off and its views are not for tape-out. Release 1.1 (R16 and
T25, the layout of R15 and T24) is signed off at both levels; its power and
IR figures are at a lighter workload than full load.

Both releases carry the register file's load-edge fault (interface
specification, Registers, DRAM commands and MBIST): a ``CTRL`` write with
``APPLY`` taken on the edge where a pending apply loads is lost, so software
must wait for ``CTRL[1]`` to read 0 before it writes ``CTRL`` again. Main's
RTL removes the fault (``apply_request_last`` in the register file); no
release carries it yet.

Outline
-------

The outline comes from flow/mcdp_top.mk (``DIE_WIDTH``, ``DIE_HEIGHT``,
``PARTITION_WEST``, ``PARTITION_SOUTH``, ``PARTITION_CHANNEL``) and
flow/mcdp_chan.mk (``DIE_WIDTH``, ``DIE_HEIGHT``, ``CORE_MARGIN``). The
partitions' origins and the channels are multiples of the Metal2 pitch
(0.48 um), so that a partition's pins fall on the top's tracks. Every
partition keeps a 5 um halo (``PARTITION_HALO``) free of the top's cells.

.. table:: Partition placement

   ===========  ============  ============  ===========
   Instance     x (um)        y (um)        Orientation
   ===========  ============  ============  ===========
   ``u_chan0``  30.24         435.64        R0
   ``u_chan1``  1,336.32      435.64        R0
   ``u_chan2``  2,642.40      435.64        R0
   ``u_chan3``  3,948.48      435.64        R0
   ===========  ============  ============  ===========

Utilization is counted as OpenROAD and the sign-off command count it, cells
and macros over the core, on the routed partition. With one tie cell for
every cluster of up to eight reset pins within 30 um (the Cell count section
of the plan), the routed partition has about 531,000 um\ :sup:`2` of cells
beside 307,574 um\ :sup:`2` of macros (run R8), which at 52% needs a core of
about 1,612,000 um\ :sup:`2`. The partition keeps the height of the macro
column and its pins (1,282.68 um), so its width is 1,266.24 um with 2.4 um core
margins, and the floorplan check holds the routed partition to 52% within one
point. The routed partition of run R8 came to 52.2%.

The die's width is four partitions, three channels and two side margins of
30.24 um, 5,244.96 um, and its height a third of that, 1,748.32 um. Less the
partitions and the north strip, that leaves 435.64 um for the corridor. We
checked that height against what the top needs. At global route in run T5
the top had 974,491 um\ :sup:`2` of cells after repair, with ties shared, in
a corridor of 481.74 um: 39% of its area, with no overflow at the partition's
layer adjustments and the detailed router done without a violation in eight
rounds. In 435.64 um the same cells fill 44% of the corridor. Runs T3 and T4
showed where that stops: at 66% in a 315 um corridor the router left over
11,000 violations. A partition plus a channel (1,306.08 um) is eighteen supply-strap
pitches (72.56 um), and the partition's first strap mirrors its last, so
every copy's supply pins fall on the top's straps in either orientation.

All four partitions are placed R0 (``PARTITION_ORIENTS`` in
flow/mcdp_top.mk), so every DFI bus keeps one bit order from west to east
and the four PHYs share one orientation. The T5 orientation trial placed
``u_chan2`` and ``u_chan3`` MY, which turns their corridor interfaces toward
the centre. That cut the corridor's wire by 2.5% and halved its full gcells,
but global routing stopped on 27 overflowing gcells in the channel between
``u_chan0`` and ``u_chan1``, because the register file drifted west, while
R0 (run T5) routed with +0.004 ns. MY would also need the PHYs of channels 2
and 3 mirrored, with their DFI order reversed along the edge. The run record
T5 orientation gives the figures.

The top's logic is placed by routability-driven global placement from the
placer's own start, and every cell that it leaves above the corridor goes
back to the corridor's top row, inside the columns of its group (the shared
units at the middle of the ``axi_`` pins, each channel's port logic beside
them on the side of its partition). Seeding the groups in their columns
before placement cost about 11,000 buffers and overflowed global routing
(runs T7 and T8), and without routability the logic gathered under the
middle partitions and overflowed at the error log (T9, T11). Run T12 routed
globally without overflow (runs T7 to T9 and T12 give the figures).

Pin order
---------

Every signal pin of both levels is in one of the two tables below, and the
floorplan script places the pins from them. A row lists its pins west to
east. Its span says where they go: ``a to b`` spreads them evenly from x = a
to x = b (in the level's own coordinates), and ``below u_chanN`` or ``above
u_chanN`` puts each pin straight under or over the partition pin on the same
net, so that a DFI wire drops through the corridor without a jog. In the pin
lists, ``name[a:b]`` is a bus from bit a to bit b, and
``{one,two}[a:b]`` interleaves two buses bit by bit. Rows of ``VDD VSS`` are
supply taps on TopMetal2 and go to the power grid script instead, VDD on the
west half of the span.

The DFI buses follow the PHY's bit order, which we take as: the command and
address group (``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``bank``,
``address``, ``cke``), then the data lines from DQ 0 upward, with each line's
write bit and read bit side by side, then the data enables, read valid and the
initialization handshake. A DQ line's two bits meet one pad in the PHY, so
this keeps each pair together. The AXI4 pins follow the fabric's lane order:
the write address and write control first, then lane 0 to lane 3 (each lane
with its ``wdata`` and ``rdata`` bits interleaved, its strobes and its check
bits), then the write response, read address and read control. ``clk`` and
``rst_n`` sit between lane 1 and lane 2, at the middle of the south edge.

The pin order assumes that every PHY is placed in the same orientation, with
its command and address group at its west end and its initialization
handshake at its east end, straight under its partition. Each die's DFI bus
takes the x range of its partition's bus, 300 to 876 um from the partition's
origin: 330.24 to 906.24 um for ``dfi0_``, 1,636.32 to 2,212.32 um for
``dfi1_``, 2,942.40 to 3,518.40 um for ``dfi2_`` and 4,248.48 to 4,824.48 um
for ``dfi3_``. A PHY placed mirrored would meet its bus in reverse order.

.. table:: Pins of mcdp_top

   =====  =====  =============  ================================================================
   Edge   Order  Span (um)      Pins
   =====  =====  =============  ================================================================
   south  1      below u_chan0  dfi0_cs_n dfi0_ras_n dfi0_cas_n dfi0_we_n dfi0_bank[0:1]
                                dfi0_address[0:12] dfi0_cke {dfi0_wrdata,dfi0_rddata}[0:47]
                                dfi0_wrdata_en dfi0_rddata_en dfi0_rddata_valid dfi0_init_start
                                dfi0_init_complete
   south  2      below u_chan1  dfi1_cs_n dfi1_ras_n dfi1_cas_n dfi1_we_n dfi1_bank[0:1]
                                dfi1_address[0:12] dfi1_cke {dfi1_wrdata,dfi1_rddata}[0:47]
                                dfi1_wrdata_en dfi1_rddata_en dfi1_rddata_valid dfi1_init_start
                                dfi1_init_complete
   south  3      2320 to 2925   axi_awid[0:3] axi_awaddr[0:27] axi_awlen[0:7] axi_awsize[0:2]
                                axi_awburst[0:1] axi_awvalid axi_awready axi_wlast axi_wvalid
                                axi_wready {axi_wdata,axi_rdata}[0:31] axi_wstrb[0:3]
                                {axi_wuser,axi_ruser}[0:6] {axi_wdata,axi_rdata}[32:63]
                                axi_wstrb[4:7] {axi_wuser,axi_ruser}[7:13] clk rst_n
                                {axi_wdata,axi_rdata}[64:95] axi_wstrb[8:11]
                                {axi_wuser,axi_ruser}[14:20] {axi_wdata,axi_rdata}[96:127]
                                axi_wstrb[12:15] {axi_wuser,axi_ruser}[21:27] axi_bid[0:3]
                                axi_bresp[0:1] axi_bvalid axi_bready axi_arid[0:3]
                                axi_araddr[0:27] axi_arlen[0:7] axi_arsize[0:2] axi_arburst[0:1]
                                axi_arvalid axi_arready axi_rid[0:3] axi_rresp[0:1] axi_rlast
                                axi_rvalid axi_rready
   south  4      below u_chan2  dfi2_cs_n dfi2_ras_n dfi2_cas_n dfi2_we_n dfi2_bank[0:1]
                                dfi2_address[0:12] dfi2_cke {dfi2_wrdata,dfi2_rddata}[0:47]
                                dfi2_wrdata_en dfi2_rddata_en dfi2_rddata_valid dfi2_init_start
                                dfi2_init_complete
   south  5      below u_chan3  dfi3_cs_n dfi3_ras_n dfi3_cas_n dfi3_we_n dfi3_bank[0:1]
                                dfi3_address[0:12] dfi3_cke {dfi3_wrdata,dfi3_rddata}[0:47]
                                dfi3_wrdata_en dfi3_rddata_en dfi3_rddata_valid dfi3_init_start
                                dfi3_init_complete
   north  1      490 to 560     VDD VSS
   north  2      above u_chan0  scan_in[2:3] scan_out[2:3]
   north  3      1216 to 1416   axil_awaddr[0:11] axil_awvalid axil_awready axil_wdata[0:31]
                                axil_wstrb[0:3] axil_wvalid axil_wready axil_bresp[0:1]
                                axil_bvalid axil_bready
   north  4      1539 to 1609   VDD VSS
   north  5      above u_chan1  scan_in[4:5] scan_out[4:5]
   north  6      2490 to 2755   axil_araddr[0:11] axil_arvalid axil_arready axil_rdata[0:10]
                                scan_in[0] scan_out[0] scan_en cfg_clk cfg_rst_n test_mode
                                scan_in[1] scan_out[1] irq axil_rdata[11:31] axil_rresp[0:1]
                                axil_rvalid axil_rready
   north  7      2588 to 2658   VDD VSS
   north  8      3637 to 3707   VDD VSS
   north  9      above u_chan2  scan_in[6:7] scan_out[6:7]
   north  10     4686 to 4756   VDD VSS
   north  11     above u_chan3  scan_in[8:9] scan_out[8:9]
   =====  =====  =============  ================================================================

The partition has its DFI bus in the middle of its south edge (300 to
876 um), so that ``dfi1_`` ends and ``dfi2_`` begins 730 um apart around the
die's centre and the 444 AXI4 pins fit between them. The corridor interfaces
(``req_``, ``wd_``, ``rd_``, ``wrsp_``, ``err_``, ``cfg_``, ``dcmd_``,
``bist_``, ``idle``, ``clk`` and ``rst_n``) take the south edge east of the
DFI bus. These 258 wires all run to the top's logic in the corridor, and a
40 um channel mouth has only about 170 vertical tracks (Metal2, Metal4 and
TopMetal1), fewer than they need, so they can't leave by the east edge. The
scan ports are on the north edge, east of the macro column, under the top's
``scan_in`` and ``scan_out`` pins.

.. table:: Pins of mcdp_chan

   =====  =====  =============  ================================================================
   Edge   Order  Span (um)      Pins
   =====  =====  =============  ================================================================
   south  1      300 to 876     dfi_cs_n dfi_ras_n dfi_cas_n dfi_we_n dfi_bank[0:1]
                                dfi_address[0:12] dfi_cke {dfi_wrdata,dfi_rddata}[0:47]
                                dfi_wrdata_en dfi_rddata_en dfi_rddata_valid dfi_init_start
                                dfi_init_complete
   south  2      895 to 1165    clk rst_n req_valid req_ready req_write req_partial
                                req_addr[0:21] wd_valid wd_ready wd_word[0:38] wd_strb[0:3]
                                rd_valid rd_ready rd_word[0:38] rd_uncorr wrsp_valid wrsp_uncorr
                                err_valid err_uncorr err_source[0:1] err_addr[0:23]
                                err_syndrome[0:15] err_lost cfg_trcd[0:3] cfg_trp[0:3]
                                cfg_tras[0:4] cfg_trc[0:4] cfg_trrd[0:3] cfg_twr[0:3]
                                cfg_twtr[0:3] cfg_trfc[0:5] cfg_tmrd[0:3] cfg_wrlat[0:3]
                                cfg_rdlat[0:3] cfg_trefi[0:15] cfg_ref_en dcmd_req
                                dcmd_kind[0:2] dcmd_bank[0:1] dcmd_addr[0:12] dcmd_ack
                                bist_start bist_background bist_busy bist_done bist_refused
                                bist_fail bist_fail_macro[0:3] idle
   north  1      1000 to 1050   scan_en test_mode scan_in[0:1] scan_out[0:1]
   =====  =====  =============  ================================================================

North edge and the channels
---------------------------

The north wires that must reach the corridor are split over the channels by
placing their pins above the channel they use. The register file sits at the
corridor's centre, so the read side of AXI4-Lite, whose data leaves a
register there, takes the centre channel, and the write side the next one
west. The scan wires of each partition end at its own north edge and use no
channel.

.. table:: Wires down each channel

   ==========================  ==================================================  =====
   Channel                     Wires                                               Count
   ==========================  ==================================================  =====
   ``u_chan0`` to ``u_chan1``  AXI4-Lite write address, write data and response    56
   ``u_chan1`` to ``u_chan2``  AXI4-Lite read address and read data, ``irq``,      59
                               ``cfg_clk``, ``cfg_rst_n``, ``scan_en``,
                               ``test_mode`` and the top's two scan chains
   ``u_chan2`` to ``u_chan3``  none                                                0
   ==========================  ==================================================  =====

A channel of 39.84 um has about 160 vertical tracks on Metal2 and Metal4, so
the largest load (59) leaves room for the supply straps, clock and repair
buffers.

Clocks
------

``clk`` runs at 7.5 ns and ``cfg_clk`` at 15 ns from the same source, with
every other rising edge of ``clk`` on a rising edge of ``cfg_clk``. The SDC
creates both at their pins with those edges coincident (``cfg_clk`` with the
waveform 0 to 7.5 ns), so the SoC must deliver them in phase at the pins.
Any skew that the SoC adds between the two pins comes straight off the
paths between the clocks. A late ``cfg_clk`` takes off the setup slack of
the paths from ``cfg_clk`` to ``clk`` and the hold slack of the paths from
``clk`` to ``cfg_clk``, and an early one the hold slack from ``cfg_clk`` to
``clk`` and the setup slack from ``clk`` to ``cfg_clk``. The flat timing
check reports all four on the build whose views are handed off (T36 with
R20): from ``cfg_clk`` to ``clk`` +0.688 ns setup at the slow corner and
+0.104 ns hold at the fast corner, and from ``clk`` to ``cfg_clk``
+2.481 ns setup and +0.214 ns hold. The hold slacks already take off the
SDC's 0.05 ns hold uncertainty. So ``cfg_clk`` may reach its pin at most
0.10 ns before ``clk`` and at most 0.21 ns after it. The register bridge finds for itself which ``clk`` edge
is also a ``cfg_clk`` edge, so either parity of ``cfg_clk`` against the
release of the core reset works (run ``registers``, case B4). In scan shift both pins
take 40 ns. The SDC drives both clock pins with an ``sg13g2_buf_8``.

Clock trees
~~~~~~~~~~~

The flow builds each clock from its pin as in the table, at the step of the
clock tree and its alignment (flow/scripts/cts.tcl and clock_align.tcl, with
the settings of flow/mcdp_top.mk). The tree builder does not see the
partitions' ``clk`` pins, which come off its net before it runs, and it
keeps its own balancing above the top's clock gates (``CTS_EXTRA_ARGS`` is
empty). With the partitions as sinks of the tree, run T5 had 549 balancing
buffers above the gates, which switch at idle, and with the partitions on
their spine 357 remain. Without any balancing none remained, but the top's
registers spread over 3.50 to 5.79 ns and run T6 missed hold by 0.488 ns
after the repair at global route. The alignment writes what it did to
``reports/clock_align.txt`` of the top's build.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - from, to
     - what the flow builds
     - latency measured, slow corner
   * - ``clk`` pin to each partition's ``clk`` pin
     - A spine of its own, one ``sg13g2_buf_16`` every 250 um
       (``CLOCK_SPINE_STEP``), up from the pin and along the top of the
       corridor. Each pin then gets ``sg13g2_buf_8`` (``CLOCK_ALIGN_CELL``)
       until it arrives at the mean of the top's port registers less the
       partition's insertion, so the four pins come out within about one
       buffer's delay of each other.
     - 1.53 to 1.63 ns in the tree trial on run T5's placement (spine,
       root delay, no balancing). Not measured on the current flow.
   * - partition ``clk`` pin to its flops
     - The partition's own tree (below). The top takes its insertion as
       the midpoint of ``min_clock_tree_path`` and ``max_clock_tree_path``
       in the partition's slow view.
     - 2.30 to 2.88 ns at the registers, run R10
   * - ``clk`` pin to the top's registers
     - The tree builder's tree (``sg13g2_buf_16`` down to
       ``sg13g2_buf_2``, a buffer every 200 um, leaves of at most 8 sinks
       within 60 um). Where the latest partition pin plus the insertion
       comes after the mean of the top's port registers, a chain of
       ``sg13g2_buf_8`` at the tree's root delays the whole tree to meet
       it.
     - 3.37 to 4.34 ns after the tree, with 357 balancing buffers, in the
       tree trial on run T6's placement. Not measured on a routed top.
   * - ``cfg_clk`` pin to the register file
     - A tree of its own, then ``sg13g2_buf_8`` at the pin until its
       registers' mean arrival meets the mean of ``clk`` at the register
       bridge (``CLOCK_ALIGN``).
     - 4.049 / 4.549 / 5.021 ns (least, mean, most) at global route in run
       T5. Not measured on the current flow.

The partitions' flops and the top's registers on port paths therefore see
``clk`` at one mean arrival, and the register file sees ``cfg_clk`` at
``clk``'s arrival in the bridge. The 2:1 crossing is timed as ordinary
synchronous paths, and hold repair takes care of what is left. Sign-off
holds the top's registers on port paths within 0.5 ns of their mean at every
corner, and every clock pin's slew to 150 ps at the typical corner.

Each partition builds its own tree from its ``clk`` pin. The root clock gate
(``u_root_gate``) sits next to the pin and feeds the gated branch, whose
clock gates in turn feed their register groups. The input registers, the
refresh timer and the idle detect hang on the free branch, which the tree
builder delays with buffers until its registers meet the gated ones. Liberty's
fanout limit of 8 holds on clock nets too, so a leaf drives at most 8 sinks.
The builder moves every clock gate next to its registers, which leaves long
enable wires behind, so the repair after the tree buffers those wires and
sizes up the cells on the enable paths. The resizer leaves those paths alone
otherwise.

After the tree every stage reads the SDC with ``::clock_tree_built`` set, so
the port budgets count from the registers' mean arrival. Setup is repaired
at the slow corner and hold at the slow and the fast corner, in ``func``
first and then once more in ``shift`` (``test_mode`` and ``scan_en`` at 1),
where every clock gate is open and scan paths run between gated and free
branches.

Resets
------

Each reset pin enters a synchronizer on its own clock, two stages for
``rst_n`` and three for ``cfg_rst_n``, so assertion and release both follow
that clock. The registers that drive the DFI outputs, the AXI4 and
AXI4-Lite readies and valids and ``irq`` clear synchronously, so those pins
change on clock edges alone, also when a reset is asserted. A clock gate in
front of such a register is open while the reset or its next state is low,
so the clear lands whatever value the register powers up with, also in a
four-state simulation of the netlist. The flat timing check fails a build
in which a path through a clear or preset pin reaches one of these pins. Both clocks must run while either reset is low, and a reset must
last at least three cycles of its clock. The SDC times ``rst_n`` as an input
on ``clk`` and ``cfg_rst_n`` as one on ``cfg_clk`` (Port budgets, below),
since the SoC's reset controller releases each on its own clock. With
``test_mode`` high the pins drive the domains' resets directly, past the
synchronizers, so that scan test resets each domain straight from its pin.
The registers that clear synchronously (the DFI outputs, the readies and
valids, ``irq``) then still need a clock edge while the pin is low.

Each reset alone does this at the ports. The edges and the outcome for
transfers in flight are given in the interface specification (sections
Resets and Where requests meet).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ports
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - AXI4
     - Readies, ``axi_bvalid`` and ``axi_rvalid`` low from the second
       ``clk`` edge at which ``rst_n`` is sampled low until edge 65, counted
       from the channels' release on the fourth edge at which ``rst_n`` is
       sampled high. Every transfer not answered is dropped.
     - Not affected.
   * - AXI4-Lite and ``irq``
     - The configuration registers answer as usual and keep their values.
       The core-domain registers answer SLVERR with read data 0 until
       ``STATUS[8]`` clears.
     - Readies, ``axil_bvalid``, ``axil_rvalid`` and ``irq`` low from the
       third ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low until
       the fourth at which it is sampled high. Every transfer not answered
       is dropped, and the registers take their reset values.
   * - DFI
     - DESELECT, ``dfiN_cke``, ``dfiN_wrdata_en`` and ``dfiN_rddata_en``
       low and ``dfiN_init_start`` high in reset, from the third ``clk``
       edge at which ``rst_n`` is sampled low, before which the channel runs
       on as usual. After the release
       ``dfiN_cke`` rises again once ``dfiN_init_complete`` is seen, the
       first command is a PREA from edge 66, and traffic and refresh go on
       as last applied.
     - Not affected. Traffic and refresh go on with the settings last
       applied.

A reset of both domains does all of the above, and refresh then stays off
until software has initialized the DRAM again. Note that the channels hold
``dfiN_cke`` low and issue no refresh during a core reset, so the DRAM keeps
its contents only through a core reset shorter than about 900 core cycles at
the default refresh interval (interface specification, Resets). The PHY is
expected to keep ``dfiN_init_complete`` high through a core reset alone.
If it drops it, the channel keeps ``dfiN_cke`` low and waits for it as after
power-up.

Port budgets
------------

The budgets of the top are set in constraints/mcdp_top/ (``axi.sdc``,
``dfi.sdc``, ``axil.sdc``, ``test.sdc``) and match the port limits of
signoff/mcdp_top.limits.toml. Each figure is the part of the period that
lies outside the block, given as the input delay of an input and the output
delay of an output. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 17 13 28

   * - ports
     - clock
     - ``func``, ``mbist`` (ns)
     - ``shift`` (ns)
     - driver, load
   * - ``axi_*``
     - ``clk``
     - 3.4
     - 12.0
     - ``sg13g2_buf_4``, 20 fF
   * - ``rst_n``
     - ``clk``
     - 3.4
     - 12.0
     - ``sg13g2_buf_4``
   * - ``dfi*``
     - ``clk``
     - 2.6
     - 12.0
     - ``sg13g2_buf_4``, 10 fF
   * - ``axil_*``, ``irq``, ``cfg_rst_n``
     - ``cfg_clk``
     - 8.2
     - 12.0
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in``, ``scan_out`` other than bit 1, ``scan_en``,
       ``test_mode``
     - ``clk``
     - 2.25
     - 12.0
     - ``sg13g2_buf_4``, 10 fF
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``cfg_clk``
     - 4.5
     - 12.0
     - ``sg13g2_buf_4``, 10 fF

In ``shift`` both clocks run at 40 ns and every port takes the tester's 30%,
12 ns. The scan ports take 30% of their clock's period in the other modes
too, where ``test_mode`` and ``scan_en`` are held at 0.

Every budget counts from the mean arrival of its clock at the top's own
registers, not from the clock pin. The SDC takes as its reference the
register closest to that mean at every corner. Sign-off reads one corner a
session, so each corner has its own reference register. The flow's sessions
hold the slow and the fast corner together, and there the flow takes the
register nearest the slow corner's mean (``constraints/port_reference.sdc``):
on run T13 the flow then read sign-off's setup slack at the slow corner on
every port path, and its hold slack at the fast corner within 0.01 ns, where
the register nearest both means had read the path from ``axi_rready``
0.129 ns better than sign-off. The SoC must therefore time
its side of each port from an edge that coincides with that mean arrival,
which means that its tree reaches the die's ``clk`` pin earlier than its own
flops by the block's mean insertion, and the same for ``cfg_clk``. An AXI4
input, for example, leaves the SoC's register so that it reaches the pin at
most 3.4 ns after that edge, which leaves 7.5 - 3.4 - 0.23 = 3.87 ns inside
the block from the pin to its first register, after the setup uncertainty.

The partition has budgets of its own for its corridor, DFI and scan ports,
derived in Partition port budgets. They hold only inside the die and need
nothing from the SoC.

Supply
------

The block takes its supply from ten taps on TopMetal2 at the north edge,
five VDD and five VSS, which the pin table places (the ``VDD VSS`` rows).
The grid stage splits each row's span, VDD from its start to 2 um short of
its middle and VSS from 2 um past its middle to its end, and names the taps
by the row's order.

.. list-table::
   :header-rows: 1

   * - taps
     - VDD, x (um)
     - VSS, x (um)
   * - ``VDD_tap1``, ``VSS_tap1``
     - 490 to 523
     - 527 to 560
   * - ``VDD_tap4``, ``VSS_tap4``
     - 1,539 to 1,572
     - 1,576 to 1,609
   * - ``VDD_tap7``, ``VSS_tap7``
     - 2,588 to 2,621
     - 2,625 to 2,658
   * - ``VDD_tap8``, ``VSS_tap8``
     - 3,637 to 3,670
     - 3,674 to 3,707
   * - ``VDD_tap10``, ``VSS_tap10``
     - 4,686 to 4,719
     - 4,723 to 4,756

The figures below are those of the flow's settings, flow/mcdp_chan.mk and
flow/mcdp_top.mk, or follow from them as the grid stage (flow/scripts/pdn.tcl)
draws the grid.

The partition's supply pins are its TopMetal1 straps, 4 um wide
(``STRAP_WIDTH``), VDD and VSS alternating every 36.28 um, so 72.56 um apart
on one net (``STRAP_PITCH``). The first, a VSS strap, is centred 16.36 um
from the partition's west edge (``CORE_MARGIN`` 2.4 um plus
``STRAP_OFFSET`` 13.96 um), and the last, also VSS, as far from the east
edge. That gives 18 VSS and 17 VDD straps, with a VDD strap on the middle
(633.12 um), so the pattern lands on itself when mirrored. Beneath them are
Metal1 rails of 0.44 um, and each SRAM has Metal5 straps 2 um wide every
10 um (``MACRO_STRAP_WIDTH``, ``MACRO_STRAP_PITCH``) across its Metal4
supply pins.

The top's TopMetal1 straps have the same width and pitch (``STRAP_WIDTH``,
``STRAP_PITCH`` of the top) and lie in the corridor, the channels and the
strip. Their offset is not a setting. The grid stage lines the first VSS
strap up with the first VSS pin of ``u_chan0``, at x = 46.60 um, so the VSS
straps lie at 46.60 + k x 72.56 um and the VDD straps 36.28 um east of them.
Two partitions' origins are 1,306.08 um apart, eighteen pitches, so the pins
of all four partitions fall on that grid, and with ``STRAP_CHECK`` at 1 the
grid stage stops if any partition pin has no strap.

The north bus is two TopMetal2 bars, 8 um wide (``BUS_WIDTH``): VDD from y
1,739.32 to 1,747.32 um along the edge and VSS from 1,726.32 to 1,734.32 um
just inside it, above the partitions' top at 1,718.32 um. The bars are 5 um
apart, since both are wider than 5 um and run side by side along the die:
the kit's recommended rule TM2.bR (SG13G2 layout rules, 5.25 TopMetal2)
then asks 5.0 um, not TM2.b's 2.0 um. The VDD bar is
broken 2 um either side of each VSS tap, which passes through it to the VSS
bar. Under the VDD bar lies a TopMetal1 VDD bar of the same width, which
runs the whole edge unbroken and so joins the VDD bar's pieces on both sides
of each VSS tap. The VSS straps run past the VSS bar and end 2 um short of
the TopMetal1 bar, at y 1,737.32 um, to leave room for it. TopMetal2 trunks, 10 um wide (``TRUNK_WIDTH``), run north
to south every 36.28 um from x = 46.60 um, over every TopMetal1 strap and
partition pin, VSS and VDD alternating. A VSS trunk runs up into the VSS
bar. A VDD trunk stops 2 um short of it and reaches the VDD bars through the
TopMetal1 strap beneath it, which runs into the TopMetal1 bar. TopVia2 cuts
every 4 um join each TopMetal2 shape to the TopMetal1 straps, bar and pins
of its own net beneath it.

Without the TopMetal1 bar each VDD tap fed only the piece of the VDD bar west
of it, up to 1,050 um long, and each VDD strap met the bar through two cuts.
On release 1.1's layout at full load in long phases the top's VDD drop was
0.877% against 0.34% on VSS, with the whole north strip already 6 to 9 mV
down. With the bar added to that layout the VDD drop read 0.26%.

Static drop must stay within 2% at 1.25 times full-load power, which is 1.6%
at full load. The drops of the two levels add, so each has 0.8% at full load:
the top from the taps to the partitions' pins and its own cells, and the
partition from its pins to its cells (``ir_drop_pct`` in
signoff/mcdp_chan.limits.toml and signoff/mcdp_top.limits.toml). The
project's IR sum check (scripts/ir_sum.py) adds the two levels' sign-off
figures and holds the sum to 1.6%. At full load in long phases (release
1.2's run T28 on R18, with each partition at its own full-load run's
27.08 mW) sign-off reads 0.085% (1.03 mV, VDD) in the partition and 0.372%
(4.46 mV, VSS; VDD 0.301%) at the top, so 0.457% in all. Static drop scales
with current, so at 1.25 times full-load power the levels read about 0.11%
and 0.46%, 0.57% in all against the 2% of the specification. Release 1.1's
grid, without the TopMetal1 VDD bar, read 0.877% at the top on the same
workload. T28's top is not signed off (antenna and the full-load goals),
but neither failure bears on the grid.

Routing, antennas and fill
--------------------------

Signals of both levels route on Metal2 to TopMetal1 (``SIGNAL_TOP_LAYER``),
and at the top TopMetal2 carries only the supply. Global routing at both
levels takes away 65% of Metal2, 50% of Metal3 and 15% of each layer above
(``LAYER_ADJUSTMENTS`` of flow/common.mk), which keeps Metal2 free for pin
access. The top once held back less of Metal3 and nothing of Metal5, and
runs T3 and T4 then reported no overflow at global route and left over
11,000 router violations in their 315 um corridor. Run T5 routed on a taller
corridor with the partition's figures, without overflow, and its router
converged. An overflow or a router violation now stops the flow at either
level. The top's clock nets keep no non-default rule (``GRT_CLOCK_NDR``),
because each overflow round that frees one starts global routing's count
again.

Neither level's ``check_antennas`` sees across a block's edge by itself.
An SRAM's LEF states only its own wire, which takes up to 41% of the limit,
and OpenROAD's abstract of the partition states no antenna values, so a
wire on one side and a gate on the other can break the rule in the GDS
while both levels pass. Each level therefore places an ``sg13g2_antennanp``
before global routing beside every input of its SRAMs and partitions,
beside every gate that one of them drives, and beside every gate that one
of its own input ports drives. Nets driven by a tie are left out, since the
tie's drain sits on them. The repairs after global routing and each ECO
round add a diode wherever a new buffer has taken such a pin off the net of
its diode, or the nearest diode lies more than 100 um away
(``EDGE_DIODE_REACH``).

A diode guards its gate only from the lowest metal that joins the two, and
the router chooses that metal. In run T37 it joined the diode of one gate
inside ``u_chan2`` through Metal5, 20 um from the gate, and the top joined
its own diode at that pin through Metal5 too, so the gate carried the top's
wire on Metal2 to Metal4 unguarded (ratio 569.2 against 200). The
partition's abstract therefore gives each input a gate area
(flow/scripts/abstract_antenna.py). The script follows the pin's routing
inside the partition layer by layer. On each layer where the partition's
metal joins the pin to a gate but to no diode, it takes the gate area less
the partition's own metal over 200, and the smallest of these becomes the
pin's ``ANTENNAGATEAREA``. The top's ``check_antennas``, its repair rounds
and sign-off's antenna check then hold the top's wire into each pin to what
the gates behind it can take. OpenROAD's checker ignores an
``ANTENNAPARTIALMETALAREA`` on a macro's pin, which is why the metal is
taken out of the gate area.

A pin that is exposed on no layer needs no such limit, since a diode joins
its gates wherever they join. It gets its whole gate area if the partition
joins a gate to it on the pin's own layer (Metal2), and no gate area
otherwise. The top's checker counts a pin's gate area from the pin's layer
up, so a gate that the partition joins only on a higher layer would make
the top's own gates on that net look better guarded on the lower layers
than the GDS shows them. For example, the repair buffer ``wire20878`` at
the top shares a net with ``u_chan1``'s ``dcmd_kind[2]``, whose gate and
diode the partition joins at Metal5. With that pin's gate area counted
from Metal2, the buffer's input read 128.7 in the flow and 203.3 in the
GDS on Metal3, against 200. Without it, the top's checker reads 200.7 and
the router mends the net.

In R21, 72 of the 210 inputs with gates are exposed on some layer, and the
smallest figure is 0.036 um2 (``wd_word[25]``: 12.1 um2 of the partition's
metal up to Metal4 against 0.1092 um2 of gate). Of the other 138, 23 reach
a gate on Metal2 and keep their whole gate area, and 115 get none. An
exposed pin whose first gate lies above Metal2 still lends its figure to
the top's gates on Metal2, where the partition joins no gate, so the GDS
check stays the judge of those nets. The top's abstract for the SoC is
written the same way, so the SoC's own antenna checks see the gates behind
the block's inputs.

The partition's repair then adds diodes and jumpers as global routing shows
them, and again after detailed routing, until ``check_antennas`` is clean.
The top repairs antennas only after detailed routing
(``ANTENNA_ITERATIONS = 0``): in run T32 the global router's repair crowded
the corridor's centre until its own reroute overflowed. With the
partition's gate areas, T41 came out of detailed routing with 61 violating
nets, which the router's first round cleared, and each ECO round and the
last repair left none. Those rounds place a diode where the global route
put the violation, which can lie far from
the gate that the detailed route left exposed when the rows round it are
full. The top's last repair (``5_5_eco``) therefore ends by placing a
diode at each pin that is still exposed, legalising it with every other
cell locked, and routing that net again (run T30).

Sign-off's antenna check is ``check_antennas`` too, so it sees no more than
the flow does, the partition's gate areas included, and no metal inside a
macro. Each level's GDS, with its SRAMs and partitions, is checked
by ``make check-antenna-gds``, which runs the kit's antenna deck as a copy
that counts a diode or a driver only from the metal that joins it to the
gate. The kit's deck as installed counts every diode on a net from Metal1
up, so it passes a gate whose diode only a higher metal joins.

Timing is judged on extracted parasitics as sign-off extracts them: IHP's
nominal OpenRCX rules, the via resistances of the technology LEF, and
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.
The estimates before routing use the same via resistances and scaling on the
platform's wire figures. Even so, the partition loses about 0.2 to 0.5 ns
from global route to extraction on its merge paths (run R2: +0.03 to
-0.48 ns), so every repair after the tree keeps a 0.3 ns setup margin.
Where the routed database misses setup or hold on those figures, the repair
runs once more on them, the nets it changed lose their wires, and the router
routes them again. The fill cells are plain ``sg13g2_fill_*`` cells, since
IHP's decap cells break M1.b.

The GDS is streamed by KLayout from the final DEF with the kit's layer map.
The standard cells and SRAMs come from the kit's GDS, and at the top each
partition from its own final GDS. Pin shapes are copied to their layer's
drawing datatype, so that a pin is metal too.

Views
-----

The SoC takes its views from ``make handoff``, which collects each level
under ``build/handoff/<level>/``: the GDS, the LEF abstract, Liberty views at
the slow, typical and fast corners, the netlist with and without supply
pins, the SPEF of each corner, the SDC of each mode (``func``, ``mbist``,
``shift``) at each corner and a manifest of them all. The readback compares
each timing view's slack with the level's sign-off report.

The partition's Liberty views carry the SDC's on-chip variation derates
(0.95 early, 1.05 late) in their setup, hold, recovery and removal arcs.
OpenSTA's ``write_timing_model`` leaves the derates out of every arc. A
tool that reads the view derates its delay arcs (clock to output) as it
derates any cell, but takes its setup and hold arcs as checks and leaves
them as written, although each stands for a path inside the partition less
the clock's insertion there. The top therefore read its paths into the
partitions about 5% of that path and insertion short, which flat timing
showed on run T22 (see Flat timing). The flow measures, at each corner and
for each input and data edge, what the derates take from the worst setup
and hold slack of the paths from that input, with the input timed from the
clock's ideal edge, and adds it to the view's arcs (flow/scripts/
view_derate.tcl; the offsets are in ``reports/abstract_CORNER_derate.txt``).
An input whose budget counts from a register of another clock keeps that
budget, since OpenSTA can't replace it, and what the derates do to the
register's clock arrival is taken out of its offset.
On a two-flop test the folded view gave the derated slack of the same
netlist read flat to within 1 ps of what the view without derates gave
against it without derates. A tool that derates check arcs itself would
count the derate twice.

Flat timing
-----------

The project's flat timing check (``make check-flat-timing``, with
scripts/flat_timing.tcl) times the top across the hierarchy on the
partition's own netlist rather than its Liberty view. It runs one OpenSTA
session for each corner and mode, ``func``, ``mbist`` and ``shift`` at the
slow and the fast corner, and the SoC can time the block the same way from
the handoff's netlists and parasitics. Each session does this:

#. It reads the corner's Liberty of the standard cells and the SRAMs.
#. It reads the partition's netlist and then the top's, whose four
   ``u_chanN`` instances are of the ``mcdp_chan`` that the first defines,
   and links ``mcdp_top``.
#. It reads the top's SPEF, and the partition's SPEF once for each instance
   with ``read_spef -path u_chanN``.
#. It sets the mode and ``::clock_tree_built`` and leaves ``FLOW_SDC``
   unset, so that the sign-off constraints hold (``test_mode`` and
   ``scan_en`` by case analysis), reads constraints/mcdp_top.sdc and
   propagates the clocks.
#. It reports the worst setup and hold, and fails on either below 0 or on a
   missing SPEF.

The netlists are written from both levels' final databases, and each
corner reads that corner's scaled extraction (``6_final_slow.spef`` and
``6_final_fast.spef`` of both levels), as the flow's own timing and the
views do.

On run T22 flat timing failed by 0.023 ns at the slow corner
(``u_ctrl.u_bridge.cfg_ref_en`` into ``u_chan3``'s ``u_dfi.gate_enable``)
while the top's timing on the views read +0.219 ns: the views lacked the
derates (see Views). With the derates folded in, run T24 read +0.282 ns
setup and +0.048 ns hold flat, against +0.259 ns and +0.048 ns in the top's
flow on the views.

Open items
----------

Each level's figures are in the README's targets table with their runs.
These items are open:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - figures
   * - views' check arcs
     - The setup and hold arcs that ``write_timing_model`` writes are
       scalars, taken at the ideal input slew of the view's session, so a
       top that drives a partition's input with a slow edge reads those
       arcs short by what that edge adds to the first cells inside. On the
       view derate check's two-register block the view read setup 0.02 ns
       better and hold 0.015 ns worse than the same block flat. Flat timing
       times the real slew.
   * - clock fanout at the tree
     - The tree stage's split of clock nets over Liberty's fanout limit
       finds load pins by name and misses names with escaped brackets. The
       top's ECO splits them instead (``ECO_CLOCK_FANOUT``).
   * - ECO estimates
     - The ECO repairs setup by sizing, with placement estimates for the
       nets it changes. The register file's read path runs along the
       corridor and reads up to 1.5 ns worse once extracted, so the top
       takes two ECO rounds.
   * - scan test enable
     - Every clock gate's test enable is ``test_mode``, which stays high in
       scan capture, so no scan pattern can see a fault in a gate's enable
       logic (design review, C6).
   * - ``CTRL`` with ``APPLY``
     - A ``CTRL`` write with ``APPLY`` on the exact ``cfg_clk`` edge where a
       pending apply loads is lost (interface specification, Where requests
       meet). Software waits for ``CTRL[1]`` to read 0.

Rebuilding
----------

The flow rebuilds a stage when the checksum of its inputs changes, not their
dates: the stage's scripts, the RTL, the SDC, the pin table, the upstream
database or view, and the values of the settings its scripts read. Each
stage keeps its checksums in ``build/LEVEL/stamps``. A stage that writes the
same database as before therefore leaves everything downstream alone, which
happens when only a report or picture in its script changed. The pin table is
taken out of these notes on its own, so that a change elsewhere in them
rebuilds nothing. The flow can take the RTL from another root with
``RTL_ROOT``, for example a copy of a commit.

.. table:: Stages of both levels

   ==========================  ====================================================
   Database                    Stage
   ==========================  ====================================================
   ``1_synth.v``               synthesis
   ``2_1`` to ``2_3``          floorplan, scan flops, power grid
   ``3_1`` to ``3_place``      global placement, scan chains, repair and legalizing
   ``4_1_cts``                 clock tree, alignment of partition pins and ``cfg_clk``
   ``4_2_func``, ``4_cts``     repair after the tree, in ``func``, then ``shift``
   ``5_1_grt``                 edge diodes, global route, repair, antennas (partition only)
   ``5_2_route``               detailed route, antennas
   ``5_3_eco``                 repair on extracted parasitics, rerouting what changed
   ``6_final``                 fill, DEF, extraction, timing of every mode, GDS, views
   ==========================  ====================================================

Views for the SoC
-----------------

The SoC places ``mcdp_top`` as one hard block, and its GDS already holds
the four partitions. ``make handoff`` collects the views of both levels from
the final databases into ``build/handoff/mcdp_top/`` and
``build/handoff/mcdp_chan/``, with ``manifest.json`` beside them, which gives
the size and SHA-256 of every file and the run and commit they come from,
and for each level the sign-off level and database that gave its views.
Integration needs the top's views. The partition's are there for timing the
top from the partitions' own netlists and parasitics. The target reads what
``make signoff`` built and never runs the flow, so it stops at once when a
final database or view is missing.

.. table:: Views of each level (``LEVEL`` is ``mcdp_top`` or ``mcdp_chan``)

   ===============================  ==========================================================
   File                             Content and use
   ===============================  ==========================================================
   ``LEVEL.gds``                    final layout, the top with the partitions merged in
   ``LEVEL.lef``                    abstract (``CLASS BLOCK``) for placement and routing
   ``LEVEL_slow.lib``               timing model at 1.08 V and 125 C, for setup and hold
   ``LEVEL_typ.lib``                timing model at 1.2 V and 25 C
   ``LEVEL_fast.lib``               timing model at 1.32 V and -40 C, for hold
   ``LEVEL.v``                      final netlist, for timing and gate-level simulation
   ``LEVEL.pg.v``                   the same netlist with its supply ports, for LVS and power
   ``LEVEL_slow.spef`` and others   extracted parasitics at each corner, for timing the netlist
   ``LEVEL_MODE_CORNER.sdc``        constraints of ``func``, ``mbist`` or ``shift`` at one corner
   ===============================  ==========================================================

The top's abstract and timing models are written the way the flow writes
the partition's. Each timing model comes from a session with that corner
alone, because with several corners loaded the fast model takes the slow
corner's clock-to-output time. The models carry no driving cell at their
inputs and no source latency, since the SoC brings both, and their arcs are
those of ``func``. OpenROAD lists the supply ports among the models' pins,
as inputs without arcs.

Besides ``VDD`` and ``VSS``, the top has its five supply taps of each net on
TopMetal2 (``VDD_tap1`` to ``VSS_tap10``), which are pins of their own in the
abstract and ports of their own in the supply netlist. The netlist writer
leaves those ports on no net, so the handoff joins each to its supply with
an ``assign``, as the layout joins them.

The project's SDC files compute each port budget's reference from the
clock's mean arrival at the registers, with the sign-off command's
``at_mean_arrival``. The handoff resolves them on the final database in a
session of one corner, as sign-off does, and writes each mode at each corner
as plain SDC: the register nearest that corner's mean is named in
``-reference_pin``, and the clocks are propagated. The register can differ
from corner to corner, so a tool times each corner with that corner's file.
With one file a mode, resolved with all three corners loaded, run T24's
handoff read setup up to 0.030 ns better than sign-off at typical, on the
port path from ``axi_wdata[116]``. Nothing else needs sourcing. The files hold the
constraints as sign-off times them, so ``func`` holds ``scan_en`` and
``test_mode`` at 0, while the flow's own version leaves them free. Sign-off
also times recovery, removal and clock gating checks, and a tool that reads
these files should turn those checks on.

The slow and fast SPEF files differ from the typical one only in their
``*C_UNIT`` (1.12 PF and 0.88 PF), which is how the flow scales wire
capacitance for those corners. A reader that ignores the unit would time
both at the nominal capacitance.

Each view is read once by a tool that consumes it, and the target fails if
one can't be written or read:

- KLayout reads the abstract and the GDS. The GDS must have one top cell of
  the level's name, inside the abstract's outline, with every pin of the
  abstract labelled and, at the top, four placements of ``mcdp_chan``.
- OpenROAD links both netlists on the abstracts. They must hold the same
  instances, and every supply pin and supply port must be on a net that
  reaches an instance.
- OpenSTA reads each timing model alone. Its pins must be the netlist's, and
  its clock-to-output time must fall from slow to typical to fast.
- OpenSTA times the netlist with each mode's SDC and each corner's SPEF, the
  top with the partition's handed-off models. Every driver of a load must
  carry parasitics, and the worst setup and hold slack of each mode and
  corner must lie within 0.005 ns of sign-off's figure in ``report.json``
  (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``).

A missing or older sign-off report fails the comparison. The manifest also
records the checksum of each final database, sign-off's verdict, the
readback's verdict of each level, and the source files that the run's
stages read but that differ from the checkout. ``make handoff JOBS=4`` runs
at most four sessions at once, each on one thread.
