R15 and T24: views with the derates, and a clean make signoff
=============================================================

Run T22 failed flat timing by 0.023 ns at the slow corner, on the path from
the top's ``u_ctrl.u_bridge.cfg_ref_en`` into ``u_chan3``'s
``u_dfi.gate_enable``, while the top's own timing on the partition's views
read +0.219 ns. This record traces that gap to the views, gives the fix
(commits ``f6e6ed4`` and ``7156478``), and records one ``make signoff``
from a clean clone of ``7156478`` into an empty build folder: R15
(``mcdp_chan``) and T24 (``mcdp_top``), both built with ``THREADS=8``.
T23 is the same top built beforehand at ``THREADS=7`` from a partition
build of the same commit, to judge the fix early.

Why the views read short
------------------------

OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of every
arc. A two-register block (``tests/cases/view_derate_block.v``) gave the
same view with the SDC's derates (0.95 early, 1.05 late) and without. At a
top, the view's clock-to-output arc was derated as any cell arc is
(0.552 ns to 0.580 ns), but its setup and hold arcs were not: they are
checks, although each stands for the path inside the block from the input
to a register less the clock's insertion to that register. So the top read
a path into a partition about 5% of that inner path and insertion short.
For ``cfg_ref_en``, whose inner path runs to ``u_dfi.gate_enable``, that is
0.32 ns at the slow corner, as measured below; T22's 0.242 ns between the
top's timing and flat timing is of that size.

The fix
-------

The view stage (``flow/scripts/abstract.tcl``, one corner a session as
before) now measures, after ``write_timing_model``, for each input, clock
and data edge, the worst setup and hold slack of the paths from that input
to that clock's registers, with the input timed from the clock's ideal
edge, once with the SDC's derates and once without; the difference is
added to every value of the view's setup, hold, recovery and removal arcs
of that pin (``flow/scripts/view_derate.tcl``). The offsets of R15's views
(``reports/abstract_CORNER_derate.txt``, 835 lines a corner):

.. list-table::
   :header-rows: 1

   * - corner
     - setup offsets (ns)
     - hold offsets (ns)
   * - slow
     - up to +0.330 (``scan_en``); ``cfg_ref_en`` +0.321, ``dcmd_req`` +0.322
     - up to +0.227
   * - typical
     - up to +0.203
     - up to +0.141
   * - fast
     - +0.049 (``test_mode``) to +0.134
     - +0.065 (``rd_ready``) to +0.095 (``cfg_tmrd[1]``)

``make check-view-derate`` (in CI) builds the two-register block's view
with the flow's script, times a top on it and flat, with the derates and
without, and passes when the gap between view and flat is the same both
ways within 2 ps::

    FIGURE view_derate_setup_gap_ns derated +0.0215 nominal +0.0205
    FIGURE view_derate_hold_gap_ns derated -0.0147 nominal -0.0155
    PASS view_derate: the view's setup and hold arcs carry the derates

Its bad case, the view as ``write_timing_model`` leaves it, fails::

    FIGURE view_derate_setup_gap_ns derated +0.0456 nominal +0.0205
    FAIL view_derate: setup: view against flat +0.0456 ns with the derates, +0.0205 ns without
    FIGURE view_derate_hold_gap_ns derated +0.0098 nominal -0.0155
    FAIL view_derate: hold: view against flat +0.0098 ns with the derates, -0.0155 ns without

The remaining 0.02 ns gap on that block, the same with and without the
derates, is the view's scalar setup arc, taken at the ideal input slew of
the view's session; it is listed in the integration notes' open items.

The top on the new views
------------------------

The top's flow, with no setting changed, closed on the stricter views. Its
stage reports (``reports/*.txt``, slow corner for setup, both corners for
hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS slow / fast (ns)
     - cells
   * - after the tree, repaired in func
     - +0.195
     - +0.036 / +0.041
     - 40,019
   * - global route, repaired
     - +0.072
     - -0.011 / -0.052
     - 42,445
   * - routed and extracted, before the ECO
     - -0.708
     - -0.119 / -0.069
     - 42,456
   * - second ECO round (changed nets estimated)
     - +0.252
     - +0.099 / +0.050
     - 42,739
   * - final, extracted
     - +0.259
     - +0.092 / +0.048
     - 42,739

Global route's hold repair found 803 endpoints (-0.326 ns at
``u_ctrl.u_bridge.reloading``) and left -0.052 ns on
``g_err[1].uncorr``'s scan input; the ECO rounds inserted 9 and 18 hold
buffers. Final: slew, capacitance and fanout clean; port skew on ``clk``
-0.335 / +0.345 ns (716 registers), on ``cfg_clk`` -0.295 / +0.159 ns (99).
The routed database had 0 router violations.

T23 (``THREADS=7``) and T24 (``THREADS=8``) gave the same final netlist,
the same partition views and the same final timing report, line for line.

Flat timing on T24 with R15 (``make checks`` inside ``make signoff``)::

    PASS flat_timing: func_slow: setup 0.282 ns, hold 0.092 ns
    PASS flat_timing: mbist_slow: setup 0.282 ns, hold 0.092 ns
    PASS flat_timing: shift_slow: setup 19.914 ns, hold 0.092 ns
    PASS flat_timing: func_fast: setup 2.472 ns, hold 0.048 ns
    PASS flat_timing: mbist_fast: setup 2.472 ns, hold 0.048 ns
    PASS flat_timing: shift_fast: setup 24.757 ns, hold 0.048 ns

Flat setup (+0.282 ns) now reads better than the top's own timing on the
views (+0.259 ns in the flow), where T22 read it 0.242 ns worse.

R15: the partition
------------------

R15 is the partition of the same clean build. Its netlist differs from
R14's (cell area 528,281 against 528,179 um2), since the tree and ECO
scripts changed after R14 was built. Its whole sign-off run, inside
``make signoff`` with ``--record``::

    SIGNOFF PASS mcdp_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.390 ns (slow), hold +0.050 ns (fast), port skew 0.358 ns, clock
slew 106.5 ps at typical, 17.818 mW, IR drop 0.079% (0.95 mV), 0 DRC
violations, utilization 52.0%, 25,423 placed cells.

T24: the top
------------

T24's whole sign-off run, inside ``make signoff`` with ``--record`` and
after the partition's run had passed::

    PASS  slack        63 of 63 items passed, 376 s
    PASS  clocks       24 of 24 items passed, 677 s
    PASS  lvs          10 of 10 items passed, 599 s
    PASS  drc          3 of 3 items passed, 3748 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mcdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.307 ns (slow), hold +0.048 ns (fast), port skew in ``func`` and
``mbist`` 0.345 ns on ``clk`` and 0.295 ns on ``cfg_clk`` at the slow corner
(limit 0.5 ns; in ``shift`` 0.670 ns against 1.2 ns), clock slew 108.8 ps
at typical, electrical clean (28 items), 100.86 mW, IR drop 0.706%
(8.48 mV) on VDD, 0 DRC and 0 router violations, 42,739 placed cells of
967,785 um2, mutants 93.3% (control 90.0%). The survivors it names are
those of the earlier runs' lists.

The project's own checks (``make checks checks-cases`` inside ``make
signoff``) all passed, and each rejected its bad case: flat timing (above);
power, idle 14.798 mW (13.4% of 110.650 mW at full load) and one channel
43.740 mW (39.5%); gate share 98.8% (24,840 of 25,129 flops); scan shift
through every chain of both levels; four-state reset; SRAM enables in the
workload, one-channel, idle and MBIST runs; March C- on the netlist at all
16 macros; pin order of both levels; floorplans (partition 52.0%, top
outline 5,244.96 x 1,748.32 um). The IR sum,
run last, read 0.079% + 0.706% = 0.786% (limit 1.6%).

``make signoff`` ended with exit status 0, 2 hours 55 minutes after it
started on the clone (the partition's flow and views 38 minutes, the top's
flow about 65, the top's sign-off run 62, as long as its DRC; the
partition's sign-off run and the checks ran beside the top's flow and
sign-off).

Release bars on the same build
------------------------------

``signoff run --release`` on each level of the same build folder, with
``runs/signoff.csv`` as recorded above (each run with its own ``--out``;
this is not a release run, which starts from an empty build folder)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcdp_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 857 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mcdp_top: 31 passed; not applicable: frozen, rebuilt, faults

The views for integration
-------------------------

``make handoff`` on this build then stopped at the top's own views: the
view stage, run on the top, replaced the input delay of each input to time
it from the clock's ideal edge, and the SDC helpers refuse to replace a
delay that counts from a register of the other clock (``axil_araddr[0]``,
on ``cfg_clk``)::

    Error: abstract.tcl, 27 axil_araddr[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset

Commit ``7ddc1ac`` keeps such a delay and takes what the derates do to the
input's start (the reference register's clock arrival) out of the offset.
The view derate check's block got a second clock for it: with the delay of
its input counted from the second clock's register, the check passes with
the correction and fails without it (setup gap -0.0549 ns derated against
+0.0205 ns nominal). The partition's three views from ``7ddc1ac`` are byte
for byte those of R15, so R15 and T24 stand at that commit.

``make handoff`` from ``7ddc1ac`` on the same build then wrote every view
of both levels and read each back: ``PASS handoff mcdp_chan``, and for the
top the abstract, GDS, Liberty at three corners, both netlists and the
SPEF of every corner passed, but ``FAIL handoff mcdp_top`` on 4 of its 18
timing comparisons, where the handoff's SDC times a port path up to
0.030 ns better than sign-off (tolerance 0.02 ns)::

    FAIL timing func_typ: setup 1.847 ns, sign-off 1.817 ns (setup_slack_func_typ_1p20V_25C_ns), +0.030 ns against 0.02 ns allowed
    FAIL timing mbist_typ: setup 1.847 ns, sign-off 1.817 ns (setup_slack_mbist_typ_1p20V_25C_ns), +0.030 ns against 0.02 ns allowed
    FAIL timing shift_slow: setup 20.071 ns, sign-off 20.043 ns (setup_slack_shift_slow_1p08V_125C_ns), +0.028 ns against 0.02 ns allowed
    FAIL timing shift_typ: setup 23.137 ns, sign-off 23.107 ns (setup_slack_shift_typ_1p20V_25C_ns), +0.030 ns against 0.02 ns allowed

The worst path at typical is ``axi_wdata[116]`` into
``u_axi_write.u_w_skid.out_data[116]``, a port budget. The handoff writes
one SDC a mode, with each budget's reference register chosen nearest the
mean clock arrival at all three corners at once, where sign-off chooses
the register nearest each corner's own mean; the two registers' arrivals
differ at typical. The bad cases of the handoff failed as they must.

With ``c21a02e`` the handoff writes one SDC a mode and corner, each resolved
in a session of that corner alone. ``make handoff`` of ``c21a02e`` on the
same build gave ``PASS handoff mcdp_chan`` and ``PASS handoff mcdp_top``:
all 36 timing comparisons of both levels within 0.0005 ns of sign-off's
figure (for the top at typical, setup 1.817 ns against sign-off's
1.817 ns), so the tolerance was brought from 0.02 ns to 0.005 ns, and the
three bad cases still failed.

.. image:: images/t24_mcdp_top_final.png

.. image:: images/r15_mcdp_chan_final.png
