MCDP plan
=========

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. Write data arrives on a 128-bit AXI4 slave
with seven SEC-DED check bits per 32-bit lane, and the lane's address is
folded into those checks. Each lane is converted straight into the DRAM's
code, a Reed-Solomon code over GF(2^8) with two check bytes, and back on
reads. Raw data is never held in a register. Every register that holds data
also holds a complete check field for it. The SoC has one MCDP, beside its
four DDR-266 PHYs.

The block is one top level, ``mcdp_top``, and four copies (``u_chan0`` to
``u_chan3``) of one hardened partition, ``mcdp_chan``. Its ports and registers
are specified in the MCDP interface specification.

Data flow
---------

Each 128-bit AXI4 beat goes whole to one channel, picked by address bits
[5:4], and becomes one BL8 burst there. The burst is four 48-bit words, one
per core cycle, on 24 DQ lines (x16 data, x8 check). A channel's DFI data bus
carries one word a cycle, and four channels carry one beat a cycle between
them. An INCR burst visits the channels in turn, and the four banks of each
channel in turn.

On the write side the top checks the address fold of each beat, XORs each
lane's address term out of its checks and sends the beat to its channel as
four lane words through a width converter. In the channel the write converter
turns each lane into an RS word, correcting a single-bit error or storing an
uncorrectable lane poisoned. Full beats wait in the write queue, partial beats
in a merge entry. A partial beat is merged with the old burst read from the
DRAM. The old words are corrected, the strobed bytes replaced and the check
bytes updated by linearity. The data never leaves the code. The merged
write takes its data from the entry and goes to the DFI formatter beside the
in-order command queue.

On the read side the DFI formatter routes each returning burst into the read
return buffer, or into the merge for a merge read. The read converter turns
each RS word back into a SEC-DED lane, the top folds the address back in and
a width converter assembles the beat. R beats leave in AR acceptance order,
across channels, from one in-order queue of outstanding beats.

Units
-----

All RTL files are in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - files
   * - AXI4 write and read intake, beat addresses, fold check
     - top
     - ``mcdp_axi_write.sv``, ``mcdp_axi_read.sv``, ``mcdp_axi_burst.sv``,
       ``mcdp_top_skid.sv``
   * - width converters and the request port of each channel
     - top
     - ``mcdp_width_wr.sv``, ``mcdp_width_rd.sv``, ``mcdp_top_req.sv``
   * - read ordering, B ordering
     - top
     - ``mcdp_read_order.sv``, ``mcdp_bresp.sv``
   * - register file, register bridge, DRAM command and MBIST registers,
       error log, reset synchronizers
     - top
     - ``mcdp_ctrl.sv``, ``mcdp_ctrl_dcmd.sv``, ``mcdp_ctrl_mbist.sv``,
       ``mcdp_regs.sv``, ``mcdp_bridge.sv``, ``mcdp_errlog.sv``,
       ``mcdp_reset_sync.sv``
   * - top level
     - top
     - ``mcdp_top.sv``
   * - input buffers, request decode, write route, read addresses, error
       events
     - partition
     - ``mcdp_chan_intake.sv``, ``mcdp_chan_decode.sv``,
       ``mcdp_chan_route.sv``, ``mcdp_chan_reads.sv``,
       ``mcdp_chan_errors.sv``
   * - write and read converters
     - partition
     - ``mcdp_wconv.sv``, ``mcdp_rconv.sv``
   * - write queue and read return buffer
     - partition
     - ``mcdp_wq.sv``, ``mcdp_rb.sv``
   * - merge entries and merge datapath
     - partition
     - ``mcdp_merge.sv``
   * - command queue and hazard check
     - partition
     - ``mcdp_cmdq.sv``
   * - DFI formatter with its bank timers, refresh, write data and read
       returns
     - partition
     - ``mcdp_dfi.sv``, ``mcdp_dfi_bank.sv``, ``mcdp_dfi_refresh.sv``,
       ``mcdp_dfi_wdata.sv``, ``mcdp_dfi_return.sv``
   * - memory BIST
     - partition
     - ``mcdp_mbist.sv``
   * - partition level
     - partition
     - ``mcdp_chan.sv``
   * - SRAM and clock gate wrappers, packages
     - both
     - ``mcdp_sram.sv``, ``mcdp_clock_gate.sv``, ``mcdp_pkg.sv``,
       ``mcdp_code_pkg.sv`` (written by ``scripts/gen_codes.py``)

Channel partition
-----------------

Ports
~~~~~

Every partition port is on ``clk`` alone and is driven straight from a
register or goes straight into one, apart from buffers. The top adds no logic
between a partition's ``dfi_`` pins and the die's ``dfiN_`` pins.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - ports
     - direction
     - content
   * - ``req_``
     - in
     - One request per beat with valid and ready, ``write``, ``partial``
       and the burst address ``addr[21:0]``.
   * - ``wd_``
     - in
     - Four words per write beat, lane 0 first, with valid and ready. Each
       is ``word[38:0]`` (``{checks[6:0], data[31:0]}``), the SEC-DED lane
       with its address term removed, with the lane's ``strb[3:0]``. A
       beat's words may arrive before its request.
   * - ``rd_``
     - out
     - Four words per read beat, lane 0 first, with valid and ready. Each is
       ``word[38:0]`` (``{checks[6:0], data[31:0]}``) with an ``uncorr``
       flag, and its checks are XORed with ``7'h7f`` while ``uncorr`` is
       set.
   * - ``wrsp_``
     - out
     - ``valid`` and ``uncorr``, one per write beat. It leaves once the
       beat's request has been decoded and its last word has left the write
       converter, and is uncorrectable when any strobed lane was.
   * - ``err_``
     - out
     - One error event a cycle with ``valid``, ``uncorr``, ``source[1:0]``,
       ``addr[23:0]``, ``syndrome[15:0]`` and ``lost``.
   * - ``cfg_``
     - in
     - DRAM timings, refresh interval and refresh enable from the core-side
       copies.
   * - ``dcmd_``
     - in, out
     - Software DRAM command (``req``, ``kind``, ``bank``, ``addr``) and its
       acknowledge ``ack``. ``req`` holds its fields until ``ack``, a
       one-cycle pulse in the cycle in which the command is on the DFI, and
       must be seen low before the next command.
   * - ``bist_``
     - in, out
     - ``start`` and ``background`` in, ``busy``, ``done``, ``refused``,
       ``fail`` and ``fail_macro[3:0]`` out. ``start`` is a one-cycle pulse,
       which the channel accepts on the edge after it samples it (cycle 0 in
       the interface specification, Memory BIST, Duration). ``done`` is a
       one-cycle pulse, and ``busy`` falls with it.
   * - ``idle``
     - out
     - High while the channel has nothing to do and its root clock gate is
       closed. It falls one cycle after the partition takes a request or a
       word.
   * - ``dfi_``
     - in, out
     - The channel's DFI, renamed ``dfiN_`` at the top.
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan test

An error event names the converter that found it in ``source``, which is 0 for
the write converter, 1 for the read converter and 2 for the merge. The error
log's kind is ``{source, uncorr}``, which gives the kinds 0 to 5 of the
interface specification. ``addr`` is ``{burst address, lane}``, and
``syndrome`` holds the SEC-DED syndrome in bits [6:0] for the write converter
and ``{S1, S0}`` otherwise. When more than one converter has an event in the
same cycle, the channel keeps one and raises ``lost``, by the rule given in
the interface specification (Registers, Error log).

Sizes
~~~~~

These sizes set how much a channel holds in flight. The ordering rules below
do not depend on them, and the Murphi models check those rules at smaller
sizes (Murphi models of the channel, section Sizes and run times).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - store
     - size
     - what it holds
   * - merge entries (``MERGE_ENTRIES``)
     - 8
     - Bursts with partial writes in flight, each with its joined writes.
       An entry lives from its first partial write until its merged write
       has gone to the DFI.
   * - command queue
     - 8
     - Reads, full writes and merge reads between the request decode and
       the DFI formatter.
   * - write queue
     - 64 bursts
     - Full writes from their decode until their WR data has gone to the
       DFI.
   * - reads in flight
     - 8
     - Reads from the formatter's take to the last word leaving the ``rd_``
       port.
   * - read return buffer
     - 64 bursts
     - Returned reads. A read reserves one burst slot when the formatter
       takes it, so at most 8 slots are in use at once.
   * - write route
     - 4 beats
     - Destinations (write queue slot or merge entry) of decoded write
       beats whose words have not all left the write converter.
   * - DFI formatter
     - 4 bursts
     - Bursts taken from the queue or the merge and not yet committed to
       their column command.
   * - read returns
     - 8 bursts
     - Committed reads and merge reads whose data has not all returned.
   * - input buffers
     - 2 requests, 2 words
     - One each on ``req_`` and ``wd_``.

Ordering in a channel
~~~~~~~~~~~~~~~~~~~~~

A channel takes effect on its requests in the order in which it decodes them.
A read returns every write decoded before it on its burst and none decoded
after it. This is stricter than the interface asks for a read and a write
with no B between them. The request decode takes two cycles per request. The
first registers which merge entries hold the request's burst, and the second
acts on that match with the entries' state of the moment.

* A read queues a read command. A full write takes a write queue slot and
  queues a write command. A partial write joins the open entry of its burst
  when there is one, and otherwise opens a new entry and queues a merge read.
* An entry is open to joins from its first partial write until a read or a
  full write to the same burst is decoded, or until all four of its old words
  have been merged. A later partial write then opens a new entry, whose merge
  read waits for the older entry's merged write. The Murphi models showed that
  reads must close entries too (Murphi models of the channel, section
  Counterexamples, case 1).
* Every queued command records the entries that are valid on its burst when
  it is decoded, other than its own, and waits at the head of the queue until
  all of them have sent their merged writes. An entry freed in the cycle of
  the decode is left out, because nothing would clear it again.
* A merged write needs no queue slot and waits for no command. The formatter
  takes it ahead of the queue head, unless the last burst taken was a read
  and the head is a read or merge read that can go. The head then goes
  first, so that the merge reads of a write phase leave as one run and their
  merged writes as the next, with one turnaround between them. At most eight
  queued bursts go past a waiting merged write, so a stream of reads can't
  hold it. A burst can pass a waiting merged write only with an empty wait
  set, so it is to another burst or was decoded before the entry opened, and
  the order between the two is free. The pipeline model has a choice for
  this case, but with its one burst the case never arises there, so the
  model does not cover it.
* A full write's command is issued only after its four words are in the write
  queue. A read is issued only when a return buffer slot and a place among
  the reads in flight are free.
* An entry leaves as a merged write once all four old words are merged and
  the data of every joined write is in. The old data is always awaited, also
  when joined writes have strobed every byte, and errors found in it are
  reported.
* Old words go into the merge ahead of new words, and the write converter
  waits. A lane of a partial write with no strobes leaves its entry word as
  it is.
* Joining does not change the outcome. The stored lane and its poison are
  those of merging the partial writes one at a time in decode order.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 7.5 ns (DDR-266 rate)
     - All AXI4 and DFI logic, the partitions and the core side of the
       register bridge.
   * - ``cfg_clk``
     - 15 ns, rising edges on every other ``clk`` rising edge
     - the register file only
   * - both, in ``shift``
     - 40 ns (25 MHz)
     - scan chains

The modes are ``func``, ``mbist`` (the BIST engines run at the core clock)
and ``shift`` (scan shift, with ``test_mode`` and ``scan_en`` high).
Uncertainty is 0.23 ns for setup and 50 ps for hold, with 5% OCV derates on
cells and nets. Latencies below are at the slow corner with the late derate,
as the flow reports them.

Distribution
~~~~~~~~~~~~

``clk`` enters at the middle of the south edge. Two kinds of branch leave
the pin. Each partition's ``clk`` pin hangs on a spine of its own, a
``sg13g2_buf_16`` about every 250 um, first up from the pin and then along
the top of the corridor to the partition, so that the pin sees as little
latency as the wire allows. The top's own registers and clock gates hang on
one tree that the tree builder makes (``sg13g2_buf_16`` down to
``sg13g2_buf_2``, a buffer every 200 um, leaves of at most 8 sinks within
60 um). The builder balances that tree as usual, which puts delay buffers
above the gates, but with the partitions off its sink list it balances only
the top's registers among themselves. Where the partitions' flops (the pin's
arrival plus the mean insertion of the partition's timing view) still come
later than the mean of the top's registers on port paths, a chain of
``sg13g2_buf_8`` at the tree's root delays the whole tree, and a partition
pin that comes earlier than that gets buffers of its own at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - point (slow corner)
     - target
     - run T5, partitions in the tree
   * - each partition's ``clk`` pin
     - the latest pin's natural arrival, the four within 0.1 ns
     - 2.13 to 2.20 ns, balanced to the top's registers
   * - mean of the top's registers on port paths
     - the partition pin plus the view's mean insertion (2.41 ns in run
       R7's view)
     - 4.64 ns over all registers
   * - balancing delay above the gates
     - what the builder needs for the top's registers alone (357 buffers
       on T5's placement)
     - 549 ``sg13g2_buf_16``
   * - top registers on port paths, at every corner
     - within 0.5 ns of the mean of all port registers, the partitions'
       included (sign-off's limit with macros)
     - 0.51 ns (run T4)
   * - clock pin slew at typical
     - at most 150 ps
     - up to 429 ps (run T4)

We also tried the tree without any balancing. On T5's placement it left no
buffer above the gates, but the top's registers spread over 3.50 to 5.79 ns,
and run T6 still missed hold by 0.488 ns after the repair at global route.
With the partitions on their spine and the balancing kept, the top's
registers came to 3.37 to 4.34 ns with 357 buffers above the gates. The flow
therefore keeps the balancing. Run T12 was routed with this tree: 298
delay buffers, registers at 3.76 to 4.77 ns after routing, and the 721 port
registers within 0.27 ns of one another after the tree.

The balancing delays are chains of the tree's root buffer,
``sg13g2_buf_16``, which the tree builder uses for every delay it inserts.
That buffer gives about 0.10 ns a stage at the slow corner and, on run T13's
idle power by instance, takes about 24 uW a stage at idle, most of it
internal. A ``sg13g2_buf_2`` gives 0.11 ns for about 4 uW. After the tree
is built and timed, the flow therefore rebuilds every chain of three or more
delay buffers: the first and last keep ``sg13g2_buf_16``, so that the
chain's driver and its branch see what the builder balanced, the cells
between become ``sg13g2_buf_2``, and cells are dropped from the middle until
the chain's delay at the slow corner is within half a stage of its old
value. A chain made wholly of ``sg13g2_buf_2`` was tried too, and it spread
the partition's registers over 2.28 to 3.00 ns, so the strong ends stay.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - chains of three or more, slow corner
     - partition (run R11)
     - top (run T16)
   * - before
     - 11 chains, 106 ``sg13g2_buf_16``, 10.961 ns
     - 26 chains, 273 ``sg13g2_buf_16``, 28.886 ns
   * - after
     - 95 cells, 73 of them ``sg13g2_buf_2``, 11.017 ns
     - 243 cells, 191 of them ``sg13g2_buf_2``, 29.598 ns

Every clock gate of both levels, root or leaf, is an instance of
``mcdp_clock_gate``, which wraps the latch clock gate ``sg13g2_slgcp_1``.
An enable that changes while the clock is high therefore takes effect at
the next rising edge, never within the current high phase. No logic cell
other than that gate sits on a clock net, and the tree builder treats each
gate's output as the root of a subtree and buffers it like any other.

``cfg_clk`` enters at the middle of the north edge and reaches the register
file, which sits at the corridor's centre beside the AXI4 port, through a
tree of its own. A chain of buffers at its pin brings it to the mean of
``clk`` at the register bridge, so the 2:1 crossing is timed as ordinary
synchronous paths. The register bridge is the only logic with paths between
the two clocks. A core-domain toggle sampled on ``cfg_clk`` tells the bridge
which core edge follows a ``cfg_clk`` edge. The bridge uses it to take each
register write once and to hold every core-to-register signal for two core
cycles.

The two clocks must come from one source. The constraints declare both at
their pins with no skew between them, so any skew that the SoC adds between
the ``clk`` and ``cfg_clk`` pins comes straight off the crossing paths, the
toggle's sample included: a late ``cfg_clk`` eats hold slack and an early
one setup slack. The allowed skew is the smaller of those two slacks over
the crossing paths at the top's timing sign-off. It will be stated in the
integration notes then, and until then no bound is given.

Root gating
~~~~~~~~~~~

A gate at the root of a branch stops the whole branch, its buffers and
delay cells included, whereas a leaf gate stops only its registers and
leaves the tree above it running. In run T3 almost all of the idle power
was in that tree (Clock power, below). The branches that are large and have
nothing to do at idle therefore have a gate near their root.

.. list-table::
   :header-rows: 1
   :widths: 18 14 42 26

   * - gate
     - sits
     - enable
     - clocks
   * - ``g_port[c].u_gate``
     - port c's region
     - ``settle``, ``write_coming`` and ``read_coming``, which hang on the
       free clock, ORed at the gate's enable pin with ``write_busy``,
       ``req_valid[c]`` and a nonzero ``read_count``, which sit below the
       gate. All six are registers of the port, in its placement group.
     - channel c's width converters, its request port and its count of
       reads in flight
   * - ``u_root_gate``, in each partition
     - beside the partition's ``clk`` pin
     - ``root_enable`` alone, a free register beside the gate that takes
       ``wake``
     - all of the partition but its input buffers, its MBIST start
       registers, the idle detect and the DFI formatter
   * - ``u_dfi.u_gate``, in each partition
     - at the formatter
     - ``gate_enable`` alone, a free register beside the gate that takes
       the formatter's own wake
     - the formatter's burst entries, bank timers, column pipeline, write
       data, read tracking, count of owed refreshes and quiet window

The top has no gate at the root of its shared units. The AXI4 skids, the
fold check, the burst generators, the B ordering, the read ordering and the
control unit hang on the top's tree, and each register group among them
has a gate of its own (run T3 counted 118 gates on the free clock and 271
below them). Below the root gates of the ports and partitions, every group
with an enable keeps its own gate too, such as each merge entry and each
converter stage.

The enables follow three rules, which the RTL assertions check where they
can.

* Every register below a gate that holds work is a term of the gate's
  enable, so whenever the gate's latch holds 0, every valid bit and every
  SRAM enable below it is 0. In the partition, ``wake`` is the OR of the
  input buffers' occupancy, every unit's busy or not-empty flag, the read
  converter's output valid, the error events, the MBIST engine's busy, done
  and refused flags, the formatter's busy (which includes an owed refresh,
  a software command request and the quiet window after reset) and the
  MBIST start registers. ``root_enable`` follows ``wake`` one edge late, so
  the gate passes one edge after the work ends and a register set on the
  last busy edge gets one more edge to clear.
* Work crosses from the free clock to a gated consumer only on an edge that
  the gate passes. In the partition the decode pops the input buffer, the
  write converter takes a word and the formatter offers its command and
  merged-write handshakes only while ``root_enable`` is 1. At a port, the
  fold stage and the read burst generator hand over beats qualified by
  ``write_coming`` and ``read_coming``, the same registers that open the
  gate.
* ``root_enable``, ``gate_enable`` and the port's ``settle`` reset to 1, so
  each gated branch runs through the reset and on edge 1, and its own terms
  close it after. ``write_coming`` and ``read_coming`` reset to 0, and
  ``settle`` keeps the port gate open meanwhile. Every reset in the core is
  asynchronous, below a gate or not.

A request that a partition takes into its input buffer on edge k is in the
buffer's occupancy after k, ``root_enable`` rises on k+1, and the gate
passes k+2, where the decode's compare stage takes the request. Waking
therefore costs one cycle against a free clock. Requests that arrive
meanwhile wait in the buffer's two slots, and ``req_ready`` falls once both
are full, as it does in traffic, where the decode takes one request in two
cycles. A port opens a cycle ahead of its beats, because ``write_coming``
and ``read_coming`` are worked out from ``write_beat_ahead[c]`` and
``read_beat_ahead[c]``, and a read keeps the port open from its push into
the read ordering to its pop.

The formatter runs its refresh timer, its DFI command register and the
software command handshake on the free clock, because a software command
can go out in the cycle its request arrives. The timer's low four bits are
free. Its upper twelve bits have a gate of their own that opens on a reload
or when the low four bits are zero, so they load ``cfg_trefi`` with the low
bits on the edge where the count reaches 1 (or while refresh is off) and
count down on every borrow. The count of owed refreshes is on the
formatter's gated clock, and the formatter's wake includes the cycle before
each expiry, so no expiry finds the gate closed. A reset leaves eight
refreshes owed, and traffic may put off up to eight.

Software DRAM commands (MRS, EMRS, PREA and REF) go out only when every
bank is idle. Every RD and WR carries auto-precharge (A10 set), so no row
stays open at idle. The wait after a command (tRFC, tMRD or tRP) is a free
register that holds back every command but a column command. One command
goes out per edge, by priority: a column command, the PREA after reset, a
refresh, a software command, an ACT. A pending software command also holds
back new ACTs.

Each partition catches the MBIST start from the control unit in a free
register and holds it as pending until ``root_enable`` is 1, and both are
terms of ``wake``, so a start at idle opens the gate and reaches the engine on
its first gated edge. The root gate then stays open while the engine runs.

The shadow copies of the DRAM settings are registers of the top, one copy
beside each partition (``g_chan[c].u_settings``), each on its own gate of
the free clock. The register bridge opens the four gates together for the
reload before release, for an apply, and during reset, and every copy loads
the register file as it stands, so the copies agree on every edge. They
reset to the default timings with refresh off. Each partition reads its own
copy at its ``cfg_`` ports. With one copy at the centre, its wires to the
far partitions ran some 2.5 mm before the partition's own logic, and they
were the top's worst paths (run T33); beside the partition the long wire
ends at the copy's input, a cycle from the register file. The formatter registers a few sums of them on its
gated clock, and its gate is open in the cycle before every ACT and column
commit, so those sums are current when read.

The registered enables (``root_enable`` and ``gate_enable``) sit beside
their gates, which sit near the roots of their branches, about 1.0 ns ahead
of the registers below. An enable register at the register target then has
about 5.5 ns to reach its gate. The port gate's enable is an OR of six port
registers, which the flow's placement groups put in the port's region at
global placement. In run T4 the port gate sat at the root of its branch
with ``write_coming`` too far from it, and missed by 0.907 ns. The setup of
every gate's enable pin is an ordinary setup check in sign-off timing.

In ``shift`` every gate's test enable is ``test_mode``, so scan shift sees
the tree with every gate open. The same holds in capture, since
``test_mode`` stays 1 there, which leaves every gate's enable path without a
test (design review, C6). Driving the test enable from ``scan_en`` instead
is proposed and not built. In ``test_mode`` each reset synchronizer passes
its pin straight through, and each region's reset is the synchronized reset
rather than its release register, so ``rst_n`` reaches every asynchronous
clear of the core, the release registers' own included, whatever the
synchronizer stages hold. The scan chains stay within a clock domain and
have no lockup latches. The flow repairs shift hold in a session of its own
after the tree, with ``test_mode`` and ``scan_en`` at 1. In ``mbist`` the
partition's root gate is open while its engine runs.

Clock power
~~~~~~~~~~~

We measured run T3's power at idle by instance, with OpenSTA on the power
check's inputs (the final netlists of T3 and its partition, their
parasitics, the typical corner and the idle activity of the netlist
simulation), and grouped the clock network by branch, tracing ``clk`` and
``cfg_clk`` through buffers and gates. Each buffer counts with the switching
of the net it drives, and a flop's internal power stands for its clock pin,
since at idle its data hardly moves.

By the time the idle window opens (Power, below), the DRAM is initialized,
refresh is on at the default 1,040 cycles and the eight refreshes owed after
reset have gone out, so the window holds two or three REF per channel (two
on the RTL). On the RTL each REF opens the formatter's gate for three cycles
and the partition's root gate for one. The window is shorter than ten
refresh intervals, but it sees refresh at its steady rate.

.. list-table::
   :header-rows: 1
   :widths: 46 11 9 11 11 12

   * - branch at idle, run T3
     - buffers, nets (mW)
     - gates (mW)
     - flop clock pins (mW)
     - total (mW)
     - share
   * - top, above its gates: the tree builder's balancing delay (517
       ``sg13g2_buf_8``)
     - 6.65
     -
     -
     - 6.65
     - 30.8%
   * - top, above its gates: tree (159 buffers) and the taps to the
       partitions' pins (13)
     - 3.29
     -
     -
     - 3.29
     - 15.2%
   * - top, the 118 gates on the free clock
     -
     - 0.24
     -
     - 0.24
     - 1.1%
   * - top, free registers (103)
     -
     -
     - 0.60
     - 0.60
     - 2.7%
   * - top units' gated branches (271 gates, 7,380 flops)
     - 0.06
     - 0.00
     - 0.05
     - 0.11
     - 0.5%
   * - ``cfg_clk`` tree (301 buffers, 9 gates, 209 flops)
     - 1.47
     - 0.01
     - 0.08
     - 1.55
     - 7.2%
   * - each partition above its root gate, of which 1.51 mW is balancing
       delay (64 buffers)
     - 2.03
     - 0.02
     - 0.22
     - 2.27
     - 10.5%
   * - each partition below its root gate
     - 0.005
     - 0.000
     - 0.001
     - 0.006
     - 0.0%
   * - data logic and leakage
     -
     -
     -
     - 0.11
     - 0.5%
   * - total (four partitions counted)
     - 19.60
     - 0.33
     - 1.60
     - 21.64
     - 100%

Every top unit's gated branch is closed at idle (below 0.002 mW each), except
the bridge's branch toward the register file (0.10 mW). The power is in the
free part of the trees. The tree builder balanced every gated branch against
the latest registers, which the partitions' insertion set, by buffering above
the gates. That delay (about 2.4 ns on the path of an average top register
and 4.8 ns on a free one) and the 64 delay buffers in each partition's free
branch run every cycle, whether the gate below them is open or not. With one
channel busy the largest top branch is the B ordering's (6.5 mW), behind a
table gate that is open while any burst is outstanding. Of that, 5.6 mW is
257 buffers for 226 sinks, mostly chains of wire buffers between a gate at
the root and registers about 3.2 ns later.

An earlier version of this plan estimated the top without any balancing
above its gates at about 11.7 mW idle and 38 mW with one channel busy. The
flow keeps the balancing (Distribution, above), so that estimate no longer
stands, and it also left out clock cells that run every cycle in any tree.
At idle the following run every cycle in the design as built:

* the ``clk`` pin's buffers and the four spines to the partitions' pins,
* the top's tree above its gates, with the balancing buffers that the
  builder needs for the top's registers alone (357 on T5's placement) and
  any chain at its root,
* the 118 or so gates on the free clock and the top's free registers, which
  now include every unit's control registers, since the top has no gate at
  the root of its shared units,
* the ``cfg_clk`` tree and its chain at the pin,
* in each partition, the tree above the root gate with its 64 balancing
  buffers, the formatter's free registers and the input buffers' control.

With one channel busy, the B ordering's and the read ordering's gated
branches, the port's branch and the partition's gated branch run as well.
Priced at run T3's rates, the 357 balancing buffers alone come to about
4.6 mW (T3's 517 took 6.65 mW), against the idle limit of 15% of full load.
We make no new estimate. The power check measured both ratios on the
routed top of run T12 (Power, below).

Resets
------

``rst_n`` and ``cfg_rst_n`` each pass a synchronizer in their own domain whose
assertion and release both follow that domain's clock. The configuration
synchronizer has three stages, and its middle stage warns the bridge one
cycle before the register file clears. The bridge then cancels a pending
apply or DRAM command and blocks new transfers first.

The region copies of the core's release (one for the centre, one for each
port region and one beside each partition) are plain registers. Their next
state is the bridge's release, cleared while the synchronizer's output or
the stage ahead of it is low, so a copy falls on the same edge as the
synchronizer's output and rises on the same edge as before. Each region's
reset therefore changes on clock edges, and its path to every register is
timed, as recovery and removal (below) or as setup and hold.

Inside a region every reset pin is asynchronous, so a register clears a
path delay after its region's reset falls. That is harmless inside, but at
a pin the PHY or the master would see bits change inside their input window
(a WR, 0100, passing through RD, 0101, on the DFI). The registers that drive
the DFI outputs, the AXI4 and AXI4-Lite readies and valids, and ``irq``
therefore clear synchronously. A partition's DFI registers take the partition's reset
as data and clear on the third edge at which ``rst_n`` is sampled low. The
AXI4 ones clear on the second, as the centre does, because they also see the
copies' next state, and the AXI4-Lite ones and ``irq`` on the third
``cfg_clk`` edge, from the warning stage of their synchronizer. The
formatter's clock gate opens from a register with a synchronous set, on the
same edge, so a gated DFI register whose gate was closed clears one edge
later. The response table's gate, in front of ``axi_bvalid``, is open while
the clear condition holds, so that the clear does not wait on a gate that
only ``axi_bvalid`` itself would open. Only
``dfiN_wrdata`` is then not already at its value in reset, and the PHY
ignores it while ``dfiN_wrdata_en`` is low. The flat timing check enables
OpenSTA's clear and preset arcs and fails if a path through them reaches any
of these pins, and it reports the slack from the release copies into each
channel's DFI registers (design review, C10). The read data and responses
of both ports still clear on the level of their reset, while their valids
are low.

A core reset alone drops all traffic without responses and holds the AXI4
readies low until each channel's quiet window has passed. The window is
longer than the PHY may take to return a burst, so a burst that was in flight
at the reset is ignored when it returns. Each channel then precharges all
banks before its first ACT, because the reset may have fallen between an ACT
and its RD or WR. Before the channels leave reset, the bridge reloads the
core's shadow copies from the register file, which the core reset did not
touch. The shadows sit on the free clock (Root gating), so the reload meets no
closed gate.

The core's phase toggle clears with the core reset, while its sample on
``cfg_clk`` has no reset and keeps sampling. For two cycles after a core
release the bridge's phase can therefore be wrong. The bridge takes no
access before the quiet window has passed, the register file answers every
core register with SLVERR until then, and the bridge's signals toward the
register file wait for the third edge after release. The first access the
core takes after a core reset alone is thus the first one after
``STATUS[8]`` clears.

A configuration reset alone clears the register file but not the shadow
copies, and the channels keep their timings and refresh. Register reads then
return the defaults while the channels run on what was applied. An apply or
a core reset alone takes the register file as it stands, refresh off
included, so after a configuration reset software must program and apply
every setting again before either. An apply loads every shadow field on one
core edge, and only in a core cycle that ends on a ``cfg_clk`` edge, with
every channel idle and the configuration reset's warning high. A
configuration reset therefore cancels an apply that has not been taken and
never splits one. The interface specification (section Resets) gives the
outcome at the ports for each case.

Release of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset is released by region, with one release register in each
region. Every release register is a copy of the bridge's ``released``. It
takes the same next state (the reload that releases the core) on the same
edge, and the synchronized reset clears it with ``released``. Each region
therefore leaves reset on the same edge as before, and the long wires from
the bridge end at a register input with a whole cycle to cross the die. All
ten registers hang on the top's tree like any other top register, at the
register target, with no branch of their own. Each carries ``keep``,
because synthesis would otherwise merge copies whose inputs are the same. A
Yosys synthesis of this RTL kept all ten, but no flow check counts them.

In ``test_mode`` each synchronizer passes its pin straight through, and a
region's reset is the synchronized reset rather than its release register.
The release registers' own clear is then ``rst_n`` as well, so ``rst_n``
controls every asynchronous clear of the core in shift, and whatever the
synchronizer stages hold (they have no reset and may sit on a chain) clears
nothing.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - region
     - release register
     - reset pins (run T4's netlist)
   * - centre
     - ``u_ctrl.release_centre``, in the shared placement group
     - about 310: B ordering 133, control unit 94, read ordering 22, AXI4
       write and read 13, the top's registers of partition outputs 48
   * - port c (four)
     - ``g_port[c].release_port``, in port c's group
     - 33 each
   * - partition c (four)
     - ``g_chan[c].release_chan``, in no group by name
     - the ``rst_n`` pin, behind which the partition has 769

The partition copies match no pattern of the placement groups, so the
placement script gives them the group of their drivers, the shared one at
the centre, and nothing places them beside their partition's pin. No run
has placed the per-region release yet.

In run T4 one register, ``u_ctrl.u_bridge.released``, drove all 442 pins at
the top and the four partition pins, and missed recovery by 0.454 ns at the
slow corner. The budget of that path and of a release register within its
region:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slow corner (ns)
     - T4, ``released`` to ``u_bresp.finished[23]``
     - release register to its region
   * - launch clock after capture clock
     - 1.31 (6.65 against 5.33)
     - at most the spread of the top's registers, about 1.0 (3.37 to
       4.34 ns on T5's placement)
   * - clock to Q
     - 0.49
     - 0.49
   * - ``test_mode`` bypass
     - 0.53
     - 0.53
   * - wire and buffers
     - 4.99, with five ``sg13g2_buf_1`` in series
     - at most 2.0 (one region, about 0.6 mm, nothing below
       ``sg13g2_buf_2``)
   * - recovery
     - 0.39
     - 0.39
   * - uncertainty
     - 0.23
     - 0.23
   * - used of 7.5
     - 7.95 (slack -0.45)
     - at most 4.64 (slack at least 2.8)

The same spread works against removal, where a release register clocked
early meets a reset pin clocked late. The budget above covers recovery
only. Recovery and removal by region, at both corners, are left to the
timing of the next routed top.

The other release paths:

* The bridge's next state reaches every release register as an ordinary
  one-cycle path, about 3.7 ns in all over at most 2.7 mm of corridor (2.1 ns
  at the 0.77 ns/mm of Partition port budgets), with 3.8 ns to spare.
* The synchronized reset reaches the release registers' reset pins over the
  same distance, about 3.5 ns with recovery, so 4.0 ns to spare.
* Partition c's view asks for ``rst_n`` 1.22 ns before its ``clk`` pin's
  edge (setup) and no earlier than 1.67 ns after it (hold). Its release
  register is clocked at the top's target, 2.46 ns after the pin. From the
  centre the release arrives about 3.8 ns after the pin's edge at the
  nearest partition and about 5.6 ns at the farthest, over 2.7 mm. The
  farthest keeps about 0.5 ns of setup after uncertainty, and every
  partition at least 2.1 ns of hold.

A timed tree from the one register would also meet recovery once the clocks
are balanced, with about 5.6 ns for the wire and buffers. The far partition's
``rst_n`` pin would keep only about 0.5 ns, though, and the flow would have
to build the tree as it builds a clock tree, where today's repair left chains
of ``sg13g2_buf_1``. We therefore take the per-region release.

The cycle after release does not change. The release registers take the
reload on the same edge as ``released`` would, so the channels and the top's
units leave reset on edge 1 of the interface specification (the fourth
rising edge at which ``rst_n`` is sampled high), and the AXI4 readies rise on
edge 65. Assertion does not change at the ports either, because the
synchronized reset clears each release register as it clears ``released``.
The bench's reset runs therefore see the same cycles at every port. A
pipeline of two or more stages behind ``released`` would have moved the
release by as many edges at the ports, where the interface specification
fixes them.

Pipeline and read latency
-------------------------

Because the SRAM clock-to-output is 5.32 ns at the slow corner, each macro
output goes straight into a register beside its pins. A scan flop's
clock-to-output and setup take about 0.84 ns and one XOR2 level about 0.31 ns,
which leaves about 6 ns of logic and wire in a cycle after uncertainty and
OCV. A converter is 15 to 22 XOR levels deep and its ends lie up to a
millimetre apart, so each converter has two stages. The first registers the
codeword with its syndrome, and the second corrects and encodes. The merge (RS
correction, byte select, check update) takes two stages in the same way.

The table follows word 0 of a burst through the read path, counting cycles as
the interface specification counts read latency (AXI4 port, Flow control and
performance).

.. list-table::
   :header-rows: 1

   * - cycle
     - word 0 is
   * - 1
     - in the partition's DFI input register, with return-buffer port A set up
       to write it
   * - 2
     - in the return buffer, with port B set up to read it
   * - 3
     - on the return buffer's output pins, 5.32 ns after the edge
   * - 4
     - in the output register beside the macro pins, going through the
       syndrome logic
   * - 5
     - in the read converter's stage register with its syndrome
   * - 6
     - in the partition's ``rd_`` register (word 3 follows in cycle 9)
   * - 10
     - one beat with word 3 in the top's read width converter, going through
       the fold
   * - 11
     - in the AXI4 R register, with ``axi_rvalid`` high

That is one cycle inside the limit of 12 cycles that the interface
specification sets (AXI4 port, Flow control and performance). About 2.2 mm of
buffered corridor wire from the farthest partition to the centre takes about
1.7 ns, so the corridor needs no register stage of its own. Every partition
port is registered at the partition and again at the top.

Throughput
----------

A channel's data bus carries one word a cycle. With a closed page every burst
is ACT, then RD or WR with auto-precharge, and an INCR stream rotates through
the four banks. A bank is then reused once in 16 cycles. At the defaults that
is well beyond tRC (9 cycles) and beyond a write's recovery and precharge (ACT
10 cycles after the WR at the earliest).

Under sustained traffic the channel postpones refresh until eight are owed and
then issues one REF per interval of 1,040 cycles. For that REF the stream
stops. In a write stream the last WR is followed by write recovery and
precharge (10 cycles to the REF), tRFC (10 cycles to the next ACT) and the
formatter's distance from ACT to WR (5 cycles). The next WR thus comes 25
cycles after the last one instead of 4, and the data bus idles for 21 cycles.
A write stream therefore keeps 1,019 of every 1,040 cycles, which is 98.0%,
or about 980 beats per 1,000 cycles over the four channels. In a read stream
the next RD comes 20 cycles after the last (7 to the REF, 10 to the ACT and 3
to the RD), and a read stream loses 16 cycles per refresh, or 1.5%. Each
change of direction costs a turnaround. The interface
specification asks for at least 970 beats per 1,000 cycles of a write stream,
which leaves about 1% for the start of the stream and the ends of the
measuring window.

Full load
~~~~~~~~~

The requirements define full load as all four channels at line rate with
one write in four partial. We take line rate to mean that each channel's
data bus carries data in every cycle except those that the DRAM protocol
forces out, and we let reads and writes run in long phases, as a DMA engine
moves whole pages. The bench's ``workload`` run therefore alternates a write
phase of 256 beats (64 a channel, one 4 KB page) with a read phase of as
many. A write phase opens with its 64 partial beats, so that each channel's
16 merge reads follow the reads of the phase before and need no turnaround
of their own. The merged writes and the 48 full writes of each channel
follow. One channel busy is the same traffic on channel 0 alone, 64 beats a
phase in single-beat requests.

A partial beat takes the bus twice, four cycles for its merge read and four
for its merged write. With the default timings a change from read to write
leaves one idle cycle (the WR goes six cycles after the RD, and its data
follows at write latency 1), and a change from write to read leaves three
(tWTR of 1 and read latency 2 after the last write word). Refresh costs at
most 21 cycles in 1,040, as in the write stream. For each channel and pair
of phases this gives the following.

.. list-table::
   :header-rows: 1

   * - item
     - bursts
     - bus cycles
   * - reads
     - 64
     - 256
   * - merge reads
     - 16
     - 64
   * - full writes
     - 48
     - 192
   * - merged writes
     - 16
     - 64
   * - turnarounds
     - 2
     - 4 idle
   * - total
     - 144
     - 580

The bus carries data in 576 of every 580 cycles, and with refresh in 4,076
of every 4,160 cycles that is 97.3% occupancy. The channel moves 128 AXI
beats in 580 cycles, 216 beats per 1,000 cycles after refresh, so the four
channels move 865. The bench measures a window of 4,160 cycles that opens
once eight refreshes are owed, as in the stream runs, and prints the lowest
channel's occupancy and the beats per 1,000 cycles. The top's sign-off has
them as goals 2% below these figures, 95.4% and 848 beats for full load and
95.4% and 212 beats for one channel busy.

The first RTL reached 72.3% occupancy (641 beats per 1,000 cycles) at full
load and 87.8% (197 beats) with one channel busy (``a40ce34``). The counters
showed two causes. A channel made 193 turnarounds in the window instead of
about 14. Its formatter took a finished merged write ahead of the command
queue's head, and a merged write is ready about nine cycles after its merge
read, so at the start of a write phase merge reads and merged writes
alternated. At the end of a write phase the request port alternated the last
writes with the first reads of the next phase, since it took reads and
writes in turn, and each of those reads found its bank just written.

Two changes followed. The formatter now lets a ready read or merge read at
the head go ahead of a merged write while the last burst was a read (Ordering
in a channel), so that a write phase's merge reads leave as one run and their
merged writes as the next. With eight merge entries and 16 partial writes a
channel this takes two such groups, one turnaround pair more than the
derivation above. The request port keeps a direction while its stream goes
on, and turns after 16 writes have passed a waiting read or 4 reads a waiting
write (interface specification, Where requests meet). The lower bound for
reads holds a partial write inside a read stream short of the stream's end,
because it waits again in the formatter. The port's later change for the
last reads of a stream follows below.

On the RTL bench of ``2d7e94a`` one channel busy reached 96.9% and 215
beats, within its goals, but full load reached only 93.2% and 827 beats. A
trace of channel 0 over the window (3,881 busy cycles, 48 turnarounds costing
107 idle cycles) put the loss at each change from reads to writes. When the
last AR of a read phase is accepted, the AR skid and the read burst
generator still hold three bursts, 12 reads a channel. The generator serves
the channels in turn, one beat a cycle, so a port's read holding register is
empty for three cycles out of four. The port took that as the end of the
read stream and turned to the partial writes that were waiting, and after
four reads had passed them it turned again. The last reads then reached the
channel as short runs among the merge reads and merged writes, and met rows
that the merge reads had just opened in the same banks. Changes inside the
partition, tried on the RTL bench alone, did not reach the goal: 16 merge
entries a channel gave 94.3% and 850 beats for about 10,300 more cells a
channel, and letting reads pass the queued write at the formatter's head
gave 91.9% to 94.5%, with the one setting near 95.4% failing ``ordering``.

The fix is in the request port at the top (``ca5aae2``, design review F3).
A read run now goes on while the generator holds a read beat for any
channel. While no other AR waits at the pins, up to 16 reads go ahead of a
waiting write, so the last bursts of a read stream, held in the skid and the
generator, reach the channel in the stream's run. While ARs keep arriving
the bound stays at four reads, so a partial write inside a long read stream
is not held longer than before (``ordering``, streams meet, still sees two
reads of the stream after its merged write). Each run also waits up to
eight cycles instead of four for its next request. That helps at the end of
a write phase that meets a refresh, when the last W beats slow down and a
wait of four let the first reads of the next phase in among them. In read
runs the longer wait gains nothing on the bench. With this change each channel
makes 28 turnarounds in the window, the two pairs a phase that eight merge
entries allow, and full load reaches 96.9% and 861 beats per 1,000 cycles,
within its goals. One channel busy stays at 96.9% and 215 beats. The loss
that is left against the derivation is the second group of merge reads and
merged writes (about 28 idle cycles in the window) and refresh. The window
spans exactly four refresh intervals, and it now also fails a channel that
pays fewer than four REF in it, because a channel that put refresh off
inside the window would show more than its steady occupancy. One port
setting tried on the way (four reads past a waiting write, any generator
beat counted) printed 95.5% with only two REF a channel, and this check
fails it. Release 1.2's port fails it too, on channel 3 with three REF.

The fixed mix of short bursts (the second part of ``workload``), in which
reads and writes alternate one for one in bursts of one to four beats,
kept each data bus busy only about 53% of the time (2,115 to 2,172 of
4,000 cycles in the release run of release 1.1) and moved about 508 beats per
1,000 cycles. With the request port's runs the same mix moved 661 beats on
the RTL bench of ``2d7e94a``, and with the port's longer wait 711 beats on
that of ``ca5aae2`` (``mixed_beats_per_kcycle``). Each channel turns
its bus round at nearly every burst, and AR waits for ARREADY in most
cycles, since requests reach the channels in AXI order and one channel's
full queue holds the others. That is the block's figure for short
alternating traffic. It is a functional run and is not used for power.

Power
-----

Power is measured at the typical corner on the final netlists of both levels
with their extracted parasitics, from the activity of the netlist simulation
in three workloads. The project's power check reads the two netlists into
OpenSTA, puts the partition's parasitics under each of ``u_chan0`` to
``u_chan3`` and reports every workload for the whole block, for the top's
own cells and for the four partitions together. Each is split into
OpenSTA's groups (clock, sequential, combinational and macro), with the
leakage of all groups beside them. The check fails when the standard cells
at idle take more than 15% of their power at full load, or more than 40%
with one channel busy. Macros are left out of both ratios. OpenSTA gives a
partition instance only its total, so the check puts each cell in the group
that OpenSTA would give it, and it also fails if the two levels do not add
up to the block's groups within 0.1%.

Workloads
~~~~~~~~~

Each workload is a run of the testbench (Testbench and test plan, section
Runs) on the final netlists, and its activity is taken over a window of
3,000 cycles, 22.5 us at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - workload
     - bench run
     - window opens
   * - full load
     - ``+test=workload``, 4,000 cycles of the fixed mix on all four
       channels. Writes and reads alternate, one write in four is partial
       or narrow, and the other writes and the reads are INCR bursts of 1, 2
       or 4 beats. Only the readies hold the master back.
     - at the first AW or AR handshake
   * - one channel
     - ``+test=one_channel``, the same mix in single beats at random
       addresses of channel 0 alone, for 4,000 cycles
     - at the first AW or AR handshake
   * - idle
     - ``+test=idle`` with ``+power_idle``, no traffic after initialization
       and refresh on at the default 1,040 cycles
     - 1,500 cycles after the release of ``rst_n``

A small module bound into ``mcdp_top`` marks the window. Every workload is
simulated twice, once stopped where the window opens and once where it
closes, and the window's activity is the difference of the two SAIF files.
Verilator traces only the design under the bench (``mcdp_tb.dut``), and
it keeps a scope only for cells with state of their own, so the pins of the
other cells are given the activity of the net they are on. OpenSTA reads
the file with the scope ``mcdp_tb/dut``. The check prints the share of pins
annotated from the file and fails below 95%.

In release 1.2's run T28 on R18 (commit ``d4b77db``, a whole ``make
signoff`` with ``--release``) both
traffic windows are the bench's full-load window, from 70,564 ns to
101,764 ns (4,160 cycles), and the idle window runs 3,000 cycles from 1,500
cycles after release. OpenSTA annotated every pin from the SAIF files, a
share of 100.0% in each workload. In its window the full-load run moved 827
W and R beats per 1,000 cycles at 93.2% occupancy (Throughput, Full load).

Figures
~~~~~~~

The figures below are the power check's in run T28 on R18, at the typical
corner, with the typical Liberty of both libraries, the ``func``
constraints with propagated clocks, both levels' final netlists and typical
extraction, and the activity of the netlist simulation. All figures are in
mW.

Both ratios pass. At idle the standard cells take 14.798 mW, 11.0% of
the 134.400 mW at full load, against a limit of 15%. With one channel busy
they take 47.420 mW, 35.3%, against a limit of 40%. (T27 on R17, an
incremental build of the same flow, read 11.1% and 35.4%.) The check reads
these totals from OpenSTA's JSON report, which keeps three significant
digits, so they differ a little from the table below, whose standard-cell
figures are summed from the groups. Release 1.1 (T25 on R16) read 13.4% and
39.5% of 110.650 mW on the old mix of short bursts, and 12.2% and 37.7% of
120.910 mW on the full-load window of ``a40ce34``, whose RTL kept the buses
busy 72.3% of the time.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 10 9 10 11 9 9

   * - workload
     - level (run)
     - total
     - standard cells
     - clock
     - sequential
     - combinational
     - macro
     - leakage
   * - full load
     - block (T28 on R18)
     - 148.579\*
     - 133.946
     - 66.661
     - 43.080
     - 24.204
     - 14.634\*
     - 0.051\*
   * - 
     - top's own cells (T28)
     - 40.689
     - 40.689
     - 19.567
     - 11.548
     - 9.574
     - 0.000
     - 0.017
   * - 
     - four partitions (R18)
     - 107.890\*
     - 93.256
     - 47.093
     - 31.532
     - 14.631
     - 14.634\*
     - 0.034\*
   * - one channel
     - block (T28 on R18)
     - 51.290\*
     - 47.408
     - 27.606
     - 13.132
     - 6.674
     - 3.882\*
     - 0.051\*
   * - 
     - top's own cells (T28)
     - 20.098
     - 20.098
     - 12.781
     - 4.381
     - 2.935
     - 0.000
     - 0.017
   * - 
     - four partitions (R18)
     - 31.195\*
     - 27.313
     - 14.825
     - 8.750
     - 3.738
     - 3.882\*
     - 0.034\*
   * - idle
     - block (T28 on R18)
     - 14.798\*
     - 14.796
     - 12.939
     - 1.792
     - 0.065
     - 0.002\*
     - 0.050\*
   * - 
     - top's own cells (T28)
     - 9.913
     - 9.913
     - 9.009
     - 0.883
     - 0.022
     - 0.000
     - 0.017
   * - 
     - four partitions (R18)
     - 4.885\*
     - 4.883
     - 3.930
     - 0.910
     - 0.043
     - 0.002\*
     - 0.034\*

Figures marked \* include the 16 SRAM macros and are estimates. The macros'
power comes from their Liberty views in the PDK, taken as they are. They
give one energy per access or pin toggle for each enable condition,
independent of slew and load, and one leakage value per macro, and the check
reads them at the typical corner alone. We have nothing to check them
against. The standard-cell figures depend on the macros only through their
pin loads and output slews, and both ratios leave the macros out.

At idle 13.080 mW of the block's 14.940 mW is in the clock group, and 9.150
mW of that is in the top's own cells. Clock power, above, lists the clock
cells that run every cycle at idle. The clock group holds every cell whose
outputs are all on clock nets, clock gates included, and with them the
cells that have no output, such as fillers and antenna diodes.

Run T12, before the balancing chains were rebuilt (Distribution, above),
read 21.735 mW for the standard cells at idle (18.0% of full load) and
51.275 mW with one channel busy (42.5%); the release 1.0 run (T19 on R12,
commit ``f2d5c12``) read 13.2% and 39.3%.

Cell count
----------

On the RTL of ``0eccd35`` the flow's synthesis gives 17,882 cells for the
partition and 22,483 for the top's own logic, against the requirements'
estimates of 16,500 and 13,500. The counts are of logic cells, flops and
clock gates. They leave out the buffers that ABC inserts (1,758 and 1,843),
which the floorplan removes, and the tie cells, macros and partitions, which
take the totals that synthesis reports to 19,646 and 24,332. The partition
holds 4,352 flops and 98 clock gates, the top 7,712 flops and 276 clock
gates.

In the release run of release 1.1 (R16 and T25, commit ``1f67b96``),
synthesis reported 19,642 cells in all for the partition and 24,350 for the
top, and the routed levels hold 25,423 placed cells (528,281 um\ :sup:`2`)
and 42,739 (967,785 um\ :sup:`2`) after scan, the clock trees and repair.

``MERGE_ENTRIES`` sets the partition's size, and the requirements plan 16
entries and accept 8 to 24. With 16 entries the partition synthesized to
about 25,900 cells without buffers (run P1), and with 8 entries to about
17,000 (run P2). We therefore set ``MERGE_ENTRIES`` to 8, the count nearest
16,500 in the accepted range. Most of the remaining excess is the merge
entries' storage in flops and their read multiplexers. Both runs are in the
run table (Runs). At the top, the width converters, the read ordering, the
error log and the B ordering take about three quarters of the cells.

The tables below split each level by unit. We synthesized both levels a
second time with their hierarchy kept (``read_slang`` with
``--keep-hierarchy``), with the flow's cell mapping and ABC script, and
counted each unit with the units and clock gates below it, without buffers,
ties and macros. The flat run optimizes across unit boundaries, so the rows
add up to 3.8% more cells than the flat partition and 2.5% more than the flat
top (1.7% and 1.9% more area). Their flops exceed the flat run's by 2 and
13, which are address, index and register bits that the receiving unit does
not read. Area is the Liberty area of the counted cells.

.. list-table:: Partition by unit, ``MERGE_ENTRIES`` at 8
   :header-rows: 1
   :widths: 22 9 8 11 50

   * - unit
     - cells
     - flops
     - area (um\ :sup:`2`)
     - what takes the cells
   * - merge entries and merge datapath
     - 10,239
     - 2,409
     - 191,629
     - Eight entries of four 48-bit RS words (1,536 flops) with their
       strobes, flags and burst address, two 32-word read multiplexers (the
       copy into stage 1 and the merged write data) and the check-byte trees
       of stage 1. The copy's check bytes are formed from the entry word and
       from the stage 2 bypass alike, so that the late bypass select comes
       last.
   * - DFI formatter
     - 3,134
     - 632
     - 52,530
     - The ring of four bursts, four bank timers of 133 cells each, the
       refresh timer, the write data fetch with the 48-bit DFI write
       register, and the read returns with their eight destinations and the
       48-bit DFI input register.
   * - command queue
     - 1,030
     - 318
     - 22,567
     - Eight commands, each with its 22-bit burst, its write queue slot or
       merge entry, its kind and the set of merge entries it waits for.
   * - read addresses
     - 450
     - 188
     - 12,109
     - The bursts of the eight reads in flight, for their error events.
   * - read converter
     - 673
     - 107
     - 11,783
     - RS syndromes, single-symbol correction and the SEC-DED encoder, in
       two stages.
   * - write converter
     - 701
     - 106
     - 11,668
     - SEC-DED syndrome, single-bit correction and the RS encoder, in two
       stages.
   * - write queue
     - 687
     - 113
     - 10,719
     - The 64-slot free mask with its search for the lowest free slot, and
       the 48-bit register at the macro pins.
   * - input buffers
     - 259
     - 144
     - 8,822
     - Two requests of 24 bits and two words of 43 bits.
   * - write route
     - 339
     - 128
     - 8,205
     - Four beats' destinations, each with its burst.
   * - read return buffer
     - 328
     - 103
     - 7,198
     - The 48-bit register at the macro pins and five ring positions.
   * - memory BIST
     - 293
     - 43
     - 4,369
     - The March C- sequence with its address and expected data.
   * - error events
     - 223
     - 45
     - 3,721
     - The port's event register and the choice among three converters.
   * - request decode
     - 138
     - 9
     - 1,539
     - The registered match with the merge entries and the decode actions.
   * - partition level
     - 68
     - 9
     - 967
     - Idle detect, root gate, BIST start and the converters' word counts.
   * - sum (flat run)
     - 18,562 (17,882)
     - 4,354 (4,352)
     - 347,825 (341,958)
     -

.. list-table:: Top's own logic by unit
   :header-rows: 1
   :widths: 22 9 8 11 50

   * - unit
     - cells
     - flops
     - area (um\ :sup:`2`)
     - what takes the cells
   * - write width converters (four)
     - 4,421
     - 1,784
     - 112,101
     - Per channel two beat slots, each with 156 bits of words, 16 strobes,
       the burst and the partial flag, and the 43-bit word register with
       its eight-way select.
   * - read ordering
     - 3,664
     - 1,256
     - 85,197
     - 64 entries of 14 bits (channel, ID, last, address term) with a gate
       each, the head entry, the R register and the skid register of 162
       bits each, the 64-way head select and the four-way beat select.
   * - error log
     - 4,787
     - 1,030
     - 83,617
     - 16 entries of 48 bits (768 flops), eight write banks that each select
       among five events, the 16-way head select and two 16-bit saturating
       counters. Its five input registers (216 flops and 5 clock gates,
       about 10,700 um\ :sup:`2`) repeat the top's error event registers
       and the AXI4 write unit's fault register one cycle later, with no
       logic between them, so that part of the count does not follow from
       the log's function.
   * - read width converters (four)
     - 2,140
     - 1,308
     - 78,114
     - Per channel two beat slots of four 39-bit words with their
       uncorrectable flags, and a gate per word.
   * - AXI4 write intake and fold check
     - 2,028
     - 758
     - 52,760
     - The W skid's two 172-bit registers, the AW skid, the burst generator
       and the fold stage (128 data bits, 28 check bits, 28 syndrome bits,
       address and strobes) with its address-term and syndrome trees.
   * - B ordering
     - 2,714
     - 586
     - 49,357
     - A table of 32 bursts (ID, error, finished), four queues of 16
       five-bit tags with a gate per entry, and each burst's compare with
       the four queue heads.
   * - register file
     - 772
     - 219
     - 15,466
     - The AXI4-Lite registers, the DRAM timings and the read data select.
   * - top level
     - 488
     - 264
     - 15,225
     - The partition outputs registered again (52 flops), the error event
       fields of four channels (172 flops) and each port's gate, read count
       and enable registers.
   * - AXI4 read intake
     - 721
     - 147
     - 12,876
     - The AR skid's two 45-bit registers and the burst generator.
   * - request ports (four)
     - 548
     - 196
     - 12,410
     - Per channel a read holding register and the request register.
   * - register bridge
     - 626
     - 133
     - 10,678
     - The core-side copies of the DRAM timings, the 32-bit read data and
       the status and quiet count.
   * - DRAM command and MBIST registers
     - 114
     - 39
     - 2,631
     - The command register, and the MBIST start and status bits.
   * - reset synchronizers
     - 17
     - 5
     - 361
     - Two synchronizers, with their test bypass.
   * - sum (flat run)
     - 23,040 (22,483)
     - 7,725 (7,712)
     - 530,793 (520,782)
     -

Every flop in the SG13G2 library has a reset pin, so each flop without a
reset has its ``RESET_B`` tied high by ``sg13g2_tiehi``. Synthesis and the
floorplan give one tie per pin, which in run P3 was 4,183 of the placed
partition's 26,347 cells, the SRAMs' constant inputs included. After global
placement the flow therefore shares ties. The pins of each tie kind are
grouped into clusters of at most 8 pins (Liberty's fanout limit) inside a 30
um square, and each cluster gets one tie at its centre. With 20 um squares
the partition needs 1,015 ties and with 40 um squares 574, against 676 at 30
um, but beyond 30 um each tie saved costs about 20 um of wire. In run P4 the
placed partition has 676 ties and 450,623 um\ :sup:`2` of cells, against
476,075 um\ :sup:`2` in P3, and setup slack is no worse.

Runs R6 and T4 are the last runs of each level in the run table with a
final database, and both came before the flow shared ties. Their RTL
differs from ``0eccd35`` only in when the partition's assertions start. The
table counts
their final netlists, the top's without the partitions. Placing T4's top
again with shared ties left 1,176 ties in place of 7,023, and run T5, which
shared ties but stopped before its final database, had 42,518 cells and
1,091 ties after extraction.

.. list-table:: Placed cells
   :header-rows: 1

   * - figure
     - partition, run R6
     - top, run T4
   * - cells
     - 28,626
     - 51,221
   * - buffers and delay cells
     - 6,339
     - 19,764
   * - ties
     - 4,183
     - 7,023
   * - antenna diodes
     - 34
     - 1,612
   * - logic cells, flops and clock gates
     - 18,070
     - 22,822
   * - cells without buffers and ties
     - 18,104
     - 24,434
   * - cell area (um\ :sup:`2`)
     - 551,371
     - 1,017,742

Floorplan
---------

Utilization is counted as OpenROAD and the sign-off command count it, as
standard cells and macros over the partition's core area. The partition's
four macros take 307,574 um\ :sup:`2` (two 256x32 at 702.83 x 136.97 um and
two 256x16 at 419.95 x 136.97 um). The requirements' first estimate, about
513,000 um\ :sup:`2` of cells after the clock tree and repair, gave a core of
about 1,578,000 um\ :sup:`2` at 52% utilization, for example 1,200 x
1,315 um. The placement with ``MERGE_ENTRIES`` at 8 replaced that estimate,
and the integration notes (section Outline) derive from it the partition of
1,176 x 1,282.68 um and the die of 4,883.04 x 1,627.68 um.

The die is three times as wide as it is tall. The four partitions stand in a
row under a narrow north strip, with plain channels between them, and under
them runs a south corridor that holds the top's logic. The integration notes
give their sizes and positions. The AXI4 port, read ordering, width converters
and register file sit near the centre, above the ``axi_`` pins. The DFI wires
drop straight through the corridor from each partition's south edge to the
die's pins below it. The corridor carries only each channel's 39-bit word
interfaces toward the centre, which is why the width converters sit at the
centre. The AXI4-Lite and test wires come down from the north edge split over
the channels, at most about 100 wires in any one, because a 40 um channel has
about 160 vertical tracks on Metal2 and Metal4 and the router needs room to
spare. The pin table in the integration notes records the split.

In each partition the four macros form one column against the west edge,
703 um wide. From the north the column holds WQ32 (R0, pins down), a 90 um
band, WQ16 (MX, pins up), RB32 (R0), a 90 um band and RB16 (MX). Each band
holds its buffer's address, write-data and output registers, facing both
macros' pins. The converters sit at the east ends of the bands they serve, the
merge entries and command queue east of the column, and the DFI formatter in
the south, next to the partition's south-edge pins. All four partitions are
placed R0, so that every DFI bus keeps its bit order.

Power grid and IR drop
----------------------

The partitions use Metal1 to Metal5 and TopMetal1, and the top adds TopMetal2.
A partition has Metal1 rails, Metal5 straps that cross the macros' Metal4
supply pins (``VDD!``, ``VDDARRAY!`` on VDD, and ``VSS!``), and TopMetal1
straps that are its supply pins. The top joins the ten north taps (five VDD,
five VSS) with a TopMetal2 bus along the north edge. From it the top runs
TopMetal2 trunks north to south over the partitions, drawn against the layer's
preferred direction, and TopMetal1 straps in the channels and the corridor.

Static drop must stay within 2% at 1.25 times full-load power. Static drop is
linear in current, so that is 1.6% at full load. The two levels' drops add,
so we give 0.8% to the top (taps to the partitions' pins, and the corridor's
cells) and 0.8% to the partition (its pins to its cells).

Test
----

Both levels have full scan, with chains per clock domain so that no chain
changes clock, and no chain ends on a synchronizer's first stage. Each
partition declares two chains in its RTL (``scan_in[1:0]``,
``scan_out[1:0]``). The top has one chain for ``clk`` and one for ``cfg_clk``
on ``scan_in[1:0]`` and ``scan_out[1:0]``, and passes ``scan_in[9:2]`` and
``scan_out[9:2]`` to the partitions, two bits each. The memory BIST runs March
C- at the core clock in mode ``mbist`` on all 16 macros, through their BIST
ports.

On the final netlists of both levels, March C- runs inside ``make signoff``
(``make check-march-netlist``): the bench's ``mbist`` run, started from
AXI4-Lite, runs the solid and the checkerboard background on all 16 macros
and the check passes only if the bench run passes and every macro saw BIST
accesses. In the release run of release 1.1 (T25 on R16, commit
``1f67b96``) it took 13,908 cycles and made 142,944 BIST accesses, and
passed. The kit's behavioural array under the macros' models is ideal, so
on the design the run shows that each macro is reached, written and read
back as written; a fault shows only where an array is replaced, as in the
check's bad case (a stuck-at-0 bit, which fails the run). Transition,
coupling and address-decoder faults have no model and are not shown. Scan
shift runs on the same netlists: 64 bits pass through each of the 12 chains
of both levels.
