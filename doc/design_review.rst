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

Finding F1 comes from a failing run, not a reading: the full-load
measurement of ``a40ce34``. Its fix was an RTL change, which one reviewer
read against the plan's ordering rules, the interface specification and the
bench, with a probe build that counted passes and waits at every port and
formatter. The row gives what that reading found.

Finding F2 is the known fault of the interface specification's table of
requests and outcomes (Registers, DRAM commands and MBIST), shown by a
failing run: the load-edge case of ``registers`` on the released RTL. Its
fix was first made as a functional ECO on the routed top (``eco/``) and is
now in the RTL. The ECO's patch was read
against the interface specification and the bench, with a unit bench of the
register file and the bridge outside the repository; the row gives what
that reading found.

Finding F3 comes from the same full-load measurement, still short of its
goals after F1's fix. Its fix is an RTL change in the request port at the
top, which one reviewer read against the interface specification, the plan
and the bench, with a probe of every port's waits and passes and directed
cases on a scratch bench. The row gives what that reading found.

The findings C1 to C20 come from a later reading of the revised sections on
clocks, root gating, clock power and resets, by a reviewer given only the
requirements and those sections. No run was made for that reading. Each
finding was then checked against the RTL and the testbench. For these rows
the fix column says whether the RTL as built already handles the case, the
plan's text was corrected, or a change is proposed and not built, and the
last column says plainly when nothing covers the finding, and why.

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
       formatter, with no queue slot. The formatter takes one ahead of the
       queue head unless the head is a read or merge read that can go. A
       read that waits for an entry is never ready, so its entry's merged
       write goes first.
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
   * - C1
     - Busy flags ORed at a root gate's enable pin, rather than into its enable
       register, bring back run T4's far enable path, and a register holding
       work that is missing from the enable list leaves a stale SRAM enable
       across a closed gate.
     - high
     - Plan's text, to the RTL as built. There is no shared gate at the
       centre. The partition's root gate and formatter gate each take one
       register beside them. The port gate ORs six registers of its own
       region at its pin. Every register below a gate that holds work is an
       enable term, and the gate passes one edge after the work ends.
     - The RTL assertions in every bench run: the partition's free-to-gated
       handshakes only with ``root_enable``, the formatter's ``a_gate_open``,
       and the port's ``rd_valid`` only with reads counted. The SRAM enable
       check on the final netlists of T3 and R6. The enables' setup: sign-off
       timing of the next routed top, not yet run.
   * - C2
     - The plan did not say that a gate holds a latch. An AND gate on the
       enable register clocks the branch again about 1.5 ns after edge k.
     - medium
     - Plan's text. Every gate is ``mcdp_clock_gate`` around
       ``sg13g2_slgcp_1``, the only clock gating in the RTL, and the tree
       builder buffers each gate's output.
     - By construction, and the gate share check counts the latch gates. No
       check lists the cells on clock nets: not covered, since the flow
       inserts only its own buffer lists there.
   * - C3
     - A free input buffer pops a request on an edge that the root gate
       withholds, so the request is lost. The plan also claimed that
       ``req_ready`` stays high through a wake.
     - high
     - RTL as built: the decode pops only after a gated edge of its own, and
       the pop, the write converter's take and the formatter's handshakes
       are also qualified by ``root_enable``. Port beats come qualified by
       ``write_coming`` and ``read_coming``. Plan's text now gives the wake
       timing: the gate passes k+2, one cycle later than a free clock.
     - ``test=idle``, wake cases after 200 idle cycles: one read and one write
       per channel, then 16 reads and 16 writes to one channel at once.
       ``req_ready`` is not a port, so its fall is not checked.
   * - C4
     - A one-cycle refresh-due condition is gone by the first gated edge, so
       an idle channel never refreshes.
     - high
     - RTL as built: the count of owed refreshes is sticky (eight after reset,
       urgent at eight) on the formatter's gated clock, whose wake includes
       the cycle before each expiry, and an owed refresh also opens the root
       gate. Plan's text states it.
     - ``test=idle`` (3 to 5 REF in 4,200 idle cycles), the REF counts of
       ``stream`` and ``read_stream``, and the DRAM models' refresh
       starvation check in every run. No run aims an expiry at the edge of a
       request's arrival.
   * - C5
     - The timer's upper bits open only on a borrow and miss the reload, so
       with tREFI 0x410 refresh comes every 4,096 cycles.
     - medium
     - RTL as built: the upper bits' gate opens on a reload or when the low
       bits are zero. Plan's text states the load and its edge.
     - ``test=idle``, REF spacing 1,040 cycles within 4, whose low four bits
       are zero, and the spacing at 300 in ``core_reset`` and 400 in
       ``cfg_reset``. A scratch mutant without the reload term failed
       ``test=idle``.
   * - C6
     - ``test_mode`` on every gate's test enable stays 1 in capture, so every
       gate passes the capture edge. A ``GATE`` pin stuck at 0, or any fault
       in an enable cone, passes every pattern.
     - medium
     - Fault in the RTL, not changed. Proposed and not built: drive the gates'
       test enable from ``scan_en`` in ``mcdp_chan``, ``mcdp_top`` and
       ``mcdp_ctrl``, keeping ``test_mode`` for the reset bypass. The plan
       states the RTL as built.
     - Not covered: the bench holds scan low and the project runs no ATPG. A
       simulation of the cell model with ``GATE`` at 0 passed 10 of 10
       capture edges, and none with the test enable on ``scan_en``.
   * - C7
     - The top's registers spread over 2.6 ns, so shift hold fails on chain
       links from early to late groups.
     - medium
     - Plan's text: chains stay within a clock domain, with no lockup latches,
       and the flow repairs shift hold in a session of its own after the
       tree.
     - The flat timing check in ``shift`` at both corners, which failed hold
       on T3 (-0.385 ns slow, -0.213 ns fast over every mode) and has not run
       since, and the scan shift check, zero-delay, which passed on T3. No
       shift simulation with SDF.
   * - C8
     - The synchronizer, if its stages are scan flops, clears the release
       registers in the middle of a shift.
     - medium
     - RTL as built: in ``test_mode`` the synchronizer passes its pin straight
       through, so the release registers' clear and every region's reset are
       ``rst_n`` itself. Plan's text states it.
     - The scan shift check and the four-state reset check on T3's netlists.
       No check traces every clear pin to ``rst_n``: not covered, as the
       multiplexers in the RTL settle it.
   * - C9
     - No reset value was given for the port and partition enables. Gates
       closed through reset miss resets, and the quiet window can
       deadlock.
     - high
     - RTL as built: ``root_enable``, the formatter's ``gate_enable`` and the
       port's ``settle`` reset to 1. The quiet window and the flag that ends
       it with the PREA sit on the formatter's gated clock, whose busy holds
       them, and every reset is asynchronous. Plan's text states it.
     - ``test=idle``, core reset alone after 200 idle cycles. The bench's new
       check that each channel's first command after every reset is a PREA
       of every bank, which failed once on a scratch mutant. The readiness
       checks of ``core_reset``, and the four-state reset check.
   * - C10
     - Assertion through the release registers' clears is untimed, and a
       partition's DFI command register can clear late in the cycle, inside
       the PHY's input window.
     - medium
     - RTL as built: the region copies of the release are plain registers
       whose next state holds them low with the synchronizer, and every
       register that drives a DFI output, an AXI4 or AXI4-Lite ready or
       valid, or ``irq`` clears synchronously. A clock gate in front of such
       a register is open while the clear condition holds. Plan's text
       states it.
     - The flat timing check (``scripts/flat_timing.tcl``), which enables
       clear and preset arcs and fails if a path through them reaches one
       of those pins, with its case in ``tests/cases`` (a command register
       and an interrupt register that clear on their reset's level)
       failing, and the four-state reset check on the top's netlist. The
       ports' data and response fields are not covered.
   * - C11
     - The centre's registers spread over the tree, so the per-region
       recovery slack is far below 3.5 ns, and removal has no budget.
     - medium
     - Plan's text: the budget takes the spread of the top's registers (about
       1.0 ns on T5's placement, slack at least 2.8 ns) and leaves removal
       to timing.
     - Flat timing of release 1.1 (T25 with R16, ``scripts/flat_timing.tcl``
       since ``eebf5f5``), which reports recovery and removal from each
       region's release register: recovery at least +0.843 ns (``u_chan0``'s
       copy, slow corner) and removal at least +0.149 ns (``g_port[2]``'s
       copy, fast corner). T25 places the per-region release. No removal
       budget is set beyond sign-off's own timing.
   * - C12
     - Delayed clock branches for the partition release registers run every
       cycle, and nothing stops synthesis from merging the copies.
     - low
     - Plan's text: the release registers hang on the top's tree with no
       branch of their own, each with ``keep``. The placement script puts the
       partition copies at the centre, not beside the pins, and the plan
       gives the longer ``rst_n`` path (about 0.5 ns of setup at the
       farthest partition).
     - A Yosys synthesis of this RTL kept all ten, which no standing check
       repeats. The ``rst_n`` pins' timing: sign-off timing of the next
       routed top, not yet run.
   * - C13
     - After a core reset alone the phase marker is wrong for a cycle, so a
       register write waiting at release is taken twice.
     - medium
     - RTL as built: the bridge takes no access before the quiet window has
       passed, the register file answers SLVERR until then, and the marker
       corrects itself within two cycles. Plan's text gives the first access
       after each reset.
     - ``test=registers``, a DCMD write retried from inside a core reset
       released at each parity of ``cfg_clk``: refused, then one MRS per
       selected channel. The bridge's assertion on its signals toward the
       register file.
   * - C14
     - A shadow apply at idle, or the reload before release, meets a closed
       gate and is lost, and the shadows are unknown at power-up.
     - high
     - RTL as built: a copy of the shadows beside each partition, each on a
       gate of the free clock that the bridge opens for the reload, an apply
       and reset, with reset values. Plan's text places them.
     - ``test=cfg_reset``, timings applied after over 4,000 idle cycles and
       checked by the DRAM models, and the refresh interval at idle. Every
       run starts on the reset values. The four-state reset check.
   * - C15
     - A configuration reset alone leaves the register file and the shadows
       disagreeing, and a later apply or core reset changes the timings
       without a write.
     - medium
     - Plan's text, as the interface specification gives it: reads return the
       defaults, an apply or a core reset takes the register file as it
       stands, so software programs and applies first. An apply loads every
       field on one edge, and a configuration reset cancels it, never splits
       it.
     - ``test=cfg_reset``: defaults read back, the applied tRCD and refresh
       interval kept, the pending apply cancelled. A core reset after a
       configuration reset alone is not run.
   * - C16
     - A software PREA or REF is invisible to a gated scheduler, and no
       priority is stated between the two sources.
     - medium
     - RTL as built: the formatter issues software commands itself, only with
       every bank idle (auto-precharge, so no row stays open), and the free
       wait after a command holds the next one. Plan's text gives the
       priority.
     - ``test=registers`` (DCMD while busy, an MRS held by a 63-cycle tRFC
       after a REF), ``test=cfg_reset`` (DCMD under traffic), and the DRAM
       models' timing and collision checks in every run.
   * - C17
     - A one-cycle MBIST start is lost at a closed root gate.
     - low
     - RTL as built: a free register catches the start and holds it pending
       until ``root_enable``, and both are wake terms. Plan's text states
       it.
     - ``test=mbist``, runs started on quiet channels, and the March C- check
       on the final netlists.
   * - C18
     - The power estimate removed the whole top tree above the gates. Priced,
       one channel busy reaches 40%.
     - high
     - Plan's text: the flow keeps the tree builder's balancing, so the
       estimate is withdrawn and the branches that run at idle are
       listed.
     - The power check. Run T12 read idle 18.0% and one channel 42.5% of
       full load, both over their limits. Once the tree's balancing chains
       were rebuilt of small buffers (T16 on), release 1.1 (T25 with R16)
       read 13.4% and 39.5% on the old mix, and 12.2% and 37.7% on the
       full-load window of long phases (``a40ce34``), both within limits
       (the plan's Power section).
   * - C19
     - The idle activity window may hold no refresh.
     - low
     - Plan's text: the window is 3,000 cycles from 1,500 after release, with
       refresh on at 1,040 cycles, so it holds two or three REF per
       channel.
     - ``test=idle`` counts the REF, and the power check takes its idle
       activity from that run. The window is shorter than the ten intervals
       asked for.
   * - C20
     - Nothing bounds the skew between the ``clk`` and ``cfg_clk`` pins, and
       a late ``cfg_clk`` inverts the bridge's phase.
     - medium
     - Plan's text: both pins from one source, the skew comes off the
       crossing paths' slack, and the bound is to be set at the top's timing
       sign-off.
     - Flat timing of release 1.1 (T25 with R16) reports the bridge's
       crossing slack both ways: ``cfg_clk`` to ``clk`` setup +1.038 ns
       (slow) and hold +0.064 ns (fast), ``clk`` to ``cfg_clk`` setup
       +3.217 ns and hold +0.292 ns (fast). The integration notes give the
       bound that follows, ``cfg_clk`` at most 0.06 ns early and 1.0 ns late
       at the pins. No constraint models a skew between the pins, so
       sign-off times both clocks from their pins with none, and a skew
       within the bound is taken on trust in the integration notes.
   * - F1
     - Full load in long phases (``test=workload`` of ``a40ce34``) keeps
       the data buses busy 72.3% of the time against the 97.3% that the
       plan derives. The formatter takes every finished merged write ahead
       of the head, so merge reads and merged writes alternate, and the
       request port alternates the last writes of a phase with the first
       reads of the next.
     - high
     - RTL change ``2d7e94a``: the formatter lets a ready read or merge read
       at the head go first while the last burst was a read (at most 8
       passes), and the request port keeps a direction while its stream
       goes on (at most 16 writes past a waiting read, 4 reads past a
       waiting write). The review found no fault. It noted that the new
       logic lengthens clock gate enables at both levels (not timed by it),
       that the pipeline model never reaches the new choice, that
       ``ordering`` would pass a raised limit, that no run applies R or B
       back-pressure, and that a read held at one port now stalls the
       shared read generator behind up to 16 writes.
     - ``test=workload`` and ``test=one_channel`` (occupancy and beats, the
       top's goals), ``test=ordering`` streams meet, which fails with either
       limit removed. Full load still misses its goal (``signoff/pending``).
   * - F2
     - A ``CTRL`` write with ``APPLY`` that the register file takes on the
       load edge of a pending apply is lost: ``CTRL[0]`` takes its
       ``REF_EN``, the core's copies keep the old one and ``CTRL[1]``
       clears. ``registers`` with the ECO's bench patch on ``d4b77db``:
       ``BENCH FAIL: cycle 5378: apply race, write on edge L: CTRL reads
       REF_EN 1 and no apply pending, but channel 0 issued no REF in 1200
       cycles`` (channels 0 to 3 alike).
     - high
     - RTL as built (the functional ECO's ``eco/regs_apply_request.patch``,
       taken into ``mcdp_regs``): the register ``apply_request_last`` keeps a request taken on the load edge
       pending through the ``apply_done`` of that load, with an assertion
       that it does; ``make eco`` copies the patched cones into the routed
       top. The reading with the unit bench found loads at L and L+2 for a
       write on L, no extra load and no pending flag left set over writes
       at L-1, L and L+1, pairs of writes and 32 offsets of each reset, and
       the assertion firing on the old equation in all 10 load-edge cases.
       It noted that the bench case checks neither that ``CTRL[1]`` reads
       1 until the carrying load nor that no extra load follows (the test
       plan lists this), and that the assertion has no message.
     - ``registers``: passes on main's RTL and in sign-off's gate-level
       runs of T34 and T36, and fails at the load edge on release 1.2's
       RTL (``make eco-bench-case`` at ``b156113``). At ``b156113`` it also passed on
       the ECO's netlists (``make eco-checks``) and failed on the released
       ones (``make eco-checks-case``).
   * - F3
     - Full load in long phases (``test=workload`` of ``2d7e94a`` and later)
       keeps the data buses busy 93.2% of the time (827 beats per 1,000
       cycles) against goals of 95.4% and 848. At each change from reads to
       writes about 12 reads a channel are still in the AR skid and the
       read generator. The request port takes an empty holding register as
       the end of the read stream, turns to the waiting partial writes and
       lets only four reads pass them, so the last reads reach the channel
       among the merge reads and writes, with 48 turnarounds a channel in
       the window instead of 28.
     - high
     - RTL change ``ca5aae2`` in the request port at the top (the partition
       is unchanged): a read run waits for a beat that the generator holds
       for any channel, up to 16 reads pass a waiting write while no other
       AR waits at the pins, and a run waits up to eight cycles for its next
       request. The review, with a probe of each port's waits and passes
       and five directed cases on a scratch bench, found no deadlock, no
       unbounded wait and no ordering fault. It found that the 16-read bound
       holds for any read while AR is idle, so a partial write behind one
       INCR256 waits for 16 reads at the port (64 cycles) where it waited for
       none; that the eight-cycle wait gains full load only in write runs,
       while in read runs it doubles a waiting write's wait per read; that a
       read can now sit 158 cycles at a port under R and B back-pressure
       (71 before), stalling the shared generator meanwhile; that
       ``read_more`` counts beats that will not reach the port; that
       ``read_more`` has the long D path of ``read_coming``; that the counter
       widths are not tied to the limits; and that the full-load REF check
       (then at least three) let one REF put off pass. The bounds as built
       are stated in the interface specification, the comments were
       corrected, and the REF check asks for four, one an interval of the
       window. A version
       with a 16-beat test on the bursts ahead and a four-cycle wait in read
       runs gave the same full load (96.9%, 861 beats) and 717 mixed beats on
       the reviewer's scratch bench, but it is an RTL change that would start
       the top's closure again, and it is not made.
     - ``test=workload`` (96.9% and 861 beats, the top's goals, with at
       least 4 REF a channel in the window), ``test=one_channel`` (96.9%,
       215), ``test=ordering`` streams meet (four reads past a waiting
       partial write while ARs keep coming) and stream beside (a write to
       a channel beside a read stream to the next one waits out the port's
       wait limit, not the stream; kills the mutant that stops the wait
       counter). No run checks the 16-read bound or applies R or B
       back-pressure (test plan, Not covered).
