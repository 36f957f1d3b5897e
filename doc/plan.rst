MCDP plan
=========

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. Write data arrives on a 128-bit AXI4 slave
with seven SEC-DED check bits per 32-bit lane, and the lane's address is
folded into those checks. Each lane is converted straight into the DRAM's
code, a Reed-Solomon code over GF(2^8) with two check bytes, and back on
reads. Raw data is never held in a register: every register that holds data
also holds a complete check field for it. The SoC has one MCDP, beside its
four DDR-266 PHYs.

The block is one top level, ``mcdp_top``, and four copies (``u_chan0`` to
``u_chan3``) of one hardened partition, ``mcdp_chan``. What is seen at the
ports and registers is specified in :doc:`interface`. This document explains
how the block is built and derives its main sizes and margins.

Data flow
---------

Each 128-bit AXI4 beat goes whole to one channel, picked by address bits
[5:4], and becomes one BL8 burst there: four 48-bit words, one per core
cycle, on 24 DQ lines (x16 data, x8 check). A channel's DFI data bus carries
one word a cycle, so four channels carry one beat a cycle between them. An
INCR burst visits the channels in turn, and the four banks of each channel in
turn.

On the write side the top checks the address fold of each beat, XORs each
lane's address term out of its checks and sends the beat to its channel as
four lane words through a width converter. In the channel the write converter
turns each lane into an RS word, correcting a single-bit error or storing an
uncorrectable lane poisoned. Full beats wait in the write queue, partial beats
in a merge entry. A partial beat is merged with the old burst read from the
DRAM: the old words are corrected, the strobed bytes replaced and the check
bytes updated by linearity, so the data never leaves the code. The merged
write takes its data from the entry and leaves ahead of the in-order command
queue.

On the read side the DFI formatter routes each returning burst into the read
return buffer, or into the merge for a merge read. The read converter turns
each RS word back into a SEC-DED lane, the top folds the address back in and
a width converter assembles the beat. R beats leave in AR acceptance order,
across channels, from one in-order queue of outstanding beats.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - file
   * - AXI4 write and read ports, fold check, interleave
     - top
     - ``rtl/mcdp_axi_*.sv``
   * - width converters, read ordering, B ordering
     - top
     - ``rtl/mcdp_width_*.sv``, ``rtl/mcdp_read_order.sv``,
       ``rtl/mcdp_bresp.sv``
   * - registers, register bridge, error log, resets
     - top
     - ``rtl/mcdp_ctrl.sv``, ``rtl/mcdp_regs.sv``, ``rtl/mcdp_bridge.sv``,
       ``rtl/mcdp_errlog.sv``
   * - write and read converters
     - partition
     - ``rtl/mcdp_wconv.sv``, ``rtl/mcdp_rconv.sv``
   * - write queue and read return buffer
     - partition
     - ``rtl/mcdp_wq.sv``, ``rtl/mcdp_rb.sv``
   * - merge entries and partial-write merge
     - partition
     - ``rtl/mcdp_merge.sv``
   * - command queue and hazard check
     - partition
     - ``rtl/mcdp_cmdq.sv``
   * - DFI formatter
     - partition
     - ``rtl/mcdp_dfi.sv``
   * - memory BIST
     - partition
     - ``rtl/mcdp_mbist.sv``
   * - SRAM, clock gate and reset synchronizer wrappers
     - both
     - ``rtl/mcdp_sram.sv``, ``rtl/mcdp_clock_gate.sv``,
       ``rtl/mcdp_reset_sync.sv``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 7.5 ns (DDR-266 rate)
     - all AXI4 and DFI logic, the partitions, the core side of the register
       bridge
   * - ``cfg_clk``
     - 15 ns, rising edges on every other ``clk`` rising edge
     - the register file only
   * - both, in ``shift``
     - 40 ns (25 MHz)
     - scan chains

The modes are ``func``, ``mbist`` (the BIST engines run at the core clock)
and ``shift`` (scan shift, ``test_mode`` and ``scan_en`` high). Uncertainty is
0.23 ns for setup and 50 ps for hold, with 5% OCV derates on cells and nets.

``cfg_clk`` enters on the north edge and clocks only the register file, which
sits in the corridor beside the AXI4 port. Its tree is built to the latency of
the core tree at that point, so the 2:1 crossing is timed as ordinary
synchronous paths, and the register bridge is the only logic with paths
between the two clocks. A core-domain toggle sampled on ``cfg_clk`` tells the
bridge which core edge follows a ``cfg_clk`` edge. The bridge uses it to take
each register write once and to hold every core-to-register signal for two
core cycles.

Each partition's clock passes a root clock gate that is closed while the
partition has no command, no return data, no refresh due and no MBIST run. The
input registers, the idle detect and the DFI formatter stay on the free
branch. The formatter has a gate of its own, outside which only its refresh
timer, its DFI input and command registers and the wait after a command stay
free, because a software command can go out in the cycle its request
arrives. The gate's enable is launched from a register placed beside the gate,
because a gate near the root leaves its enable less than a period after the
leaf clocks. Below it every register group with an enable has its own gate:
each merge entry, the width converters, and pipeline stages by valid. In
``shift`` ``test_mode`` opens every gate, so scan shift sees the tree with its
gates, and the flow repairs shift hold between gated and free branches.

Resets
------

``rst_n`` and ``cfg_rst_n`` each pass a synchronizer in their own domain whose
assertion and release both follow that domain's clock. A reset therefore never
clears a register between two edges of a domain that samples it. The
configuration synchronizer has three stages, and its middle stage warns the
bridge one cycle before the register file clears, so that the bridge can
cancel a pending apply or DRAM command and block new transfers first.

A core reset alone drops all traffic without responses and holds the AXI4
readies low until each channel's quiet window has passed. The window (64
cycles) is longer than the PHY's read latency, so a burst that was in flight
at the reset is ignored when it returns. Each channel then precharges all
banks before its first ACT, because the reset may have fallen between an ACT
and its RD or WR. Meanwhile the bridge reloads the core's shadow copies from
the register file, which the core reset did not touch. A configuration reset
alone clears the register file but not the shadow copies, so the channels
keep their timings and refresh. :doc:`interface` states the outcome at the
ports for each case.

Pipeline and read latency
-------------------------

The SRAM clock-to-output is 5.32 ns at the slow corner, so every macro output
goes straight into a register beside its pins. A scan flop's clock-to-output
and setup take about 0.84 ns and one XOR2 level about 0.31 ns, which leaves
about 6 ns of logic and wire in a cycle after uncertainty and OCV. A converter
is 15 to 22 XOR levels deep and its ends lie up to a millimetre apart, so each
converter has two stages: the first registers the codeword with its syndrome,
the second corrects and encodes. The merge (RS correction, byte select, check
update) takes two stages in the same way.

Read latency is counted from the first ``dfiN_rddata_valid`` of a burst (cycle
0) to the first cycle with ``axi_rvalid`` for its beat. The limit is 12 cycles
when nothing else holds the R channel.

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
     - in the AXI4 R register, ``axi_rvalid`` high

That leaves one cycle of margin. About 2.2 mm of buffered corridor wire from
the farthest partition to the centre takes about 1.7 ns, so the corridor needs
no register stage of its own: every partition port is registered at the
partition and again at the top.

Throughput
----------

A channel's data bus carries one word a cycle. With a closed page every burst
is ACT, then RD or WR with auto-precharge, and an INCR stream rotates through
the four banks, so a bank is reused every 16 cycles, well beyond tRC (9
cycles) and beyond write recovery plus precharge (13 cycles from the WR). A
refresh every 1,040 cycles costs the drain of the open banks and tRFC, about
17 cycles, or 1.6%. A stream of writes alone therefore carries about 984 beats
per 1,000 cycles at best, and the specification's goal is at least 970. Each
change of direction costs one turnaround.

Sizes
-----

The requirements estimate 16,500 cells per partition and 13,500 in the top's
own logic. ``MERGE_ENTRIES`` sets the partition's size: 16 are planned and 8
to 24 are accepted, and the partial writes in flight per channel equal that
count. The figures of the first synthesis and the setting that follows from
them are in the run table, ``runs/runs.rst``: with 16 entries the partition
synthesized to about 25,900 cells without buffers, and with 8 to about 17,000,
so ``MERGE_ENTRIES`` is 8. Most of the remaining excess over 16,500 is the
merge entries' storage in flops and their read multiplexers.

Floorplan
---------

Utilization is counted as OpenROAD and the sign-off command count it:
standard cells and macros over the partition's core area. The partition's four
macros take 307,574 um\ :sup:`2` (two 256x32 at 702.83 x 136.97 um and two
256x16 at 419.95 x 136.97 um). The requirements' first estimate, about
513,000 um\ :sup:`2` of cells after the clock tree and repair, gave a core of
about 1,578,000 um\ :sup:`2` at 52% utilization, for example 1,200 x 1,315 um.
The first synthesis with ``MERGE_ENTRIES`` at 8 placed at about 451,000
um\ :sup:`2` of cells. With 4% more for the clock tree and hold repair, 52%
gives a core of 1,493,000 um\ :sup:`2`, and the partition is 1,176 x
1,282.68 um. :doc:`integration` gives the derivation.

The outline of the die is three times as wide as it is tall. The four
partitions stand in a row under a 30 um north strip, with plain channels of
39.84 um between them and side margins of 30.24 um, which gives a width of
4 x 1,176 + 179.04 = 4,883.04 um. Under them runs a south corridor of 315 um,
which holds the top's logic: the AXI4 port, read ordering, width converters
and register file near the centre, above the ``axi_`` pins. The height is then
30 + 1,282.68 + 315 = 1,627.68 um, one third of the width. The DFI wires drop
straight through the corridor from each partition's south edge to the die's
pins below it. The corridor carries only each channel's 39-bit word
interfaces toward the centre, which is why the width converters sit at the
centre. The AXI4-Lite and test wires come down from the north edge split over
the channels, at most about 100 wires in any one, because a 40 um channel has
about 160 vertical tracks on Metal2 and Metal4 and the router needs room to
spare. The pin table in :doc:`integration` records the split.

In each partition the four macros form one column against the west edge,
703 um wide. From the north: WQ32 (R0, pins down), a 90 um band, WQ16 (MX,
pins up), RB32 (R0), a 90 um band, RB16 (MX). Each band holds its buffer's
address, write-data and output registers, facing both macros' pins. The
converters sit at the east ends of the bands they serve, the merge entries and
command queue east of the column, and the DFI formatter in the south, next to
the partition's south-edge pins. All four partitions are placed R0, so that
every DFI bus keeps its bit order.

Power grid and IR drop
----------------------

The partitions use Metal1 to Metal5 and TopMetal1, and the top adds TopMetal2.
A partition has Metal1 rails, Metal5 straps that cross the macros' Metal4
supply pins (``VDD!``, ``VDDARRAY!`` on VDD, and ``VSS!``), and TopMetal1
straps that are its supply pins. The top joins the ten north taps (five VDD,
five VSS) with a TopMetal2 bus along the north edge, and from it runs
TopMetal2 trunks north to south over the partitions, drawn against the layer's
preferred direction, and TopMetal1 straps in the channels and the corridor.

Static drop must stay within 2% at 1.25 times full-load power. Static drop is
linear in current, so that is 1.6% at full load. The two levels' drops add,
so we give 0.8% to the top (taps to the partitions' pins, and the corridor's
cells) and 0.8% to the partition (its pins to its cells).

Test
----

Every level has full scan, with chains per clock domain so that no chain
changes clock, and no chain ends on a synchronizer's first stage. Each
partition declares two chains in its RTL (``scan_in[1:0]``,
``scan_out[1:0]``). The top has one chain for ``clk`` and one for ``cfg_clk``
on ``scan_in[1:0]`` and ``scan_out[1:0]``, and passes ``scan_in[9:2]`` and
``scan_out[9:2]`` to the partitions, two bits each. The memory BIST runs March
C- at the core clock in mode ``mbist`` on every macro, through the macros'
own BIST ports.
