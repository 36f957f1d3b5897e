DFI
---

Each channel drives its own DFI bus, ``dfiN_``, at a 1:1 clock ratio on
``clk``. Behind it the PHY runs one x16 and one x8 DDR-266 device. One 48-bit
stored word crosses the bus per cycle, and a BL8 burst is four words in four
consecutive cycles. Word ``k`` of a burst is lane ``k`` of the AXI beat.
Every DFI output is driven from a register, and ``dfiN_rddata`` and
``dfiN_rddata_valid`` go straight into a register.

The channel runs the DRAM with a closed page. Every burst is one ACT followed
by one RD or WR with auto-precharge, so a bank is open only between the ACT
and the column command of one burst. ACTs and column commands appear in the
same order, and the ACT of the next burst is normally issued while the data of
the one before is still on the bus. Software initializes the DRAM through the
registers (Registers, DRAM initialization).

Signals
~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - function
   * - ``dfiN_cs_n``, ``dfiN_ras_n``, ``dfiN_cas_n``, ``dfiN_we_n``
     - out
     - command, encoded as in the table below
   * - ``dfiN_bank[1:0]``, ``dfiN_address[12:0]``
     - out
     - bank and address of the command, held at their last value during
       DESELECT
   * - ``dfiN_cke``
     - out
     - clock enable, low in reset and until ``dfiN_init_complete`` has been
       seen, then high
   * - ``dfiN_wrdata[47:0]``, ``dfiN_wrdata_en``
     - out
     - write data, one word per cycle while ``dfiN_wrdata_en`` is high,
       each the stored word, ``{check1, check0, data[31:0]}``
   * - ``dfiN_rddata_en``
     - out
     - high for the four cycles in which the PHY is to capture a read burst
   * - ``dfiN_rddata[47:0]``, ``dfiN_rddata_valid``
     - in
     - read data from the PHY, one word per cycle in which
       ``dfiN_rddata_valid`` is high, each the stored word,
       ``{check1, check0, data[31:0]}``
   * - ``dfiN_init_start``
     - out
     - high from reset until ``dfiN_init_complete`` has been seen
   * - ``dfiN_init_complete``
     - in
     - PHY initialization done

Commands
~~~~~~~~

``dfiN_cs_n`` is low only in a cycle with a command, so the bus carries
DESELECT whenever it carries nothing else. NOP is not used. A burst address
``B`` inside the channel selects bank ``B[1:0]``, row ``B[21:9]`` and column
``{B[8:2], 3'b000}``, so a burst always starts on an eight-column boundary.

.. list-table::
   :header-rows: 1

   * - command
     - ``cs_n ras_n cas_n we_n``
     - ``bank``
     - ``address``
   * - DESELECT
     - 1 1 1 1
     - unchanged
     - unchanged
   * - ACT
     - 0 0 1 1
     - ``B[1:0]``
     - row ``B[21:9]``
   * - RD with auto-precharge
     - 0 1 0 1
     - ``B[1:0]``
     - ``{2'b00, 1'b1, B[8:2], 3'b000}``
   * - WR with auto-precharge
     - 0 1 0 0
     - ``B[1:0]``
     - ``{2'b00, 1'b1, B[8:2], 3'b000}``
   * - PREA (precharge all)
     - 0 0 1 0
     - 0
     - ``13'h0400`` (A10 high)
   * - REF
     - 0 0 0 1
     - 0
     - 0
   * - MRS
     - 0 0 0 0
     - 0
     - ``DCMD`` address field
   * - EMRS
     - 0 0 0 0
     - 1
     - ``DCMD`` address field

For example, a read of burst address ``22'h123456`` is an ACT to bank 2 with
address ``13'h091A``, followed by a RD to bank 2 with address ``13'h04A8``.

Timing
~~~~~~

All times are in ``clk`` cycles between the cycles in which the commands are
on the bus. The settings come from the core's copies of ``TIMING0``,
``TIMING1`` and ``REFRESH``, whose reset values are the DDR-266 defaults
(Registers, Fields). Every rule is a minimum unless it says exactly, and the
channel may leave more time.

.. list-table::
   :header-rows: 1

   * - parameter
     - rule at the DFI
   * - tRCD
     - from an ACT to the RD or WR of the same bank
   * - tRAS
     - from an ACT to the start of that bank's auto-precharge. The channel
       meets it by issuing the RD or WR no earlier than tRAS - 4 after the ACT.
   * - tRP
     - from the start of a bank's auto-precharge to its next ACT, and from a
       PREA to the next command
   * - tRC
     - from an ACT to the next ACT of the same bank
   * - tRRD
     - from an ACT to the next ACT of any bank
   * - tWR
     - from the cycle after the last word of a write burst to the start of
       its auto-precharge
   * - tWTR
     - from the cycle after the last word of a write burst to the next RD
   * - tRFC
     - from a REF to the next command
   * - tMRD
     - from an MRS or EMRS to the next command
   * - write latency (``wrlat``)
     - exactly, from a WR to the first cycle of ``dfiN_wrdata_en``
   * - read enable latency (``rdlat``)
     - exactly, from a RD to the first cycle of ``dfiN_rddata_en``
   * - refresh interval (tREFI)
     - from one due refresh to the next

Auto-precharge starts 4 cycles after a RD, and ``wrlat + 4 + tWR`` cycles
after a WR. Two column commands are at least 4 cycles apart, the length of
a burst on the bus. After a RD, the next WR comes at least
``rdlat + 5 - wrlat`` cycles later (and at least 4), so one idle cycle
separates the last ``dfiN_rddata_en`` from the first ``dfiN_wrdata_en``.
After a WR, the next RD comes at least ``wrlat + 4 + tWTR`` cycles later.
With the defaults both turnarounds are 6 cycles.

Write and read data
~~~~~~~~~~~~~~~~~~~

A WR in cycle ``t`` is followed by ``dfiN_wrdata_en`` high in cycles
``t + wrlat`` to ``t + wrlat + 3`` exactly, with words 0 to 3 of the burst on
``dfiN_wrdata`` in those cycles. A RD in cycle ``t`` is followed by
``dfiN_rddata_en`` high in cycles ``t + rdlat`` to ``t + rdlat + 3``. The PHY
must return the four words of each burst in order, one per cycle with
``dfiN_rddata_valid`` high, each at most 8 cycles after the cycle in which its
``dfiN_rddata_en`` was high. The words need not be in consecutive cycles, and
bursts return in the order of their RD commands. A word that arrives while
the channel holds no read is dropped. Any other word that no
``dfiN_rddata_en`` asked for is forbidden.

The table shows a short sequence with the defaults and a PHY that returns data
3 cycles after ``dfiN_rddata_en``. Three reads go to banks 2, 3 and 0, the
first at burst address ``22'h123456``, then two writes to banks 1 and 2 and
one more read to bank 3. Only the cycles with a command are listed.

.. list-table::
   :header-rows: 1

   * - cycle
     - command
     - data bus
   * - 0
     - ACT bank 2, row ``091A``
     -
   * - 2
     - ACT bank 3
     -
   * - 3
     - RD bank 2, address ``04A8``
     - ``rddata_en`` 5 to 8, ``rddata_valid`` 8 to 11
   * - 4
     - ACT bank 0
     -
   * - 6
     - ACT bank 1
     -
   * - 7
     - RD bank 3
     - ``rddata_en`` 9 to 12
   * - 10
     - ACT bank 2
     -
   * - 11
     - RD bank 0
     - ``rddata_en`` 13 to 16
   * - 14
     - ACT bank 3
     -
   * - 17
     - WR bank 1, after the read to write turnaround
     - idle in 17, ``wrdata_en`` 18 to 21
   * - 21
     - WR bank 2
     - ``wrdata_en`` 22 to 25
   * - 27
     - RD bank 3, after the write to read turnaround
     - ``rddata_en`` 29 to 32

A stream of reads alone, or of writes alone, whose bursts visit the four banks
in turn keeps ``dfiN_rddata_en`` (or ``dfiN_wrdata_en``) high in every cycle
between refreshes, because with the defaults a bank is free again well within
the 16 cycles before the stream comes back to it. Bursts that hit the same
bank back to back are spaced by tRC or by the write recovery, and each change
of direction costs one turnaround.

Refresh
~~~~~~~

While refresh is enabled (``REF_EN`` in the core's copy), a refresh falls due
every tREFI cycles, and the channel counts the refreshes that are due and not
yet issued. While at least one is owed and no burst waits in the formatter,
the owed refreshes go out back to back, tRFC apart. Once eight are owed, the
channel opens no more banks, lets the bursts it has already activated finish,
and issues REF as soon as every bank has precharged.

Refresh is therefore postponed while traffic flows, never by more than eight
intervals, and under sustained traffic a REF follows every due refresh once
eight are owed. The longest time between two REF commands is eight intervals
plus the drain of the open banks, well within nine. Every REF is issued with
all banks precharged (tRP and tRC met) and is followed by tRFC without any
other command. With ``REF_EN`` off, the channel issues no REF of its own. A
REF written by software through ``DCMD`` does not change the count. A changed
tREFI takes effect from the next due refresh.

A reset returns the count to eight owed refreshes, because a reset may have
cut short a run of postponed refreshes and the channel cannot know how many.
As soon as refresh is enabled after a reset, one REF therefore goes out before
any bank is opened, and the other seven follow by the rules above (back to
back, tRFC apart, if no traffic comes). After a reset of both domains this
happens when software first applies ``REF_EN``. After a core reset alone it
happens right after the channel's PREA, since the core's copy of ``REF_EN`` is
restored.

Software commands
~~~~~~~~~~~~~~~~~

A DRAM command written to ``DCMD`` reaches the channel as a request. The
channel then opens no more banks, lets the bursts it has already activated
finish, waits until every bank has precharged and any tRFC, tMRD or tRP of an
earlier command has passed, and issues the command once. Bursts that were
accepted but not yet activated wait and follow the command, each in its turn.
If eight refreshes are owed at the same time, the REF goes first. The command
is followed by tMRD (MRS, EMRS), tRP (PREA) or tRFC (REF) before the next
command.

Reset and initialization
~~~~~~~~~~~~~~~~~~~~~~~~

While the core domain is in reset the DFI outputs hold these values. They
take them on the third edge at which ``rst_n`` is sampled low, and change only
on clock edges. ``dfiN_wrdata`` takes its value one edge later if the channel
was idle.

.. list-table::
   :header-rows: 1

   * - output
     - value in reset
   * - ``dfiN_cs_n``, ``dfiN_ras_n``, ``dfiN_cas_n``, ``dfiN_we_n``
     - DESELECT (1 1 1 1)
   * - ``dfiN_address``, ``dfiN_bank``, ``dfiN_wrdata``
     - 0
   * - ``dfiN_cke``, ``dfiN_wrdata_en``, ``dfiN_rddata_en``
     - 0
   * - ``dfiN_init_start``
     - 1

Edges of ``clk`` are numbered from the channel's release as under Resets, edge
1 being the first edge at which the channel is out of reset.

``dfiN_init_start`` stays high until ``dfiN_init_complete`` is seen. If
``dfiN_init_complete`` is high at edge ``n``, ``dfiN_init_start`` falls and
``dfiN_cke`` rises at edge ``n + 1``. After a core reset alone the PHY keeps
``dfiN_init_complete`` high, so ``dfiN_cke`` rises again at edge 2.

For 64 edges after the release (edges 1 to 64) the channel ignores
``dfiN_rddata_valid``. A burst that was in flight when the reset came may
therefore still return, as long as its last word arrives within that window.
The first command after any reset is PREA, which closes a bank that a reset
between an ACT and its column command left open. It is driven from edge 66,
or from the edge after ``dfiN_cke`` rises if that is later. The channel takes
bursts and DRAM commands from that edge on, and its first ACT comes at least
tRP after the PREA. A write burst cut by a reset stops ``dfiN_wrdata_en`` at
once, and the contents of that burst in the DRAM are undefined.
