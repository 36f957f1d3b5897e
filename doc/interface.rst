MCDP interface specification
============================

The MCDP is the datapath of a four-channel DRAM controller. It takes 128-bit
AXI4 traffic whose data carries SEC-DED checks with the address folded in, and
stores it in four DDR-266 channels in a Reed-Solomon code. Each beat goes
whole to one channel, where it becomes one BL8 burst of four 48-bit words.
Software sets the DRAM timings, initializes the DRAM, runs the memory BIST and
reads the error log through an AXI4-Lite register file. How the block is built
is explained in the MCDP plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - Core clock, 133.3 MHz (7.5 ns). Every AXI4 and DFI port is timed on
       it.
   * - ``cfg_clk``
     - Configuration clock, 66.7 MHz (15 ns). It is synchronous with
       ``clk``, and its rising edges coincide with every other rising edge
       of ``clk``. The AXI4-Lite ports and ``irq`` are timed on it.
   * - ``rst_n``
     - Core-domain reset, active low, sampled on ``clk``.
   * - ``cfg_rst_n``
     - Configuration-domain reset, active low, sampled on ``cfg_clk``.

The resets may be asserted at any time. What each of them does is given under
Resets at the end of this specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - content
   * - ``axi_awid[3:0]``, ``axi_awaddr[27:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awvalid``,
       ``axi_awready``
     - in, ready out
     - ``clk``
     - AXI4 write address
   * - ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wuser[27:0]``,
       ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - in, ready out
     - ``clk``
     - AXI4 write data with seven check bits per 32-bit lane in ``wuser``
   * - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``
     - out, ready in
     - ``clk``
     - AXI4 write response
   * - ``axi_arid[3:0]``, ``axi_araddr[27:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arvalid``,
       ``axi_arready``
     - in, ready out
     - ``clk``
     - AXI4 read address
   * - ``axi_rid[3:0]``, ``axi_rdata[127:0]``, ``axi_ruser[27:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``, ``axi_rvalid``, ``axi_rready``
     - out, ready in
     - ``clk``
     - AXI4 read data with seven check bits per lane in ``ruser``
   * - ``axil_awaddr[11:0]``, ``axil_awvalid``, ``axil_awready``,
       ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``,
       ``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``,
       ``axil_bready``
     - AXI4-Lite slave
     - ``cfg_clk``
     - register writes
   * - ``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``,
       ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``,
       ``axil_rready``
     - AXI4-Lite slave
     - ``cfg_clk``
     - register reads
   * - ``irq``
     - out
     - ``cfg_clk``
     - interrupt, active high, driven from a register
   * - ``dfiN_address[12:0]``, ``dfiN_bank[1:0]``, ``dfiN_cs_n``,
       ``dfiN_ras_n``, ``dfiN_cas_n``, ``dfiN_we_n``, ``dfiN_cke``
     - out
     - ``clk``
     - DFI command of channel N (0 to 3)
   * - ``dfiN_wrdata[47:0]``, ``dfiN_wrdata_en``, ``dfiN_rddata_en``
     - out
     - ``clk``
     - DFI write data and read enable
   * - ``dfiN_rddata[47:0]``, ``dfiN_rddata_valid``
     - in
     - ``clk``
     - DFI read data
   * - ``dfiN_init_start``, ``dfiN_init_complete``
     - out, in
     - ``clk``
     - PHY initialization handshake
   * - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - both
     - Scan test. ``test_mode`` and ``scan_en`` are held low in functional
       use.

Codes
-----

On the AXI4 side each 32-bit lane carries a (39,32) SEC-DED code whose checks
include the lane's word address (byte address bits [27:2]). Check bit ``r`` is
the parity of the data bits and address bits marked in row ``r`` of the matrix
below. Data columns have weight three, check columns weight one, and address
columns even weight. The XOR of the address columns over any run of
consecutive address bits is nonzero. An address that is wrong in such a run
(as a carry produces) therefore gives a nonzero even syndrome, which is never
taken for a correctable error.

The syndrome of a lane is the XOR of its received checks and the checks
recomputed from its data and address. Zero is clean. A syndrome equal to a
data column flips that data bit, and a one-hot syndrome flips a check bit.
Any other syndrome is uncorrectable. The SEC-DED poison pattern is the encoded
word with its checks XORed with ``7'h7f``. Its syndrome is odd and belongs to
no column, so it decodes as uncorrectable, and it stays uncorrectable with one
more bit flipped.

In the DRAM each word is a systematic Reed-Solomon code over GF(2^8) with two
check bytes. The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 and the
primitive element is alpha = 2. A stored word is 48 bits, with ``data[31:0]``
on the x16 device over both edges and ``{check1, check0}`` on the x8 device.
Data byte ``k`` is symbol ``k+2``, and check bytes 0 and 1 are symbols 0 and
1 in that order. The generator polynomial is (x + 1)(x + alpha), which is
x^2 + 3x + 2. The syndromes are S0, the XOR of all six symbols, and S1, the
sum of symbol ``i`` times alpha^i. When both are zero the word is clean. When
S0 is nonzero and S1 equals S0 alpha^i for one ``i`` in 0 to 5, symbol ``i``
is in error by S0 and is corrected. Anything else is uncorrectable. The RS
poison pattern XORs both check bytes with ``8'hff``, which gives S0 = 0 and
S1 nonzero. Note that the code has distance 3, so some double-symbol errors,
and some poisoned words with one more symbol in error, are miscorrected into
valid words.

.. include:: codes.rst

.. include:: interface/axi.rst

.. include:: interface/registers.rst

.. include:: interface/dfi.rst

.. include:: interface/mbist.rst

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one
burst, register or channel, or say that their order is free. Where the order
is free, software and masters must not depend on either outcome. The last
column names the testbench run and case that checks the outcome (Testbench
and test plan, sections Runs and Directed cases), or says that none does.

AXI4 requests
~~~~~~~~~~~~~

The AXI4 ID plays no part in any outcome. The port reorders nothing by ID,
so requests from several IDs meet exactly as requests from one ID would.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - requests
     - outcome
     - checked by
   * - Any read
     - The read returns a whole burst as some number of whole writes left
       it, never part of a write.
     - ``ordering``, O1 and M1 (either whole burst), and every exact read
       check of every run
   * - Requests to one burst from two AXI4 IDs
     - As from one ID. Writes take effect in AW order and reads in AR
       order, and the rows below apply between a read and a write.
     - ``ordering``, S1 and O2 (one burst written under several IDs, DRAM
       contents)
   * - Read of a burst accepted after the B of a write to it
     - The read returns the write's data. This holds for a partial write
       too, although its merge may still be waiting for the old data.
     - ``ordering``, O5 (full write), S2 (partial write, merge waiting) and
       M7 (read 0 to 23 cycles after the B)
   * - Read and write of one burst with no B between them
     - Order free. The read returns the whole burst as it was either before
       or after the write.
     - ``ordering``, O1 (read first, then a partial write) and M1 (partial
       write after the read's AR)
   * - Read and write of one burst whose AR and AW are accepted in the same
       cycle
     - Order free, as in the row above. The two handshakes give no order,
       and the read and write paths reach the channel with different delays.
     - none, since every race of ``ordering`` issues the read and the write
       in different cycles
   * - Reads and writes to different bursts waiting at one channel
     - Order free. The channel's request port takes reads and writes in
       runs. A run goes on while its stream does, and a request of the
       other kind that waits lets at most 16 writes or 4 reads go past it,
       so neither a read nor a write waits for the end of a stream of the
       other kind. While no further AR waits at the pins, up to 16 reads go
       past a waiting write, so the last bursts of a read stream reach the
       channel in one run. This also holds through one long burst from a
       master that keeps AR idle meanwhile. The port waits up to eight
       cycles for the next request of its run, so a read can wait behind 16
       writes with up to eight idle cycles before each.
     - ``ordering``, streams meet (a read behind 48 writes and a partial
       write inside 48 reads, on every channel at four phases)
   * - Two writes to the same bytes
     - They take effect in AW order, whatever their IDs.
     - ``ordering``, O2 and S1 (DRAM contents)
   * - Partial write, full write, partial write to one burst
     - The DRAM ends with the full write's data and the second partial
       write's bytes on top.
     - ``ordering``, S1 (in each merge entry) and O2
   * - Several partial writes to one burst
     - The result, bytes and poison, is that of merging them one at a time
       in AW order. For example, a lane whose old word is uncorrectable and
       whose four bytes are written by two partial writes of two bytes each
       stays poisoned. A lane that one write strobes whole takes that
       write's word and poison.
     - ``ordering``, M6 and M8 and the join race (joined writes at every
       delay around the old data), O4 (the narrow beats of one INCR16) and
       the two-beat FIXED burst of the AXI4 burst cases, ``merge`` (single
       writes)
   * - Partial write P1, its B, read R, then partial write P2, all to one
       burst
     - R returns the burst with P1's bytes. R and P2 have no B between them,
       so R returns the burst either without P2's bytes or with them, and
       the DRAM ends with P2's bytes on top of P1's. Inside the channel, R
       closes P1's merge entry to later partial writes, so P2 opens an
       entry of its own whose old data is read after R.
     - ``ordering``, M1
   * - Requests that find a channel's write queue, merge entries or command
       queue full, or the port's 32 bursts waiting for their B or 64 read
       beats in flight
     - The request waits at its ready (AXI4 port, Flow control and
       performance), and no outcome above changes. Because beats reach the
       channels in AW and AR order, a full channel also holds back the
       requests behind it for other channels. A write's B can wait for R
       beats that the master holds back, so a master must not hold
       ``RREADY`` low while it waits for a B.
     - ``ordering``, O2 (write queue full, every merge entry busy), O1 and
       O3 (channel 0 backed up), S1 repeated with 1 to 7 entries held;
       ``cfg_reset``, timing cases (8 reads in flight)
   * - B responses of different bursts
     - In AW acceptance order, as given under AXI4 port, Write responses.
     - ``ordering``, O3, and the bus master's order check in every run
   * - R beats of different bursts
     - In AR acceptance order, as given under AXI4 port, Reads.
     - the bus master's order check in every run, ``read_stream``

Registers, DRAM commands and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An apply loads the core's copies on one edge of ``cfg_clk`` (the load edge),
taking the register file as it stands before that edge. ``CTRL[1]`` reads 0
from the ``cfg_clk`` edge after the load edge.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - requests
     - outcome
     - checked by
   * - Timing or refresh register written during traffic, with no apply
       pending
     - No effect until an apply, as given under Registers, Applying
       settings.
     - ``cfg_reset`` (tRCD 6 written under traffic, the shortest ACT to RD
       or WR stays at 4)
   * - Apply written during traffic
     - Pending until all four channels are idle in the same cycle.
     - ``cfg_reset`` (``CTRL[1]`` still 1 under traffic)
   * - ``TIMING0``, ``TIMING1``, ``REFRESH`` or ``REF_EN`` alone written
       while an apply is pending
     - Order free. A write that the register file takes before the load
       edge is in the load. One taken on the load edge or later is not, and
       ``CTRL[1]`` clears all the same. Software that writes settings while
       ``CTRL[1]`` reads 1 must therefore apply again once it reads 0.
     - none
   * - ``CTRL`` written with ``APPLY`` while an apply is pending
     - Taken before the load edge, it is merged with the pending apply, and
       its ``REF_EN`` is in the load. Taken after the load edge, while
       ``CTRL[1]`` still reads 1, it keeps the request pending for a second
       load. Taken on the load edge itself, it also keeps the request
       pending for a second load (the register ``apply_request_last``
       carries it past the ``apply_done`` of the first), so its
       ``REF_EN`` reaches the core's copies, and ``CTRL[1]`` reads 1 until
       it has. Releases 1.1 and 1.2 lose such a write: ``CTRL[0]`` takes
       its ``REF_EN``, the copies keep the old one, and ``CTRL[1]``
       clears.
     - ``registers`` (apply race: ``CTRL`` with ``APPLY`` and ``REF_EN`` 1
       taken one edge before the load edge, on it and one edge after it,
       then a ``REF`` on every channel within 1,200 cycles, whose first
       ``REF`` dates the load that set ``REF_EN`` between the last read of
       ``CTRL[1]`` at 1 and the first at 0, and a ``REFRESH`` value written
       after it without an apply, which must not change the refresh
       interval). It fails at the load edge on release 1.2's RTL (``make
       eco-bench-case`` at ``b156113``).
   * - DRAM command written during traffic
     - Each selected channel issues it once between two bursts, and no
       burst is lost or reordered, as given under DFI, Software commands.
     - ``cfg_reset`` (an MRS under traffic, with every response and the
       DRAM models' bank and tMRD checks, and the same count on every
       channel). The count of one per channel is checked only without
       traffic, in ``registers``.
   * - DRAM command while the channel owes refreshes
     - The owed REF goes first when eight are owed or no burst waits in the
       formatter. Otherwise the command goes first. A software REF does not
       change the count (DFI, Refresh).
     - none
   * - DRAM command written while the previous one is busy
     - Refused with SLVERR (Registers, Access rules).
     - ``registers`` (busy refusal behind a 63-cycle tRFC)
   * - MBIST start during traffic
     - Refused on each selected channel that is not quiet, as given under
       Memory BIST, Starting and refusal. A start and a request that reach
       a channel together are in free order: either the start is refused,
       or the run starts and the request waits for the end of the run.
     - ``mbist`` (start in traffic, refusal or a start on a channel that
       was quiet, and no traffic lost), MBIST behind a write (a start
       refused, or run after the last write of a stream has left)
   * - AXI4 request to a channel during its MBIST run
     - Waits for the end of the run. Requests to other channels go on until
       a request for the channel under test reaches the head of the write
       or read stream (Memory BIST, Starting and refusal).
     - ``mbist`` (reads held behind a run on channel 2 complete). That the
       other channels go on meanwhile is not checked.
   * - DRAM command or refresh during an MBIST run
     - Issued as usual, because the run uses only the channel's buffers and
       not the DRAM.
     - none
   * - AXI4-Lite read and write waiting in the same cycle
     - Order free. The two take turns.
     - none, since the bench's AXI4-Lite master makes one access at a time
   * - An ``IRQ_STATUS`` event and a write clearing its bit in one cycle
     - The bit stays set (Registers, Interrupt).
     - none
   * - An error event and a pop of a full log in one cycle
     - The event is dropped as with a full log, and the freed entry takes
       events from the next cycle on (Registers, Error log).
     - none
   * - An error event and a write clearing its counter (``CORR_COUNT``,
       ``UNCORR_COUNT``) in one cycle
     - Order free. The counter ends at 0 or 1, and the log keeps the event.
     - none
   * - An event that finds the log full and a write of 1 to
       ``ERRLOG_POP[1]`` in one cycle
     - Order free. The overflow bit ends set or clear, and the counters see
       the event.
     - none
   * - Error events of one cycle, or with the log full
     - As given under Registers, Error log.
     - ``registers`` (order of one source and overflow with 20 events),
       ``merge`` and the join race (counters). The order of entries from
       different sources in one cycle is not checked.

Resets against traffic
~~~~~~~~~~~~~~~~~~~~~~

Edges are numbered as under Resets below.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - requests
     - outcome
     - checked by
   * - Core reset against AXI4 requests and responses in flight
     - A request accepted up to the second edge at which ``rst_n`` is
       sampled low and not answered by then is dropped without a response,
       and the master must not send the rest of its W beats after the
       reset. A W beat sent ahead of its AW is lost too, so the master
       presents that burst again from its first beat. A B or R handshake up
       to that edge completes as usual. A request presented during the
       reset is taken in the first cycle after the readies rise on edge 65.
     - ``core_reset`` (no ready and no response from 3 cycles after
       assertion to 64 cycles after release, and requests presented during
       the reset taken on the first ready cycle), ``idle``, C3 and C9 (the
       same after 200 idle cycles). No run sends W ahead of AW.
   * - Core reset against writes to the DRAM
     - A write whose B came before the reset, and after which a ``STATUS``
       read showed its channel idle, is in the DRAM. Any other burst with a
       write accepted since its channel was last idle may hold its old
       data, the new data or neither after the reset, and a read of it may
       answer SLVERR. Other bursts keep their contents, within the refresh
       limit at the end of Resets.
     - ``core_reset`` (bursts not written since the last idle read back).
       That an answered write followed by idle survives is not checked,
       because the bench forgets every word written since its last settle
       point.
   * - Core reset against a read whose data is in flight on the DFI
     - The returning words are ignored within the 64-edge window (DFI,
       Reset and initialization), and the read is dropped.
     - ``core_reset``, L3
   * - Core reset against an AXI4-Lite access
     - Configuration-domain registers answer as usual. A core-domain access
       answers SLVERR with read data 0 until ``STATUS[8]`` clears.
     - ``core_reset`` (reads), ``registers``, C13 (a ``DCMD`` write retried
       from inside the reset is refused until the core takes accesses)
   * - Core reset against a DRAM command the core has taken
     - Channels that have not yet issued it never do. ``DCMD`` reads 0 after
       the reset and ``IRQ_STATUS[3]`` is not set.
     - none
   * - Core reset against a pending apply
     - The channels leave reset with the register file reloaded, and the
       apply then completes as usual.
     - none
   * - Core reset during an MBIST run
     - As given under Memory BIST, Reset during a run.
     - ``mbist``, MBIST reset
   * - Configuration reset against an AXI4-Lite transfer
     - A transfer accepted up to the third edge of ``cfg_clk`` at which
       ``cfg_rst_n`` is sampled low, and not answered by then, is dropped
       without a response. A write to a configuration register among them
       is undone by the reset. A core-domain write accepted before the
       first edge at which ``cfg_rst_n`` is sampled low is carried out in
       the core, although its B may be lost, and one accepted on the first
       or second such edge is dropped. A transfer presented during the
       reset is taken on the fifth edge at which ``cfg_rst_n`` is sampled
       high.
     - ``cfg_reset`` (readies low during the reset, a read presented
       through it taken within 16 cycles of the release). No run cuts an
       accepted transfer.
   * - Configuration reset against a pending apply or DRAM command
     - As given in the table under Resets.
     - ``cfg_reset``, L5 and S6
   * - Core reset after a configuration reset alone
     - The reload takes the register file as the configuration reset left
       it, so the channels leave reset with the default timings and refresh
       off, until software programs and applies its settings again.
     - none (Testbench and test plan, Not covered, C15)

Resets
------

Each reset pin passes a synchronizer in its own domain. Release follows the
domain's clock edges, and so does assertion at the DFI outputs, at the
AXI4 and AXI4-Lite readies and valids and at ``irq``, whose registers clear
synchronously.
Inside the core a register clears a path delay after the edge on which its
region's reset falls. Both clocks must run while either reset is asserted,
and a reset must last at least three cycles of its domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - state
     - both domains
     - core domain alone
     - configuration domain alone
   * - configuration-domain registers
     - Reset values. The AXI4-Lite port is held as given below.
     - Kept.
     - Reset values. The AXI4-Lite port is held as given below.
   * - core-domain registers (``DCMD``, ``MBIST_CTRL``, ``MBIST_STATUS``,
       error log and counters)
     - Reset values. The log is emptied.
     - Reset values. The log is emptied. Every access answers SLVERR with
       read data 0 until ``STATUS[8]`` clears.
     - Kept. A DRAM command that the core has already taken is carried out.
   * - the channels' copies of the settings
     - Reset values. Refresh is off.
     - Reloaded from the register file before the channels leave reset.
     - Kept, so traffic and refresh go on unchanged.
   * - AXI4 transactions in flight
     - Dropped without a response (Where requests meet, Resets against
       traffic).
     - Dropped without a response, as for both domains.
     - Not affected.
   * - pending ``APPLY``, and a ``DCMD`` write that the core has not taken
     - Cancelled.
     - A pending apply completes after the reset as usual. A ``DCMD`` write
       during the reset is refused with SLVERR.
     - Cancelled.

After a reset of both domains, refresh stays off until software has
initialized the DRAM and applied ``REF_EN`` (Registers, DRAM initialization).

After a core reset alone, refresh and timings resume as software last
applied them, without another apply. Note that the reload takes the register
file as it stands, so a timing field written but not yet applied takes effect
too.

A core reset is seen at the ports on these edges of ``clk``. Edges are
numbered from the channels' release, edge 1 being the fourth rising edge at
which ``rst_n`` is sampled high. What the DFI of each channel does in the same
time is given, with the same numbering, under DFI, Reset and initialization.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - second edge at which ``rst_n`` is low
     - Every AXI4 ready, ``axi_bvalid`` and ``axi_rvalid`` fall.
   * - third edge at which ``rst_n`` is low
     - Every DFI output takes its value in reset (DFI, Reset and
       initialization).
   * - 1
     - The channels leave reset, with their settings reloaded.
   * - 65
     - Every AXI4 ready rises.
   * - 65 or 66, with the phase of ``cfg_clk``
     - ``STATUS[8]`` clears.

A configuration reset alone is handled so that the core never sees a
half-reset register file. One ``cfg_clk`` cycle before the register file
clears, the bridge stops taking register accesses and loads. A configuration
reset is seen at the AXI4-Lite port on these edges of ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - edge of ``cfg_clk``
     - event
   * - second at which ``cfg_rst_n`` is sampled low
     - The bridge takes no more register accesses and no apply.
   * - third at which ``cfg_rst_n`` is sampled low
     - The register file clears. Every AXI4-Lite ready, ``axil_bvalid``,
       ``axil_rvalid`` and ``irq`` fall.
   * - fourth at which ``cfg_rst_n`` is sampled high
     - Every AXI4-Lite ready rises.

The DRAM keeps its contents through a core reset only while refresh stays
within the eight refreshes that the DRAM may postpone. A channel may already
owe eight when the reset comes, and this is guaranteed only for a core reset
shorter than about 900 core cycles at the default refresh interval. After
the reset the channel counts eight refreshes owed (DFI, Refresh).
