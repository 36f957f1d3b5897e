MCDP interface specification
============================

The MCDP is the datapath of a four-channel DRAM controller. It takes 128-bit
AXI4 traffic whose data carries SEC-DED checks with the address folded in, and
stores it in four DDR-266 channels in a Reed-Solomon code. This document
specifies what is seen at its ports and registers, fully enough to verify the
block from. The plan in :doc:`plan` explains how it is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 133.3 MHz (7.5 ns); every AXI4 and DFI port is timed on it
   * - ``cfg_clk``
     - configuration clock, 66.7 MHz (15 ns), synchronous with ``clk``; its
       rising edges coincide with every other rising edge of ``clk``; the
       AXI4-Lite ports, ``irq`` and ``cfg_rst_n`` are timed on it
   * - ``rst_n``
     - core-domain reset, active low
   * - ``cfg_rst_n``
     - configuration-domain reset, active low

Both resets may be asserted at any time. Each is taken into its own domain by a
synchronizer, and the domain's registers are reset and released on that
domain's clock edges. Both clocks must run while a reset is asserted, for at
least three cycles of the domain's clock.

A reset of both domains returns every register to its reset value. Refresh is
then off until software has initialized the DRAM and applied ``REF_EN``.

A reset of the core domain alone drops every transaction in flight without a
response. Every AXI4 ready stays low while it lasts and for 64 core cycles after
it ends, while each channel ignores returning read data and then precharges
all banks. In that time the core-side copies of the timing and refresh
settings are reloaded from the register file, so refresh and timings resume as
software last applied them. While the core domain is in reset, the registers
whose logic is in the core domain (``DCMD``, ``MBIST_CTRL``, ``MBIST_STATUS``,
the error log and both error counters) answer SLVERR, and their reads return 0.
DRAM contents survive if the core reset is shorter than the refresh time that
the DRAM can postpone (eight refresh intervals).

A reset of the configuration domain alone returns the register file to its
reset values and holds every AXI4-Lite ready low while it lasts. The core keeps
its copies of the settings, so traffic and refresh go on unchanged. A pending
apply or DRAM command that has not yet reached the channels is cancelled.

Port list
---------

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - content
   * - ``axi_aw*``: ``awid[3:0]``, ``awaddr[27:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awvalid``, ``awready``
     - in, ready out
     - ``clk``
     - AXI4 write address
   * - ``axi_w*``: ``wdata[127:0]``, ``wstrb[15:0]``, ``wuser[27:0]``,
       ``wlast``, ``wvalid``, ``wready``
     - in, ready out
     - ``clk``
     - AXI4 write data, seven check bits per 32-bit lane in ``wuser``
   * - ``axi_b*``: ``bid[3:0]``, ``bresp[1:0]``, ``bvalid``, ``bready``
     - out, ready in
     - ``clk``
     - AXI4 write response
   * - ``axi_ar*``: as ``axi_aw*``
     - in, ready out
     - ``clk``
     - AXI4 read address
   * - ``axi_r*``: ``rid[3:0]``, ``rdata[127:0]``, ``ruser[27:0]``,
       ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
     - out, ready in
     - ``clk``
     - AXI4 read data, seven check bits per lane in ``ruser``
   * - ``axil_*``: write address ``[11:0]``, write data ``[31:0]`` with
       ``wstrb[3:0]``, ``bresp``, read address ``[11:0]``, ``rdata[31:0]``,
       ``rresp``, each with valid and ready
     - AXI4-Lite slave
     - ``cfg_clk``
     - registers
   * - ``irq``
     - out
     - ``cfg_clk``
     - interrupt, active high, from a register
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
     - test; ``test_mode`` low and ``scan_en`` low in functional use

Codes
-----

Inside the AXI4 port, each 32-bit lane carries a (39,32) SEC-DED code whose
checks include the lane's word address (byte address bits [27:2]). Lane ``k``
of a beat is ``data[32k+31:32k]`` with checks ``user[7k+6:7k]``. Check bit
``r`` is the parity of the data bits and address bits marked in row ``r`` of
the matrix below. Data columns have weight three, check columns weight one,
and address columns even weight. The XOR of the address columns over any run
of consecutive address bits is nonzero, so an address that is wrong in any
such run (as a carry produces) gives a nonzero even syndrome and is never
taken for a correctable error.

The syndrome of a lane is the XOR of its received checks and the checks
recomputed from its data and address. Zero is clean. A syndrome equal to a
data column flips that data bit, and a one-hot syndrome flips a check bit.
Any other syndrome is uncorrectable. The SEC-DED poison pattern is the
encoded word with its checks XORed with ``7'h7f``. Its syndrome is odd and is
no column's, so it decodes as uncorrectable, and it stays uncorrectable with
one more bit flipped.

In the DRAM each word is a Reed-Solomon code over GF(2^8) (field polynomial
x^8 + x^4 + x^3 + x^2 + 1, primitive element alpha = 2) with two check bytes.
A stored word is 48 bits: ``data[31:0]`` on the x16 device over both edges and
``{check1, check0}`` on the x8 device. Data byte ``k`` is symbol ``k+2``, and
check bytes 0 and 1 are symbols 0 and 1. The generator polynomial is
(x + 1)(x + alpha) = x^2 + 3x + 2, and the code is systematic. The syndromes
are S0, the XOR of all six symbols, and S1, the sum of symbol ``i`` times
alpha^i. Both zero is clean. S0 nonzero and S1 = S0 alpha^i for one ``i`` in 0
to 5 is a single-symbol error of value S0 at symbol ``i``, which is corrected.
Anything else is uncorrectable. The RS poison pattern XORs both check bytes
with ``8'hff``, which gives S0 = 0 and S1 nonzero. Note that the code has
distance 3, so some double-symbol errors, and some poisoned words with one
more symbol in error, are miscorrected into valid words.

.. include:: codes.rst

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read after a write to the same bytes, the read accepted after the
       write's B was issued
     - the read returns the write's data, also after a partial write's merge
   * - two writes to the same bytes
     - they take effect in AW order, whatever their IDs
   * - partial write, then full write, then partial write to one burst
     - the DRAM ends with the full write and the second partial write's
       bytes on top
   * - partial write, then read of the same burst
     - the read waits for the merged write and returns the merged data
   * - two partial writes to one burst before the first has merged
     - the second joins the first's merge entry; strobed bytes of the later
       write win
   * - read and write to the same burst with no B between them
     - order free: the read returns the whole burst either before or after
       the write
   * - B responses
     - in AW acceptance order, each once every beat of its burst has been
       accepted by its channel
   * - R beats
     - in AR acceptance order across all IDs
   * - DRAM command written during traffic
     - issued on each selected channel between two bursts, with all banks
       closed; traffic before and after it keeps its order
   * - MBIST start during traffic
     - refused on each selected channel that is not quiet (``MBIST_STATUS``
       refused bit); a quiet channel runs and holds its requests until done
   * - timing or refresh register written during traffic
     - no effect until ``APPLY``; the apply waits until every channel is idle
   * - error events when the log is full
     - dropped from the log and flagged as overflow; the counters still count
       them

.. include:: interface/axi.rst

.. include:: interface/registers.rst

.. include:: interface/dfi.rst

.. include:: interface/mbist.rst
