Design review
=============

Before any design work, the plan was read by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it, and each finding below comes with the case that showed it. The
findings O1 to B4 come from that review, and S1 to S6 from a second reading
of the plan, also without running anything. The plan was fixed as the table
says. The last column names the testbench run (Testbench and test plan,
section Runs) or the flow run that covers the finding. A named bench run
exists, and the README says which runs last passed.

The rule that a read also closes its burst's merge entries to joins came
later, from the Murphi models (Murphi models of the channel, section
Counterexamples, case 1), and has had no review reading of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A read of burst X waits in the queue, then a partial write to X opens
       merge entry E and queues its merge read behind the read. The read
       waits for E's merged write, which needs the merge read behind it. The
       channel hangs.
     - high
     - A command records, when it is queued, the merge entries open on its
       burst other than its own, and waits only for those.
     - ``test=ordering``, case read then partial write to one burst. Murphi
       pipeline model.
   * - O2
     - A write stream fills all 64 write-queue bursts while a merge waits for
       its old data. The merged burst then has no write-queue slot and the
       head command cannot issue.
     - high
     - Merged words go back into the merge entry, and the merged write takes
       its data from the entry. Every write command carries its data source.
     - ``test=ordering``, case full write queue with all entries busy.
       Murphi pipeline model.
   * - O3
     - AWID 3 writes one beat to channel 0 and then one to channel 1. Channel
       0 is held, the second burst completes first and its B overtakes.
     - high
     - B responses leave in AW acceptance order.
     - ``test=ordering``, case held channel
   * - O4
     - A 32-bit INCR16 write gives each channel four partial beats to one
       burst. Serialized read-modify-writes take about 92 cycles per channel
       for 64 bytes.
     - medium
     - A partial write to the burst of an entry that has not yet merged joins
       that entry.
     - ``test=ordering``, case 32-bit INCR16 with its cycles printed. Murphi
       pipeline model, join racing the old data.
   * - O5
     - B is sent once the data is in while the command still waits in the
       top. The master then reads the address and the read is queued first.
     - high
     - B leaves only after every beat's command and data have been accepted
       by its channel.
     - ``test=ordering``, case read after B behind a full command queue
   * - L1
     - Sixteen one-byte beats to one burst take every merge entry while full
       writes fill the write queue. The next merged burst has no room.
     - high
     - As O2.
     - as O2
   * - L2
     - A partial write whose new lane is uncorrectable, merged by linearity,
       stores a valid codeword. A poisoned old word overwritten by a fully
       strobed lane stays poisoned.
     - high
     - One poison flag per lane. A fully strobed lane takes the new word, an
       unstrobed lane keeps the old word and its state, and a partly strobed
       lane is poisoned if either side is. An address fault writes nothing.
     - ``test=merge`` with 16 strobe patterns per lane and poisoned old and
       new words. ``test=errors``, case fold fault.
   * - L3
     - A read is issued, the core is reset and released, and the PHY returns
       the old burst into the reset return buffer as the first new read's
       data. A reset between ACT and RD leaves a bank open.
     - high
     - A quiet window after release ignores DFI read returns, PREA goes out
       before the first ACT, and core-side registers answer SLVERR during a
       core reset.
     - ``test=core_reset``
   * - L4
     - MBIST started in traffic overwrites queued writes already answered by
       B. BIST enable changes while functional enables are high.
     - high
     - A start is accepted only on a quiet channel and is otherwise refused.
       The SRAM wrapper holds every memory enable low in the cycle before and
       after each change of BIST enable.
     - ``test=mbist`` and the assertions in the SRAM wrapper
   * - L5
     - The core reads timing fields straight from register-file flops, so a
       configuration reset or a register write changes them mid-traffic, and
       refresh turns off with live data.
     - high
     - Core-side shadow copies, loaded only by an apply command while the
       channels are idle and untouched by a configuration reset.
     - ``test=cfg_reset``, with refresh checked by the DRAM model
   * - B1
     - About 22 XOR levels plus 1.2 mm of wire from the return-buffer band to
       the south edge give about -1.7 ns at the slow corner.
     - high
     - Two stages per converter, each converter placed at its band. Read
       latency becomes 11 cycles.
     - Runs P2 and T2, placed timing at the slow corner with ideal clocks.
   * - B2
     - The plan counted cells over the area less macros. OpenROAD and the
       sign-off command count cells and macros over the core, 11.5 points
       apart.
     - medium
     - The tools' definition, with partitions sized from it.
     - ``make check-floorplan`` prints the figure of the placed partition
   * - B3
     - About 122 north-edge wires against about 99 usable vertical tracks in
       one 40 um channel.
     - medium
     - The north wires are split over the channels, at most about 100 in any
       one, as the pin table records.
     - Global route of the top without overflow in the channels, not yet
       run.
   * - B4
     - DRAM command and MBIST handshakes launched on ``cfg_clk`` reach a
       partition that cannot tell the phase, so a command can be taken twice.
     - medium
     - The register bridge is the only logic between the clocks, and every
       partition port is on ``clk``.
     - ``test=registers``, case DRAM command at both phases of the 2:1
       marker
   * - S1
     - Partial P1, full write W and partial P2 to one burst. P2 joins P1's
       entry before the old burst returns, and W, waiting for that entry,
       then overwrites P2's bytes.
     - high
     - Queueing a full write closes every open entry of its burst to joins.
       P2 opens a new entry whose merge read follows W.
     - ``test=ordering``, case P1, W, P2. Murphi pipeline model.
   * - S2
     - A read waits for a merge entry's merged write, which would be queued
       behind that read in the in-order queue. The channel hangs.
     - high
     - Merged writes leave from the merge entries straight to the DFI
       formatter, ahead of the queue, with no queue slot.
     - ``test=ordering``, case partial write then read to one burst. Murphi
       pipeline model.
   * - S3
     - A core-only reset clears the shadow copies to refresh off while the
       register file still reads refresh on. No refresh is issued again.
     - high
     - The bridge reloads the shadow copies from the register file after a
       core-only reset, before the refresh timer runs and before any AXI4
       ready rises.
     - ``test=core_reset``, where the DRAM model reports a starved refresh
   * - S4
     - A single strobed lane with a correctable error, or four lanes all
       carrying the SEC-DED poison pattern, show one common nonzero syndrome
       and were taken as an address fault.
     - high
     - An address fault needs an even common syndrome. The SEC-DED poison
       pattern is an odd syndrome that no column uses.
     - ``test=errors``, cases single lane and four poisoned lanes
   * - S5
     - A flipped AW bit moves later beats of an INCR burst by a carry, so
       their addresses differ in a run of bits whose address columns could
       cancel.
     - high
     - The address columns are chosen so that the XOR over every run of
       consecutive address bits is nonzero. ``scripts/gen_codes.py`` checks
       this when it writes the matrix.
     - ``test=errors``, case INCR burst with AW bit 4 flipped, and the
       generator's check
   * - S6
     - The configuration reset falls just before the core edge that loads the
       shadow copies, and the shadows capture a mix of new and reset values.
     - medium
     - Each domain's reset asserts on its own clock edge. One cycle earlier,
       the bridge blocks new transfers and cancels a pending apply or DRAM
       command.
     - ``test=cfg_reset``, case configuration reset during a pending apply
