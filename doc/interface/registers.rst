Registers
---------

Software reaches the block through a 32-bit AXI4-Lite slave on ``cfg_clk``
with a 12-bit byte address. The register file sits in the configuration
domain. The DRAM command, MBIST, error log and counter registers have their
logic in the core domain and are reached through the register bridge, which
is also where the core keeps its own copies of the timing and refresh
settings. The channels never read the register file directly. They run on
those copies, which change only when software applies new settings.

The slave takes one write and one read at a time. A new write address or
write data is accepted only after the previous write's B handshake, and a
new read address only after the previous R handshake. When a write and a read
wait together they take turns. Address bits [1:0] are ignored. With no other
access waiting, a read or write raises ``RVALID`` or ``BVALID`` on the first
``cfg_clk`` edge after the port accepts the access for a register of the
configuration domain, and on the third for a register of the core domain. A
write is accepted with the later of its address and data.

.. list-table:: Access rules
   :header-rows: 1

   * - access
     - response
   * - read or write of an address not in the map below
     - SLVERR with read data 0. Nothing changes.
   * - write to a read-only register
     - OKAY. The write is ignored.
   * - read of a write-only register
     - OKAY with read data 0.
   * - any access to a core-domain register while ``STATUS[8]`` is set
     - SLVERR with read data 0. Nothing changes.
   * - write to ``DCMD`` while a DRAM command is busy
     - SLVERR. The write is ignored.
   * - write with some ``WSTRB`` bits low
     - ``CTRL``, ``TIMING0``, ``TIMING1``, ``REFRESH``, ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` take only the strobed bytes. The core-domain
       registers take the whole word whatever the strobes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset value
   * - ``0x000``
     - ``ID``
     - RO
     - configuration
     - ``0x4D434450``
   * - ``0x004``
     - ``CTRL``
     - RW
     - configuration
     - ``0x00000000``
   * - ``0x008``
     - ``STATUS``
     - RO
     - configuration
     - (live)
   * - ``0x010``
     - ``TIMING0``
     - RW
     - configuration
     - ``0x02090633``
   * - ``0x014``
     - ``TIMING1``
     - RW
     - configuration
     - ``0x02120A12``
   * - ``0x018``
     - ``REFRESH``
     - RW
     - configuration
     - ``0x00000410``
   * - ``0x020``
     - ``DCMD``
     - RW
     - core
     - ``0x00000000``
   * - ``0x030``
     - ``MBIST_CTRL``
     - WO
     - core
     - (reads 0)
   * - ``0x034``
     - ``MBIST_STATUS``
     - RO
     - core
     - ``0x00000000``
   * - ``0x040``
     - ``ERRLOG_STATUS``
     - RO
     - core
     - ``0x00000000``
   * - ``0x044``
     - ``ERRLOG_INFO``
     - RO
     - core
     - ``0x00000000``
   * - ``0x048``
     - ``ERRLOG_ADDR``
     - RO
     - core
     - ``0x00000000``
   * - ``0x04C``
     - ``ERRLOG_POP``
     - WO
     - core
     - (reads 0)
   * - ``0x050``
     - ``CORR_COUNT``
     - RO, write clears
     - core
     - ``0x00000000``
   * - ``0x054``
     - ``UNCORR_COUNT``
     - RO, write clears
     - core
     - ``0x00000000``
   * - ``0x060``
     - ``IRQ_STATUS``
     - RW1C
     - configuration
     - ``0x00000000``
   * - ``0x064``
     - ``IRQ_ENABLE``
     - RW
     - configuration
     - ``0x00000000``

Fields
~~~~~~

Bits not listed read 0 and ignore writes. Timing fields are in core cycles
of 7.5 ns.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ``CTRL``
     - [0]
     - ``REF_EN``
     - 0
     - Refresh enable. It takes effect on ``APPLY``.
   * - ``CTRL``
     - [1]
     - ``APPLY``
     - 0
     - Write 1 to have the core load its copies of ``TIMING0``,
       ``TIMING1``, ``REFRESH`` and ``REF_EN``. The bit reads 1 until the
       load has happened. Writing 0 has no effect.
   * - ``STATUS``
     - [3:0]
     - init complete
     - 0
     - ``dfiN_init_complete`` of channel N
   * - ``STATUS``
     - [7:4]
     - idle
     - 0
     - channel N idle
   * - ``STATUS``
     - [8]
     - core in reset
     - 1
     - The core domain is in reset, or has left it and its AXI4 ports are
       not yet ready.
   * - ``STATUS``
     - [9]
     - apply pending
     - 0
     - same as ``CTRL[1]``
   * - ``STATUS``
     - [10]
     - DRAM command busy
     - 0
     - same as ``DCMD[31]``
   * - ``TIMING0``
     - [3:0]
     - tRCD
     - 3
     -
   * - ``TIMING0``
     - [7:4]
     - tRP
     - 3
     -
   * - ``TIMING0``
     - [12:8]
     - tRAS
     - 6
     -
   * - ``TIMING0``
     - [20:16]
     - tRC
     - 9
     -
   * - ``TIMING0``
     - [27:24]
     - tRRD
     - 2
     -
   * - ``TIMING1``
     - [3:0]
     - tWR
     - 2
     -
   * - ``TIMING1``
     - [7:4]
     - tWTR
     - 1
     -
   * - ``TIMING1``
     - [13:8]
     - tRFC
     - 10
     -
   * - ``TIMING1``
     - [19:16]
     - tMRD
     - 2
     -
   * - ``TIMING1``
     - [23:20]
     - write latency
     - 1
     - WR command to ``dfiN_wrdata_en``
   * - ``TIMING1``
     - [27:24]
     - read enable latency
     - 2
     - RD command to ``dfiN_rddata_en``
   * - ``REFRESH``
     - [15:0]
     - refresh interval
     - 1040
     - core cycles from one due refresh to the next (7.8 us)
   * - ``DCMD``
     - [2:0]
     - kind
     - 0
     - 1 MRS, 2 EMRS, 3 PREA, 4 REF. Kinds 0 and 5 to 7 issue nothing.
   * - ``DCMD``
     - [5:4]
     - bank
     - 0
     - Read back as written. The channel always puts MRS on bank 0 and
       EMRS on bank 1.
   * - ``DCMD``
     - [11:8]
     - channel mask
     - 0
     - bit N selects channel N
   * - ``DCMD``
     - [28:16]
     - address
     - 0
     - mode register value for MRS and EMRS
   * - ``DCMD``
     - [31]
     - busy
     - 0
     - Read only. It is 1 until every selected channel has issued the
       command. A write that issues nothing (another kind, or an empty
       mask) leaves it at 0 and raises no interrupt.
   * - ``MBIST_CTRL``
     - [0]
     - start
     - \-
     - write 1 to start the channels in the mask
   * - ``MBIST_CTRL``
     - [1]
     - background
     - \-
     - 0 solid, 1 checkerboard, taken on every write
   * - ``MBIST_CTRL``
     - [11:8]
     - channel mask
     - \-
     - bit N selects channel N
   * - ``MBIST_STATUS``
     - [3:0]
     - busy
     - 0
     - channel N is running March C-
   * - ``MBIST_STATUS``
     - [7:4]
     - done
     - 0
     - Channel N finished a run. Cleared by the next start written for
       the channel, whether accepted or refused.
   * - ``MBIST_STATUS``
     - [11:8]
     - fail
     - 0
     - Channel N found a fault in its last run. Held until the channel
       accepts its next start.
   * - ``MBIST_STATUS``
     - [15:12]
     - refused
     - 0
     - Channel N refused its last start. Cleared by the next start written
       for the channel.
   * - ``MBIST_STATUS``
     - [31:16]
     - failing macro
     - 0
     - Four bits per channel, channel 0 in [19:16]. From the lowest bit
       they stand for WQ32, WQ16, RB32 and RB16. Held like fail.
   * - ``ERRLOG_STATUS``
     - [4:0]
     - entries
     - 0
     - entries held, 0 to 16
   * - ``ERRLOG_STATUS``
     - [8]
     - overflow
     - 0
     - An event was lost. Held until cleared through ``ERRLOG_POP[1]``.
   * - ``ERRLOG_INFO``
     - [2:0]
     - source
     - 0
     - Head entry. 0 to 3 is a channel, 4 the fold check of the AXI4
       port.
   * - ``ERRLOG_INFO``
     - [6:4]
     - kind
     - 0
     - Head entry. 0 write corrected, 1 write uncorrectable, 2 read
       corrected, 3 read uncorrectable, 4 merge corrected, 5 merge
       uncorrectable, 6 address fault.
   * - ``ERRLOG_INFO``
     - [31:16]
     - syndrome
     - 0
     - Head entry. Write events and address faults have the 7-bit SEC-DED
       syndrome in [22:16]. Read and merge events have the RS syndrome
       ``{S1, S0}``.
   * - ``ERRLOG_ADDR``
     - [27:0]
     - address
     - 0
     - Head entry. Byte address of the word, with bits [1:0] zero.
   * - ``ERRLOG_POP``
     - [0]
     - pop
     - \-
     - Write 1 to remove the head entry. No effect on an empty log.
   * - ``ERRLOG_POP``
     - [1]
     - clear overflow
     - \-
     - write 1 to clear ``ERRLOG_STATUS[8]``
   * - ``CORR_COUNT``
     - [15:0]
     - count
     - 0
     - Corrected events. Saturates at ``0xFFFF``.
   * - ``UNCORR_COUNT``
     - [15:0]
     - count
     - 0
     - Uncorrectable events and address faults, plus one for every cycle
       in which a channel dropped events. Saturates at ``0xFFFF``.
   * - ``IRQ_STATUS``
     - [0]
     - error logged
     - 0
     - set when an event enters the error log
   * - ``IRQ_STATUS``
     - [1]
     - log overflow
     - 0
     - set when an event is lost
   * - ``IRQ_STATUS``
     - [2]
     - MBIST done
     - 0
     - set when any channel finishes a run
   * - ``IRQ_STATUS``
     - [3]
     - DRAM command done
     - 0
     - set when ``DCMD[31]`` falls
   * - ``IRQ_ENABLE``
     - [3:0]
     - enables
     - 0
     - one per ``IRQ_STATUS`` bit

Applying settings
~~~~~~~~~~~~~~~~~

Writing ``TIMING0``, ``TIMING1``, ``REFRESH`` or ``REF_EN`` changes only the
register file. The channels run on the core's copies, one set shared by all
four, which are loaded from the register file in one core cycle when an apply
is carried out. The apply waits until all four channels report idle in the
same cycle, so a channel never sees a timing change in the middle of a
command.

Because the apply waits for all four channels at once, software should stop
its AXI4 traffic before applying. Otherwise the apply may wait for as long as
traffic keeps a channel busy. The load takes the register file as it stands
when it happens, so a second ``APPLY`` written while one is pending is simply
merged with it. For example, to change the refresh interval to 780 cycles
(5.85 us), software writes ``REFRESH = 780``, then ``CTRL = 0x3``, and polls
``CTRL`` until bit 1 reads 0.

DRAM initialization
~~~~~~~~~~~~~~~~~~~

The channels never start the DRAM themselves. After a reset of both domains
refresh is off, and each channel drives ``dfiN_init_start`` until its PHY
raises ``dfiN_init_complete``. Software then runs the DDR initialization
through ``DCMD``, waits for each command to finish (``DCMD[31]`` low, or
``IRQ_STATUS[3]``), and finally turns refresh on. The sequence below
initializes all four channels for CAS latency 2 and BL8.

.. list-table::
   :header-rows: 1

   * - step
     - write
     - command
   * - 1
     - poll ``STATUS[3:0]`` until ``0xF``
     - PHY initialization complete
   * - 2
     - ``DCMD = 0x00000F03``
     - PREA
   * - 3
     - ``DCMD = 0x00000F12``
     - EMRS, DLL enabled, normal drive
   * - 4
     - ``DCMD = 0x01230F01``
     - MRS, DLL reset, CL 2, sequential BL8
   * - 5
     - ``DCMD = 0x00000F03``
     - PREA
   * - 6
     - ``DCMD = 0x00000F04``, twice
     - REF, REF
   * - 7
     - ``DCMD = 0x00230F01``
     - MRS, CL 2, sequential BL8
   * - 8
     - ``CTRL = 0x3``, then poll ``CTRL[1]`` until 0
     - refresh on, settings applied

Software writes each step only after the previous command has finished. The
block does not
count the 200 cycles that the DDR part needs after the DLL reset of step 4
before its first read, so software must wait for them.

Error log
~~~~~~~~~

Every corrected or uncorrectable lane that a channel sees, and every address
fault found by the fold check of the AXI4 port, is an event. The log is a
FIFO of 16 entries. ``ERRLOG_INFO`` and ``ERRLOG_ADDR`` show the oldest entry
(all zero while the log is empty), and a write of 1 to ``ERRLOG_POP[0]``
removes it. An entry holds the source, the kind, the syndrome and the byte
address of the word. For a channel event the address is rebuilt from the
channel number, the burst address inside the channel and the lane. A read
error in lane 2 of burst ``0x12345`` in channel 1, for example, gives
``0x0048D158``. For an address fault the address is the beat's aligned
16-byte address.

Each channel reports at most one event a cycle. When its write converter, read
converter and merge find errors in the same cycle, it reports one of them and
drops the others. It reports the first uncorrectable event or, if there is
none, the first corrected event, taking the read converter first, then the
merge, then the write converter. The fold check and the four channels can thus
give five events in one cycle, and these enter the log in the order fold
check, channel 0, channel 1, channel 2, channel 3. Events of one source enter
the log in the order in which that source reports them. Events of different
sources enter in the order in which they reach the log, which need not be the
order of the AXI4 requests that caused them.

An event that finds the log full is dropped and sets the overflow bit
``ERRLOG_STATUS[8]``, and so does a cycle in which a channel dropped events.
An entry freed by a pop is available to events one cycle later.

The counters see every event, logged or not. A cycle in which a channel
dropped events counts as one uncorrectable event, because the kind of a
dropped event is not known. Note that a channel cycle with three events
therefore adds only one to ``UNCORR_COUNT`` for the two it dropped.

Interrupt
~~~~~~~~~

``irq`` is driven from a register on ``cfg_clk``. It is high one cycle after
any bit of ``IRQ_STATUS`` and the same bit of ``IRQ_ENABLE`` are both set.
``IRQ_STATUS`` bits are set by the events listed under Fields and cleared by
writing 1 to them. If an event and a clearing write fall in the same cycle,
the bit stays set. A write to ``IRQ_ENABLE`` takes effect one ``cfg_clk``
cycle after the port accepts it.
