R11 to T19: clean builds with the rebuilt delay chains, and the release run
===========================================================================

Every run here started from an empty ``build/``, with ``THREADS=8``. Runs R11
and T16 are one ``make signoff SIGNOFF_FLAGS=--release`` of commit
``f6f3492``, which stopped at both sign-off runs: the command refuses
``--record`` together with ``--release``, because a release run compares its
figures with the committed record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now leaves ``--record`` out when ``SIGNOFF_FLAGS`` holds
``--release`` (``13e2510``). The flow stages and the project's checks of that
run went on and are recorded below.

Delay chains and power (R11, T16)
---------------------------------

The clock tree stage rebuilt the balancing chains (``3d0e1c1``, the plan's
Distribution section): in the partition 11 chains of 106 ``sg13g2_buf_16``
(10.961 ns) became 95 cells, 73 of them ``sg13g2_buf_2`` (11.017 ns at the
slow corner), and at the top 26 chains of 273 cells (28.886 ns) became 243,
191 of them ``sg13g2_buf_2`` (29.598 ns). The partition's registers came to
2.291 / 2.539 / 2.897 ns (minimum, mean, maximum) at the slow corner.

The power check on T16 with R11 (netlist simulation with parasitics, typical
corner) passed both ratios for the first time:

.. list-table::
   :header-rows: 1

   * - standard cells (mW)
     - T13 with R10
     - T16 with R11
   * - full load
     - 120.650
     - 109.650
   * - idle
     - 21.898 (18.2%)
     - 14.898 (13.6%)
   * - one channel
     - 51.440 (42.6%)
     - 43.540 (39.7%)
   * - idle clock group, block
     - 19.863 (T12)
     - 12.998

The one-channel ratio is 0.3 points inside its limit of 40%. The partition
R11 passed its whole sign-off run (``signoff run --record``, 13 minutes)::

    figures: ... setup_slack_ns=0.39038 hold_slack_ns=0.049873 power_mw=17.818 ...
    SIGNOFF PASS mcdp_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults

The ECO's estimates (T16, T17)
------------------------------

T16's final database missed setup by 0.379 ns on the register file's read
data, a ``cfg_clk`` path of 14.8 ns that runs from ``u_ctrl.u_regs.op_busy``
at x = 2,502 um to a buffer at x = 11 um and back, along the corridor's top
row. Before the ECO the extracted path read -1.517 ns. The ECO sized it to
+0.138 ns on its estimates, but the final extraction read -0.379 ns. With
placement estimates for every net the same path reads +1.174 ns on the final
database, and the long nets on it carry up to 1.8 times their estimated
wire capacitance (a sample of every 20th net of the top gives 1.21 for nets
of 50 fF or more, and 1.0 for shorter ones). Flat timing failed on the same
path (-0.379 ns, TNS -0.506 ns). Every other own check passed, and so did
every bad case of tests/cases.

The ECO now has a second round on the first round's extraction
(``ECO_ROUNDS``, ``231522d``). T17 is T16's routed database with both rounds:
the second round started from the extracted -0.379 ns, buffered two slow
drivers, sized, rerouted 190 nets and closed at +0.200 ns setup and +0.050
ns hold (fast) in the flow. Sign-off of T17 with ``--only bench, size,
placement, routing, power, slack, clocks, electrical, constrained,
exceptions, sdc, goals --record`` wrote the record that the release run
compares with (``f2d5c12``)::

    PASS  slack        63 of 63 items passed, 71 s
    FAIL  electrical   19 of 28 items passed, 71 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst
            clkbuf_0_clonenet_1_g_port[2].u_width_wr.g_slot[0].u_gate.gated_clk/X 32 (at most 8), ...
    FAIL  clocks       22 of 24 items passed, 170 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.58403 ns (at most 0.5),
            init_complete_q[0]$_DFF_P_/CLK at 4.533, mean 3.949; 6 of 716 port registers over
    figures: ... setup_slack_ns=0.27188 hold_slack_ns=0.050178 power_mw=29.213 ...

Both new misses come from the build, not from the second round. Placement
cloned the clock gates of ``g_port[2]`` and ``g_port[3]``'s write width
converters (nets ``clonenet_1_...``), and the tree builder gave each clone a
root buffer that drives 32 buffers of its tree directly. The ECO's clock
split put ``init_complete_q[0]``, alone in its group, behind a copy of its
leaf driver in series, which added 0.234 ns to its clock. T16 has both,
since its netlist has the same 34 loads on that root buffer.

T18 tried the split with each copy driven in parallel from the driver's
input, and a fanout rule in the same pass. Its database edits left the
parasitic estimates inconsistent, and the ECO stopped with ``EST-0104
inconsistent parasitics state`` before any repair. The change was not kept.

The release run (R12, T19)
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``f2d5c12``
started at 13:27 and rebuilt the partition differently from R11. Between
the two commits the partition's ECO and final stages were rewritten for the
top's second round, and rerun on R11's routed database they gave R11's
netlist and views again, byte for byte. The difference comes from the
stages before them: detailed
routing took 784 s against 1,260 s, the cell area is 528,470 um2 against
528,281 um2, and the ECO read +0.074 ns on its estimates and -0.242 ns after
the final extraction. So the flow does not repeat exactly at eight threads,
at least from detailed routing on, and the record of R11 does not stand for
a rebuild::

    FAIL  slack        61 of 63 items passed, 305 s
            fail setup/func/slow_1p08V_125C: -0.24156 ns (at least 0),
            u_dfi.u_return.head[0]$_DFFE_PN0P_/Q to u_merge.copy_checks[60]$_DFF_P_/D;
            8 of 9154 endpoints miss, by 1.351 ns in all
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -0.24156, recorded as 0.39038 (within 0.15)
    SIGNOFF FAIL mcdp_chan (not signed off): 28 passed; failed: slack, record

The top T19 was built on R12 and routed without a router or antenna
violation. Its sign-off run (``--release``) took 11 minutes, since at release
the kit's extra DRC rules are not run on a design of over 10,000 cells::

    FAIL  slack        54 of 63 items passed, 207 s
            fail hold/func/fast_1p32V_m40C: -0.053836 ns (at least 0), rst_n to
            u_ctrl.u_core_reset_sync.stage[0]$_DFF_P_/D; 1 of 16546 endpoints miss
    FAIL  clocks       22 of 24 items passed, 393 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.51246 ns (at most 0.5),
            g_port[0].u_req.req_addr[21]$_DFF_P_/CLK at 3.678, mean 4.19; 1 of 716 port registers over
    FAIL  levels       0 of 1 items passed, 0 s
            fail mcdp_chan: build/signoff/mcdp_chan/report.json says FAIL
    FAIL  record       16 of 20 items passed, 0 s
            fail cell_area_um2: 9.842e+05, recorded as 9.5511e+05 (within 1.91e+04)
            fail power_mw: 100.66, recorded as 29.213 (within 0.584)
            fail setup_slack_ns: 0.061638, recorded as 0.27188 (within 0.15)
            fail wire_length_um: 4.8859e+06, recorded as 4.6175e+06 (within 9.24e+04)
    SIGNOFF FAIL mcdp_top (not signed off): 27 passed; failed: slack, clocks, levels, record

DRC, LVS, gate-level simulation, mutants, electrical, IR drop and the goals
passed. The hold miss is on the wire from the ``rst_n`` pin to its
synchronizer, which the flow's constraints leave out with a false path from
``rst_n`` (constraints/mcdp_top/func.sdc), so no stage of the flow ever
repairs its hold. T13 and T17 passed it by the placement they happened to
get. The record of T17 was written by a run with ``--only``, which counted
no partition power (29.213 mW against 100.66 mW with the partitions), and T19
is a different layout from T17, so the record check fails on four figures.

Flat timing on T19 with R12 fails at -0.242 ns, the partition's own path.
The partition of R12 with a second ECO round (R13, ``ECO_ROUNDS = 2`` for
both levels) stayed at -0.246 ns: the second round rerouted 10 nets and
found nothing to size on that path, so the setting stays at one round for
the partition.

Every other own check of the release run passed: power (idle 13.2%, one
channel 39.3%), gate share (98.8%), SRAM enables, March C- on the netlist,
scan shift, the four-state reset, pin order, both floorplan checks (the
partition at 52.0%) and the IR sum (0.746% against 1.6%), and every bad case
of tests/cases failed its check. ``make handoff`` then wrote the 26 views of
both levels with their manifest and read each back; the slacks from the
views agree with sign-off's within 0.02 ns in every mode and corner::

    worst slow: setup -0.242 ns (func), hold 0.145 ns (func)
    PASS handoff mcdp_chan
    worst slow: setup 0.062 ns (func), hold -0.018 ns (func)
    PASS handoff mcdp_top

.. figure:: images/t17_mcdp_top_final.png

   Run T17, routed and filled: the four partitions in a row, the top's logic
   in the corridor below them.

What the next runs need, from these:

* the flow must repeat a level exactly, or the record cannot be met by a
  rebuild, so the source of the difference between R11 and R12 comes first;
* ``rst_n`` to its synchronizer's first stage must be timed for hold in
  the flow (the false path kept only through the test bypass);
* the ECO's clock split must not put a group behind a copy in series at a
  port register, and a tree buffer on a cloned gate must keep Liberty's
  fanout limit (T17);
* the partition's ``u_dfi.u_return.head`` to ``u_merge.copy_checks`` paths
  (R12) need a fix before routing, since sizing does not reach them.

Not run or not read here: DRC, LVS, gate-level simulation and mutants on
T16 and T17, the typical corner's clock slew on T17 outside sign-off, the
cause of the run-to-run difference in the partition.
