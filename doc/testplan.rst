Testbench and test plan
=======================

The top-level testbench, ``mcdp_tb``, drives ``mcdp_top`` only at its ports
and judges every response against a reference model written from
:doc:`interface`. It is built with ``verilator --binary --timing`` and each
run is picked with ``+test=NAME``. A run passes when its last line is ``BENCH
PASS``. Any mismatch prints ``BENCH FAIL`` with the cycle and the reason, and
after eight mismatches the run stops.

Structure
---------

.. list-table::
   :header-rows: 1

   * - part
     - file
     - job
   * - reference model
     - ``tb/mcdp_ref_pkg.sv``
     - SEC-DED encode and decode with the address fold, the fold rule, RS
       encode and single-symbol decode over GF(2^8), both poison patterns,
       the merge by linearity with the poison rule, the interleave and AXI4
       beat addresses, and a memory of 32-bit words as the DRAM should hold
       them
   * - AXI4 master
     - ``tb/mcdp_axi_master.sv``
     - request queues, the expected B and R of every request, taken from the
       model when the request is queued, and checked in AW and AR order
   * - AXI4-Lite master
     - ``tb/mcdp_axi_lite_master.sv``
     - one register access at a time on ``cfg_clk``
   * - DRAM channels
     - ``tb/mcdp_phy_model.sv``
     - four instances, PHY and DDR-266 devices with timing checks against
       the timings last applied, DESELECT checks between commands, refresh
       starvation check and backdoor access
   * - bench
     - ``tb/mcdp_tb.sv``, ``tb/mcdp_tb_pkg.sv``
     - clocks, resets, DFI monitor, traffic, runs, watchdog and verdict

The model works at the AXI level. Each 32-bit word holds the 48-bit RS word
that the DRAM should store, whether its state is known, and whether its data
is known. A write lost to a core reset makes its words unknown, and a lane
that a merge poisons with both old and new bytes keeps its state but not a
defined value, so only the state and the poison pattern of ``RUSER`` are
checked there. The model's code functions are written from the
specification, not copied from the RTL package. At the start of every run
they are compared with the generated constants and ``mcdp_pkg`` on random
words, and the run fails if they disagree.

The bench reads a block only when no write to it lacks its B and writes a
block only when no read of it is outstanding, so every expected read value
is defined. The cases that race a read against a write on purpose accept
the whole burst from before or after the write, as the specification
allows. A DRAM check compares the stored words with the model once
``STATUS`` shows every channel idle, because a B only says that the channel
has taken the write.

Clocks and resets
-----------------

``clk`` runs at ``+period_ns`` (7.5 ns unless given), and ``cfg_clk``
toggles on every rising edge of ``clk``, so it rises with every other one.
Both resets start high and then fall, so that every asynchronous reset sees
an edge from any starting state. The channels' reset is not a pin, though.
It is the bridge's ``released`` register, and in a gate-level run from
random state that register and ``reloading`` can both start at 0. The
channels' reset is then low from time zero and never falls, and a simulator
never clears the registers behind a gate that stays closed during reset (the
MBIST read and write enables, for example), while silicon would, since the
reset pins act on their level. So ``test_mode`` is high from time zero until
8 cycles into the first reset, which hands the core reset to the pin until
every synchronizer holds zeros. The release then takes the functional path.
The DRAM channel models get their clock once the reset has reached the
design, because the DFI outputs mean nothing before that. Every run then
initializes the DRAM with the DRAM command sequence of :doc:`interface`
(Registers, DRAM initialization), waits 200 cycles for the DLL and applies
``REF_EN``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - drives
     - checks
   * - ``workload``
     - Full load first: long phases on all channels for 8 refresh intervals,
       then a 4,160-cycle window. A write phase of 256 beats (64 a channel)
       opens with 16 INCR4 bursts whose every beat is partial, then 12 full
       INCR16 bursts, and a read phase of 16 INCR16 reads follows. Writes go
       through one half of a 4,096-block region and reads through the other.
       Then 4,000 cycles of the fixed mix: writes and reads alternate one for
       one, one write in four is partial (random strobes or a 32-bit INCR
       inside one block), full writes and reads are INCR bursts of 1, 2 or 4
       beats, and only the readies hold the master back. Then 16 single
       reads
     - every B and R beat; DRAM contents. Prints the full-load window as
       ``FIGURE full_load_from_ns`` and ``full_load_to_ns``, the lowest
       channel's data-bus occupancy in it as ``full_load_occupancy_pct``,
       and the W and R beats per 1,000 cycles in it as
       ``full_load_beats_per_kcycle``, with each channel's RD, WR, REF,
       turnarounds and idle cycles. Fails a channel with fewer than 4 REF
       in the window. Prints ``FIGURE
       mixed_beats_per_kcycle`` (W and R beats per 1,000 cycles over the last
       3,600 cycles of the mix) and ``FIGURE read_latency_cycles``, the
       largest latency from the first ``dfiN_rddata_valid`` of a burst to the
       first ``axi_rvalid`` of its beat, counted only for beats that were the
       oldest outstanding beat when their data returned (nothing ahead of
       them held R); fails above 12
   * - ``stream``
     - full-strobe INCR16 writes to consecutive addresses on all channels
       for 8 refresh intervals, then a 4,160-cycle window
     - prints ``FIGURE stream_beats_per_kcycle`` (W beats per 1,000 cycles
       in the window) and fails below 970; at least 3 REF per channel in the
       window; spot reads and DRAM contents
   * - ``read_stream``
     - 2,048 blocks written by INCR16 writes, then INCR16 reads of
       consecutive addresses on all channels for 8 refresh intervals, then a
       4,160-cycle window
     - every R beat (data, ``RUSER``, ``RRESP``, ``RID``, ``RLAST`` and
       order); prints ``FIGURE read_stream_beats_per_kcycle`` (R beats per
       1,000 cycles in the window) and fails below 970; at least 3 REF and no
       WR per channel in the window
   * - ``merge``
     - 256 partial beats to distinct blocks; old words placed by backdoor
     - every strobe pattern of every lane against every pair of old state
       (clean, correctable, uncorrectable, RS poison) and new state (clean,
       correctable, double-bit, SEC-DED poison); read back, DRAM contents
       (exact for clean words), BRESP, and the error counters (their sum is
       exact, since events lost in a channel count as uncorrectable)
   * - ``errors``
     - single-bit SEC-DED errors on each of the 39 bit positions, double-bit
       errors, RS single-symbol errors on each of the 6 symbols and
       double-symbol errors in the DRAM, a one-shot read-path fault, AW
       address bits 4 to 27 flipped, cases S4 and S5
     - BRESP, RDATA, RUSER and RRESP of every beat; every error log entry
       (source, kind, address, syndrome) and that the log empties; DRAM
       contents after address faults
   * - ``ordering``
     - directed hazard cases, listed below
     - data of every read, B order, no hang (watchdog), DRAM contents;
       prints the cycles of each O4 burst; the error log and counters after
       the join race
   * - ``core_reset``
     - a 64-cycle and a 3-cycle core reset in mid-traffic; the short one
       takes effect after the read enables of an RD on channel 1 and ends
       before its data, which the PHY holds back to the end of its latency,
       so that the data returns in the quiet window
     - no AXI4 ready and no response from 3 cycles after assertion to 64
       cycles after release; the read and write presented during the reset
       are taken in the first cycle after it; core registers answer SLVERR
       with 0 during the reset, ``STATUS[8]`` set, the others as applied;
       settled data reads back on every channel; refresh at the applied
       interval afterwards; ``REF_EN`` and the timings still read as applied
   * - ``cfg_reset``
     - applies tRCD 4 and a 400-cycle refresh; under traffic writes tRCD 6,
       refresh 700 and ``APPLY``, a DRAM command, then a configuration reset
       with a register read waiting through it; then the timing cases below
     - AXI4-Lite readies low during the reset; the waiting read is taken
       within 16 cycles of the release and returns ``ID``; registers read
       their reset values; traffic goes on with every response correct; the
       shortest ACT to RD or WR stays at 4 cycles; REF every 400 cycles when
       idle; the DRAM command reached every channel or none
   * - ``mbist``
     - a start on all channels in traffic, then solid and checkerboard runs
       on quiet channels, a 16-cycle core reset 600 cycles into a run on all
       channels, then a run on channel 2 with reads waiting, then starts
       behind the last write of a stream (MBIST behind a write, below)
     - refusal in traffic (a channel that happened to be quiet may start
       instead, and no traffic is lost); done, no fail, no refusal; the MBIST
       done interrupt; ``MBIST_STATUS`` all zero after the reset and a new
       run passes; held reads complete afterwards; a start behind a write
       refused or run after it; DRAM contents intact
   * - ``registers``
     - every register after reset, unmapped addresses, all fields, byte
       strobes, the initialization, a DRAM command while busy, the error log
       and interrupts
     - reset values, field masks, SLVERR cases, DCMD read-back, busy refusal
       (a 63-cycle tRFC holds an MRS behind a REF), a DCMD write retried
       from inside a core reset and refused until the core takes accesses,
       then exactly one MRS per selected channel, at both phases of the 2:1
       marker, log order and overflow with 20 events, counters and their
       clearing, ``irq``
   * - ``idle``
     - nothing after initialization, 4,200 cycles. Then, each after 200
       idle cycles: a lone read and a lone write on each channel, 16 reads
       and 16 writes to channel 0 queued at once, and a core reset alone
       followed by a read on each channel
     - no ACT, RD, WR or data on any channel in the 4,200 cycles; 3 to 5 REF
       per channel, the last two 1,040 cycles apart within 4; every response
       and the DRAM contents afterwards; the readies and the requests
       waiting through the reset as in ``core_reset``
   * - ``one_channel``
     - the full load's phases on channel 0 alone, in single-beat requests (a
       phase is 64 beats, the first 16 writes partial), for 8 refresh
       intervals, then a 4,160-cycle window
     - every response; no ACT, RD, WR or data on channels 1 to 3; DRAM
       contents; prints ``FIGURE one_channel_from_ns``, ``one_channel_to_ns``,
       ``one_channel_occupancy_pct`` and ``one_channel_beats_per_kcycle`` and
       fails on fewer than 4 REF as ``workload`` does for full load

Every run also fails on an ``$error`` of a DRAM channel model (DDR timing,
bus collisions, refresh starvation, commands before initialization, a cycle
without a command that is not DESELECT or changes bank or address), on any
B or R beat that comes out of order or with nothing outstanding, on a
``STATUS`` read that shows a channel idle before the PREA that follows a
reset (reads accepted 12 cycles or more after ``rst_n`` falls), on a first
command after a core reset that is not a PREA of every bank, on a run
that exceeds 60,000 cycles, and on 6,000 cycles without any AXI4 handshake
while requests are outstanding.

Directed cases
--------------

The review findings and the cases of the second reading are those of
:doc:`design_review`. M1 to M8 are the counterexamples of the Murphi models
(Murphi models of the channel, section Counterexamples).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - covers
     - run
     - case
   * - O1, M4
     - ``ordering``
     - 40 writes back up channel 0, a read of X is queued behind them, then
       a partial write to X; the read returns X from before or after the
       write, and nothing hangs
   * - O2, L1
     - ``ordering``
     - 20 rounds of partial, full, partial on one burst (each full write
       closes the entries, so every partial opens a new one), 20 partials
       to other bursts and 80 full writes, all on channel 0 at once, so that
       the write queue fills and every merge entry is busy
   * - O3
     - ``ordering``
     - after 96 full writes back up channel 0, AWID 3 writes channel 0 and
       then channel 1; the second carries an uncorrectable lane, so a B out
       of AW order shows as a wrong BRESP
   * - O4
     - ``ordering``
     - four 32-bit INCR16 writes, four partial beats per channel burst,
       cycles from AW to B printed
   * - O5
     - ``ordering``
     - the read of the held write to channel 0 is queued in the cycle its B
       arrives, behind the full queue, and returns the new data
   * - L2
     - ``merge``, ``errors``
     - poison rule over all strobe patterns with poisoned old and new
       words; address faults write nothing
   * - L3
     - ``core_reset``
     - read in flight at a short reset, its data returning after release;
       reads of channel 1 after the reset return settled data
   * - L4
     - ``mbist``
     - start refused in traffic, data intact; SRAM wrapper assertions run
       in every run
   * - L5, S6
     - ``cfg_reset``
     - configuration reset during a pending apply: old tRCD and refresh
       interval kept, no mix of old and new
   * - B4
     - ``registers``
     - DCMD after core resets released on each parity of ``cfg_clk``, one
       MRS per selected channel each time
   * - S1, M3
     - ``ordering``
     - P1, W, P2 to one burst back to back, P1's old data held 5 cycles;
       the DRAM ends as W with P2's bytes. The case is repeated after 1 to 7
       partial writes to other bursts of the channel, whose old data is held
       12 cycles, so that P1 opens each merge entry in turn
   * - S2, M2
     - ``ordering``
     - partial write, its B, then a read while the merge waits for old data
       held 5 cycles; the read returns the merged burst
   * - S3
     - ``core_reset``
     - refresh every 300 cycles after both core resets, the registers read
       as applied
   * - S4
     - ``errors``
     - a 4-byte write with one flipped bit in its only strobed lane is
       corrected and written; a beat with the SEC-DED poison pattern on all
       four lanes is stored poisoned and reads SLVERR
   * - S5
     - ``errors``
     - INCR16 with AW bit 4 flipped: all 16 beats are address faults, and
       both the intended and the faulty blocks keep their contents
   * - M1
     - ``ordering``
     - read, partial P2, its B, read R3, then partial P4 once R3 is
       accepted; R3 returns the burst before or after P4, and the DRAM
       ends with both partial writes
   * - M5
     - ``ordering``
     - a full write whose W beat is held 24 cycles after its AW
   * - M6, M8
     - ``ordering``
     - P1 opens an entry with part of lane 1 strobed and SEC-DED poisoned,
       and P2 joins it with its W beat held 0 to 23 cycles, sweeping its
       arrival across the return of the old data; P2 strobes lane 1 whole,
       which clears the poison, and part of lane 2, whose old word is
       poisoned; old lane 3 is correctable
   * - M7
     - ``ordering``
     - a read issued 0 to 23 cycles after a partial write's B, sweeping the
       cycle in which the merged write leaves
   * - join race
     - ``ordering``
     - P1 strobes lane 1, and P2 joins its entry with the W beat held 0 to
       23 cycles, once with all-zero data and old words and once with
       random ones. P2 strobes lane 0 whole and lane 3 without its top
       byte. At one delay P2's lane 0 enters the merge just before the old
       word 0, and at another the old word 3 just before P2's lane 3, so
       the merge takes entry bytes from a word it is writing in that
       cycle. Every read and the DRAM contents are checked, and the error
       log and both counters must match the model, because a wrong stored
       check byte reads back as a corrected error with the right data
   * - AXI4 bursts
     - ``ordering``, ``workload``
     - WRAP4 from the middle of its window, FIXED with two beats, narrow
       INCR, unaligned and multi-beat INCR
   * - timings
     - ``cfg_reset``
     - once idle, slow timings are applied (tRCD 4, tRP 4, tRAS 12, tRC 20,
       tRRD 3, tWR 3, tWTR 2, tRFC 16, tMRD 3, both DFI latencies 15) and
       the PHY returns every word 8 cycles after its read enable: eight
       writes and then eight reads to bank 0 of channel 2, which follow each
       other at tRC, eight lone reads on channel 1 and 1,000 cycles of the
       mix. Then the default DDR timings with both latencies at 15: 48 writes
       and 48 reads on channel 0, which keep 8 reads in flight, the mix, and
       INCR16 reads of the whole range. The DRAM models check the applied
       timings, and every response and the DRAM contents are checked
   * - C3, C9
     - ``idle``
     - wake from 200 idle cycles with every gate of the ports and partitions
       closed: one read and one write per channel, then 16 reads and 16
       writes to channel 0 at once; a core reset alone after 200 idle
       cycles, with a read and a write waiting through it, the readies at
       the end of the quiet window and a PREA of every bank as each
       channel's first command
   * - C5
     - ``idle``, ``core_reset``, ``cfg_reset``
     - refresh spacing at the default 1,040 cycles (low four bits zero),
       at 300 and at 400 cycles
   * - C13
     - ``registers``
     - DCMD retried from inside a core reset released at each parity of
       ``cfg_clk``: refused until the core takes accesses, then one MRS per
       selected channel
   * - MBIST reset
     - ``mbist``
     - a core reset aborts a run on all channels, the results read 0 after
       it and a new run passes (Memory BIST, Reset during a run)
   * - MBIST behind a write
     - ``mbist``
     - with the write latency and tWR at 15 and tRFC at 63, a software REF
       holds channel 1 while 16 full writes queue up, so that all 16 hold a
       write queue slot at once. The last one goes to the bank of the one
       before and waits out its write recovery, so for about 35 cycles the
       write queue is all that holds the channel busy. A start is sent into
       that time at three delays after the WR before it. The channel must
       refuse it, or else run after the write has left, and the DRAM must
       hold every write
   * - streams meet
     - ``ordering``
     - on each channel and at four phases, a read behind a stream of 48 full
       writes, then a partial write inside a stream of 48 reads of the same
       bursts; at least one command of the stream must follow the lone RD,
       or the merged WR, on the bus, and the DRAM contents are checked
   * - stream beside
     - ``ordering``
     - on each channel, after a lone read, a full write while 48 single
       reads stream to the next channel. The shared read generator holds a
       beat of the stream all along, so the port waits for a read of its own
       only up to its wait limit. At least 16 RD of the stream, more than
       the other channel can hold queued, must follow the WR on the bus.
       With the port's wait counter held at 0 the write waits for the
       stream's end and the case fails with 12

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
   * - ``read_latency_cycles``
     - ``workload``
     - at most 12
   * - ``stream_beats_per_kcycle``
     - ``stream``
     - at least 970, the run fails below
   * - ``read_stream_beats_per_kcycle``
     - ``read_stream``
     - at least 970, the run fails below
   * - ``full_load_occupancy_pct``
     - ``workload``
     - at least 95.4, a sign-off goal of the top
   * - ``full_load_beats_per_kcycle``
     - ``workload``
     - at least 848, a sign-off goal of the top
   * - ``one_channel_occupancy_pct``
     - ``one_channel``
     - at least 95.4, a sign-off goal of the top
   * - ``one_channel_beats_per_kcycle``
     - ``one_channel``
     - at least 212, a sign-off goal of the top
   * - ``mixed_beats_per_kcycle``
     - ``workload``
     - none, it records the efficiency of short alternating bursts

Not covered
-----------

The bench cannot force a fault inside an SRAM macro, so an MBIST run that
finds a fault is not exercised. The error counters are not driven to their
saturation at ``0xFFFF``. Scan is held low, and ``test_mode`` is low once
the first reset has reached the design, so scan capture and the clock gates'
test enable in it (design review, C6) are never exercised. The bench has no
delays. Where a reset's assertion reaches the DFI pins, the AXI4 and
AXI4-Lite readies and valids and ``irq`` is timed by the flat timing check
instead (C10), and inside the core it is not checked. No run applies a core reset after a configuration reset alone
(C15). The merge run checks the counters by
their sum, not by kind, because events that meet in one cycle inside a
channel are counted without their kind.

The request port's and the formatter's pass limits (16 writes, 4 reads, 16
reads at the tail of a read stream and 8 bursts) are seen only in part.
``ordering`` (streams meet) fails when a limit is removed, but it checks
only that one command of the stream follows the lone request, so a limit
raised (16 to 40, say) would pass. Its read streams are single-beat ARs that
keep arriving, so the tail bound of 16 applies only to the last few reads
there, and no run checks how long a write waits behind the tail of a stream
of long bursts. The full-load figures, which are sign-off goals, are what
show the port's changes of ``ca5aae2`` at work. On the RTL bench full load
fell to 92.5% without the tail bound and to 91.8% when the port waited only
for a beat of its own channel, and with a wait of four cycles instead of
eight it gave 95.9% and 848 beats, at the goal. No
run holds ``rready`` or ``bready`` low, although the AXI4 master can, so
the order queue is never full while a read waits at a port.

Among the project's own checks, the power check's comparison of the top's
and the partitions' groups with the block's own figures (within 0.1%) has
no bad input in tests/cases, so it has not been seen to fail.

The GDS antenna check (``make check-antenna-gds``) names a failing gate by
its place alone, since the GDS holds no net names. Its case in tests/cases
is one gate on a Metal2 wire with one diode, joined through Metal3 (must
fail) or by Via1 (must pass). It has no case of a gate inside an SRAM or a
partition, nor of a failure on a via rule.

These outcomes of :doc:`interface` (Where requests meet) have no run that
checks them. They could each be reached from the ports.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - outcome
     - what the bench does instead
   * - a read and a write to one burst whose AR and AW are accepted in the
       same cycle
     - Every race of ``ordering`` issues the read and the write in
       different cycles, and traffic never reads a block with a write
       outstanding.
   * - settings written while an apply is pending
     - The bench applies only with ``CTRL[1]`` at 0. ``cfg_reset`` leaves an
       apply pending and cancels it by the reset.
   * - a ``CTRL`` write with ``APPLY`` on the load edge of a pending apply
     - ``registers`` has the apply race: an MRS held behind a refresh keeps an
       apply pending, a calibration pass finds the load edge from the MRS
       on the DFI, and a ``CTRL`` write with ``APPLY`` and ``REF_EN`` 1 is
       taken one edge before the load edge, on it and one edge after it,
       with refresh off and no ``REF`` owed. ``CTRL`` is read back to back
       from the write's B handshake on. An idle channel issues its first
       ``REF`` exactly tREFI + 2 cycles after the load that sets
       ``REF_EN``, so that ``REF`` dates the load on every channel. Each
       edge must end with ``CTRL[1]`` at 0 and a ``REF`` on every channel
       within 1,200 cycles; the first ``REF`` must come no later than tREFI
       after the first read of ``CTRL[1]`` at 0 and no earlier than tREFI +
       2 after the last read at 1, so ``CTRL[1]`` falls on the edge after
       that load. A ``REFRESH`` value written without an apply once
       ``CTRL[1]`` reads 0 must leave the second refresh interval at the
       applied tREFI. The released RTL fails the case on the load edge and
       the patched RTL passes it, as do the ECO's netlists of run T31.
       Three copies of the patched register file, changed by hand outside
       the repository, fail it and passed the case's earlier form: one
       clears ``CTRL[1]`` at the first load and loads again two edges
       later, one loads twice for every request, and one loads again 32
       edges after every load. Weakness: the reads come every fourth
       edge, so the edge on which ``CTRL[1]`` falls is checked only where a
       read lands. An extra load that ``CTRL[1]`` does not show and that
       comes before the ``REFRESH`` write is taken, five edges after the
       first read at 0, takes the same register values as the load before
       it and cannot be seen at the pins. A design that loads a second time
       two edges after each load, with ``CTRL[1]`` already at 0, would pass,
       as would one whose extra load comes after the second ``REF``. Only
       ``REF_EN`` going from 0 to 1 is tried. A unit bench of the register
       file and the bridge, outside the repository and not part of any
       run, swept one and two writes across the load edge and both resets,
       and found neither an early clear of ``CTRL[1]`` nor a load beyond
       those the requests need on the patched RTL.
   * - a DRAM command issued exactly once per channel under traffic
     - ``cfg_reset`` compares the count between channels, and ``registers``
       counts one per channel without traffic.
   * - a DRAM command while the channel owes refreshes
     - The initialization runs with refresh off.
   * - a DRAM command or refresh during an MBIST run
     - ``mbist`` writes no ``DCMD`` while a run is in progress and does not
       count REF during one.
   * - traffic to the other channels going on during a run on one channel
     - ``mbist`` checks only that the held reads complete.
   * - an AXI4-Lite read and write waiting together
     - The AXI4-Lite master makes one access at a time.
   * - the order of error log entries from different sources in one cycle
     - ``errlog_check`` matches entries of different sources in any order.
   * - an ``IRQ_STATUS`` event meeting a clearing write, and an error event
       meeting a pop of a full log
     - ``registers`` clears and pops only once the events have settled.
   * - a W beat sent ahead of its AW before a core reset
     - The AXI4 master never sends a W beat ahead of its AW.
   * - an answered write surviving a core reset once its channel was idle
     - The model forgets every word written since its last settle point.
   * - a core reset with a DRAM command taken and not yet issued, or with an
       apply pending
     - No run has either outstanding when it applies a core reset.
   * - a configuration reset against an AXI4-Lite transfer already accepted
     - In ``cfg_reset`` the waiting read is accepted only after the
       release.

Some internal conditions are never reached in functional use, or change
nothing at the ports, so no run can check them. The sign-off mutant check
leaves changes to them as survivors. Note that it simulates the RTL without
its assertions, so a mutant is caught only at the ports or in the DRAM
contents.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - condition
     - why no run sees it
   * - write queue slots 16 to 63 in use
     - at most 16 full writes hold a slot at once (8 in the command queue, 4
       in the formatter and 4 committed), because a bank takes its next
       write only after the write latency, recovery and precharge of the
       one before, which is as long as a committed write keeps its slot.
       Slots are taken lowest first, so slot 15 is the highest in use
   * - a read enable latency of 0
     - every run keeps ``rdlat`` at 2 or more, so the read enable's term
       for a RD whose enable starts at once is never taken (a mutant that
       holds ``issue`` high there survives)
   * - the formatter's read tracker full
     - with the longest latencies (read enable 15, PHY 8 cycles a word) 8
       reads are in flight for one cycle before the oldest completes, and
       the next read is still held by the 4-cycle burst spacing then
   * - the formatter's busy terms for its column stages and read returns
     - whenever one is set, the write data fetch, the read tracker or the
       channel's idle detect (outstanding reads, open merge entries) is
       busy as well
   * - the MBIST compare and the checkerboard of odd addresses
     - no fault can be placed in a macro, and a wrong pattern is written and
       expected alike, so the run still passes
   * - the reset value of the core's copies of the settings
     - the bridge reloads every copy from the register file before the
       channels leave reset
   * - which of a read and a write waiting at one channel goes first, and
       which ready merged write goes first
     - the specification leaves both open, so only the timing changes. The
       bench checks only that a lone request does not wait for the end of a
       stream (streams meet, above)
   * - the configuration reset warning while ``test_mode`` is high
     - ``test_mode`` is held low in functional use. The bench raises it
       only from time zero until 8 cycles into the first reset, that is
       before any reset has acted or while both reset pins are low, and
       scan capture is not simulated
