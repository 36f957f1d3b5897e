R14 and T20: a flow that repeats, the reset wire timed, and port skew repaired
============================================================================

Runs R14 (``mcdp_chan``), T20 and T21 (``mcdp_top``) were built with
``THREADS=8``. R14 and T20 started from empty build folders at commit
``d988b59``; their ECO stages and everything after them ran again at
``45313b5``. T21 is T20's placement with the tree and everything after it
from ``19f150b`` (the tree stage gave the same database at ``39e1450`` and
``19f150b``). The partition's ECO and later stages ran again at each of
those commits, and gave the same netlist and timing views each time.

Why R11 and R12 differed
------------------------

The partition stages of the release run (R12) and of run R11 gave the same
databases through scan stitching (``3_2_stitched.odb``, equal checksums),
and differed from placement on. Their placement logs differ in one line,
the detailed placer's mirroring::

    R11  [INFO DPL-0020] Mirrored 9778 instances
    R12  [INFO DPL-0020] Mirrored 9776 instances

Placement of R12's ``3_2_stitched.odb`` was then run again, at 8 threads each
time:

.. list-table::
   :header-rows: 1

   * - variation
     - runs
     - mirrored
   * - unchanged, one shell
     - 7
     - 9,778 in each
   * - a ``write_db`` before ``optimize_mirroring``, or reading that database back
     - 9
     - 9,776 in each
   * - a caller variable of 1 or 60 bytes
     - 2
     - 9,776
   * - a caller variable of 140 bytes
     - 1
     - 9,778
   * - ``setarch -R`` (no address randomization)
     - 1
     - 9,776

So the result follows the layout of OpenROAD's heap, which follows the size
of the environment, and not the thread count or chance: R11 and R12 ran
from different clones and shells. One mirrored cell more or less
moved every later stage, and after routing the worst setup path differed by
0.6 ns.

Every tool of the flow now runs through ``flow/scripts/tool_env.sh``, which
gives it the flow's own variables (``FLOW_EXPORTS`` in ``flow/flow.mk``), a
stage's own settings and a fixed ``PATH``, and nothing else of the caller's
environment. With it, placement of that database gave 9,778 mirrored cells
from checkouts at four path lengths (``/work/dA`` to
``/work/d_much_longer_checkout_path_B``) and with caller variables of 1 and
140 bytes.

Then the whole partition was built twice side by side from empty folders,
from clones at ``/work/ca`` and ``/work/check_b_longer_path``, one with a
64-byte variable of its own. The two builds gave equal checksums for the
synthesized netlist, every database through detailed routing
(``5_2_route.odb``), the final netlist, and the abstract and the three
timing views. The files that still differ carry a date (SPEF ``*DATE``, the
GDS header) or are databases whose DEF and route guides are equal
(``5_1_grt.odb``, ``5_3_eco.odb``). The run time of detailed routing was
1,323 s in both.

The partition (R14)
-------------------

R14 is that build. Before the ECO the extracted worst path read -0.231 ns,
the same ``u_dfi.u_return.head`` to ``u_merge.copy_checks`` path as R12: the
``sg13g2_nand3_1`` ``_17901_`` drives its one load 150 um away, at 1.17 ns of
slew, and has no larger size, so the ECO's sizing could not move it. The
partition's ECO now puts a buffer beside each gate over 0.8 ns of output
slew on a path within its margin of 0.3 ns (``ECO_DRIVER_SLEW = 0.3 0.8``, as
at the top):

.. list-table::
   :header-rows: 1

   * - stage (flow, slow corner)
     - R11
     - R12
     - R14
   * - global route, repaired
     - -0.011
     - -0.024
     - -0.024
   * - routed, extracted
     - +0.136
     - -0.231
     - -0.231
   * - ECO (changed nets estimated)
     - +0.348
     - +0.074
     - +0.331
   * - final, extracted
     - +0.377
     - -0.242
     - +0.372

The sign-off run of R14 (``signoff run``, without ``--record``) passed
everything but two stale pending rows::

    figures: ... cell_area_um2=5.2818e+05 wire_length_um=1.7054e+06 power_mw=17.794 period_ns=7.5 setup_slack_ns=0.37236 hold_slack_ns=0.049533 ...
    SIGNOFF FAIL mcdp_chan (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults
            fail pending/*: nothing fails under the pending row mcdp_chan:slack: remove the row

The rows ``mcdp_chan:slack`` and ``mcdp_chan:record`` are removed.

The reset wire at the top
-------------------------

The top's flow constraints put a false path on every path from ``rst_n``
and ``cfg_rst_n``, because with ``test_mode`` free they reach the whole core
through the synchronizers' test bypass. That also hid the one real path
from each pin, the wire to its synchronizer's first stage, which missed
hold by 0.054 ns in T19's sign-off. ``constraints/mcdp_top/func.sdc`` now
walks from each port through buffers to its loads and false-paths only
through the bypass gate's pin. On T19's final database, paths from
``rst_n`` then end only at ``u_ctrl.u_core_reset_sync.stage[0]`` (hold
+0.66 ns with ideal clocks, setup +2.94 ns), and from ``cfg_rst_n`` only at
``u_ctrl.u_cfg_reset_sync.stage[0]``.

Port skew at the top
--------------------

T19's one register over the port skew limit, ``g_port[0].u_req.req_addr[21]``
(0.512 ns before the mean at the slow corner), is no AXI register: it is the
head of scan chain 0, and ``scan_in[0]`` makes it a register on a port
path. It sits among the width-converter registers of ``g_port[0]``, which
the tree reaches 0.6 ns before its mean. ``flow/scripts/port_skew.tcl``
finds the port registers (the ends of paths from the data inputs, with
``scan_in`` and the resets, and the fan-in of the outputs) and their offsets
from the mean, midway between early and late as ``signoff help timing``
defines them: on T19's final database that gave 716 registers of ``clk`` and
99 of ``cfg_clk``, and -0.512 ns at ``req_addr[21]``, as sign-off did. The
top's ECO puts delay cells in front of the clock pin of each port register
more than 0.40 ns early (``ECO_PORT_SKEW = 0.40 0.25 0.10``); on T19's final
database that is three ``sg13g2_buf_2`` at ``req_addr[21]``, after which the
earliest port register was ``u_bresp.axi_bresp[1]`` at -0.309 ns. Late ones
are reported and not moved. The final timing report of each level now
gives the earliest and latest port register.

In T20 (delay cells only, at the ECO) the final database read::

    port skew clk slow             -0.362 / +0.777 ns (716 registers)

On T20's routed database, before the ECO, 253 port registers lay 0.60 to
0.78 ns after the mean: the input registers of ``u_axi_read.u_ar_skid``,
behind balancing delays that the tree builder put ahead of its output
gate (``delaybuf_1``, ``_2`` and ``_4``, 0.5 ns), and ``u_read_order``'s R
registers, behind the end of a chain (``delaybuf_34`` to ``_47``). A delay
cell can't make a register earlier, so both stages now also take balancing
delays out: for the latest port register, the ``delaybuf_*`` nearest it
whose removal leaves every port register behind it at -0.30 ns (tree) or
-0.40 ns (ECO) or later, and that feeds no partition (``CTS_PORT_SKEW = 0.30
0.15 0.10``, ``ECO_PORT_SKEW = 0.40 0.25 0.10``). The trim ran in the tree
stage on placement estimates and in each ECO round on the extraction. T21's
reports:

.. list-table::
   :header-rows: 1

   * - stage
     - taken out
     - delay cells
     - port registers of ``clk`` from the mean, slow
   * - tree (``cts_port_trim_clk.txt``)
     - ``delaybuf_4``, ``delaybuf_304``
     - none
     - -0.212 to +0.242 (estimates)
   * - routed, extracted
     -
     -
     - up to +0.814 (``u_ar_skid.out_data[38]``)
   * - ECO round 1 (``eco_port_trim_clk.txt``)
     - ``delaybuf_2``, ``_47``, ``_303``, ``_46``, ``_302``, ``_45``
     - none
     - -0.398 to +0.360
   * - ECO round 2, on round 1's extraction
     - none
     - 10 ``sg13g2_buf_2`` at five ``u_bresp`` registers (-0.416 ns)
     -
   * - final, extracted
     -
     -
     - -0.377 to +0.316

The first T21 ECO estimated again after each delay it took out, which
threw away the extraction for every net: both rounds then repaired on
placement estimates, read the register file's read path
(``u_ctrl.u_regs.op_busy`` to ``axil_rdata[20]``) at +0.300 ns, found no
slow driver to buffer, and the final extraction read -1.752 ns on it
(42 endpoints). The trim now keeps the extraction in the ECO
(``19f150b``), and the rerun is T21.

The top's flow (T20, T21)
-------------------------

.. list-table::
   :header-rows: 1

   * - stage (flow, slow corner, ns)
     - T19
     - T20
     - T21
   * - global route, repaired
     - -0.017
     - -0.030
     - -0.044
   * - routed, extracted
     - -1.577
     - -1.342
     - -1.720
   * - ECO round 1, extracted
     - -0.146
     - -0.121
     - +0.030
   * - final, extracted
     - +0.061
     - -0.054
     - +0.225
   * - final hold, fast
     - +0.050
     - +0.050
     - +0.050

T20's final miss, -0.054 ns, is one path from ``u_chan3/wrsp_valid`` along
the corridor to ``u_bresp.status_uncorr[3]``, 4.6 ns of wire and buffers,
which the ECO's sizing can't shorten. T21 gives +0.225 ns at its worst.
T21's final database has 42,516 cells (16,860 buffers and delay cells) and
964,869 um2 of cells; slew, capacitance and fanout are clean in the flow.

.. image:: images/t21_mcdp_top_final.png
   :alt: mcdp_top routed, run T21

.. image:: images/r14_mcdp_chan_final.png
   :alt: mcdp_chan routed, run R14

Sign-off of T21
---------------

A whole ``signoff run --record`` of T21 (``19f150b``, 48 minutes, of which
DRC 2,794 s) gave::

    figures: ... cell_area_um2=9.6487e+05 wire_length_um=4.6579e+06 power_mw=100.28 period_ns=7.5 setup_slack_ns=0.22538 hold_slack_ns=0.049826 ...
    SIGNOFF FAIL mcdp_top (not signed off): 26 passed; failed: slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

Slack, clocks, levels and record failed only on their pending rows
("nothing fails under the pending row ...: remove the row"), which are
removed (``a38a9ab``). Their items read:

- setup +0.225 ns (``u_ctrl.u_regs.op_busy`` to ``axil_bresp[1]``), hold
  +0.069 ns slow; the ``rst_n`` wire no longer appears among the worst;
- port skew 0.377 ns on ``clk`` (``u_bresp.axi_bvalid``, 0 of 716 port
  registers over) and 0.297 ns on ``cfg_clk``; clock slew 126 ps at typical;
- IR drop on VDD 0.684% and on VSS 0.262% (limit 0.8%);
- DRC, LVS, gate-level simulation, mutants, antenna and the goals passed.

Electrical failed at every mode and corner on two clock pins::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_clonenet_1_g_port[2].u_width_wr.g_slot[0].u_gate.gated_clk/X 32 (at most 8), ...

These are the tree builder's root buffers of two cloned clock gates, as in
T17. The tree stage's ``split_clock_fanout`` added its buffers for them, but
it finds load pins by their names, and these names hold escaped brackets,
so the buffers took no loads; the flow's own electrical report leaves clock
nets' fanout out and read clean. The ECO now splits every clock net over 8
loads behind copies of its buffer, taking the pins from the timer and not
by name (``ECO_CLOCK_FANOUT``, ``0ceb712``); on T21's final database it found
those two nets and put four buffers behind each. The tree stage's split is
left as it is, since changing it reruns the partition from its tree.

The project's own checks on T21 passed, flat timing among them: setup
+0.026 ns at the slow corner (``u_ctrl.u_bridge.cfg_rdlat[2]`` into
``u_chan3``'s ``u_dfi.read_to_write[4]``), hold +0.040 ns at the fast one.

T22
---

T22 is T21's routed database with the ECO of ``0ceb712`` (both rounds) and
everything after it. The ECO split the two nets (8 buffers), took out six
balancing delays and buffered 14 slow drivers in round 1, and the final
database read, in the flow::

    setup WNS slow                    0.219 ns
    hold WNS fast                     0.046 ns
    slew, cap, fanout              clean
    port skew clk slow             -0.374 / +0.341 ns (716 registers)
    port skew cfg_clk slow         -0.237 / +0.128 ns (99 registers)

The whole ``signoff run --record`` of T22 was started beside the
partition's sign-off run of the same build folder, and reached the checks
that read the partition's report before that report existed::

    ERROR lvs          2 of 3 items passed, 158 s
            error run: macro.report: there is no file build/signoff/mcdp_chan/report.json
    SIGNOFF FAIL mcdp_top (not signed off): 25 passed; failed: power, ir, drc, lvs, levels; not applicable: frozen, rebuilt, faults, record

Those five checks are not judged on T22 by that run. The 25 that passed
include slack (setup +0.219 ns, ``u_chan3/wrsp_valid`` to
``u_bresp.status_uncorr[3]``; hold +0.046 ns fast), clocks (port skew
0.374 ns on ``clk`` at ``u_bresp.axi_bvalid``, 0.237 ns on ``cfg_clk``, clock
slew 117 ps at typical), electrical (no fanout over 8), gatesim and mutants.
Its figures lack power, so the committed record of the top is T21's. The
partition's sign-off of the same build gave SIGNOFF PASS again.

The project's own checks on T22 with R14: flat timing fails at -0.023 ns
(``u_ctrl.u_bridge.cfg_ref_en`` into ``u_chan3``'s ``u_dfi.gate_enable``,
across the partition's edge; hold +0.059 ns), and is pending again. Power
passed (idle 14.498 mW, 13.2% of 109.650 mW; one channel 43.240 mW, 39.4%),
as did gate share (98.8%), scan shift, xcheck, SRAM enables, March C- on
the netlist, pin order and both floorplan checks (partition 52.0%).

Those checks but DRC were then run on T22 in a run of their own
(``signoff run --only lvs,power,ir,levels``, its own ``--out``, 6 minutes)::

    PASS  power        4 of 4 items passed, 140 s
    PASS  ir           2 of 2 items passed, 225 s
    PASS  lvs          10 of 10 items passed, 345 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=100.3
    SIGNOFF PARTIAL mcdp_top (not signed off): 4 passed; not run: ...

IR drop on VDD 0.685% and on VSS 0.263%; LVS compared 165,834 instances
and 42,181 nets with no open or short. DRC has not been run on T22 (T21's
passed, 2,794 s; T22 differs from it by the ECO's 8 clock buffers and what
the ECO rerouted, 0 router violations). So no single run has judged T22
whole, and the top is not signed off.
