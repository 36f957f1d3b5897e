R18 and T28: the release run of release 1.2
===========================================

Release 1.2 is commit ``d4b77db``. From a clean clone of it, into an empty
build folder (a link to a new folder under ``/var/cache``), one
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and then one
``make handoff JOBS=4`` were run. R18 is the partition and T28 the top of
that build. **Release 1.2 is not signed off**: the partition passes, the
top fails. Release 1.1 (``1f67b96``, R16 and T25) stays the last
signed-off release.

Verdicts
--------

``make signoff`` ran from 00:14 to 04:26 (4 hours 12 minutes) and ended with
exit status 2, because the top's sign-off failed. Both sign-off runs were
release runs, which compare the figures with ``runs/signoff.csv`` as R17 and
T27 recorded it::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mcdp_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  antenna      0 of 1 items passed, 101 s
    PASS  drc          3 of 3 items passed, 674 s
    PASS  lvs          10 of 10 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 813 s
    FAIL  goals        8 of 10 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF FAIL mcdp_top (not signed off): 28 passed; failed: antenna, goals; not applicable: lock, frozen, rebuilt, faults

The top fails on two counts:

- ``antenna``: ``axi_wstrb[5] on Metal2 at hold27118/A (ratio 234.05, at
  most 200.00)``. The last timing repair (stage ``5_5_eco``) put the hold
  buffer ``hold27118`` at (2540.6, 98.3) um on the port net. Its five
  antenna rounds each inserted a diode on the net, all of them between
  y 177 and 193 um, where the net's earlier diodes already were, about
  90 um from the buffer's input, and the violation stayed. The stage wrote
  its database all the same, since it stopped only on router violations.
  T27, the incremental build of the same commit, had no antenna violation.
- ``goals``: the two full-load goals of ``signoff/pending``, occupancy
  93.2% (goal 95.4%) and 827 beats per 1,000 cycles (goal 848). Under the
  release bars a pending row counts as open.

``lock`` is not applicable because the clone had no lock folder beside it;
the lock copy in the project is the one that ``make test`` compares in CI.

Figures
-------

The clean build is not T27's. The partition, the top's synthesis and the
top's placement stages read the same inputs, and the partition's reports
and views equal R17's, but the top's ``3_place.odb`` differs from T27's, and
every stage from the clock tree on differs (``4_1_cts``: setup TNS
-977.765 against -977.775 ns). The stage stamps leave the thread count out,
so a stage that T26's build made at another count would be kept; which
stage of T26's build that was is not known. The record check passed on
every figure within its 2%.

| figure | release 1.1 (R16, T25) | release 1.2 (R18, T28) |
|---|---|---|
| partition setup / hold | +0.390 / +0.050 ns | +0.218 / +0.052 ns |
| top setup / hold (fast) | +0.307 / +0.048 ns | +0.094 / +0.050 ns |
| flat timing setup / hold | +0.282 / +0.048 ns | +0.069 / +0.050 ns |
| top clock slew, typical | 108.8 ps | 121.8 ps |
| top port skew, slow: ``clk`` / ``cfg_clk`` | 0.345 / 0.295 ns | 0.445 / 0.449 ns |
| top cell area | 967,785 um2 | 990,336 um2 (43,790 cells) |
| sign-off power, partition / top | 17.818 / 100.86 mW | 27.076 / 149.01 mW |
| IR drop, partition (VDD) | 0.079% | 0.085% (1.03 mV) |
| IR drop, top | 0.706% (VDD) | 0.372% (VSS, 4.46 mV); VDD 0.301% |
| IR sum | 0.786% | 0.457% |
| mutants, partition / top | 96.7% / 93.3% | 96.7% / 93.3% |

Release 1.1's power and IR figures were taken from the mixed traffic of
``test=workload``; release 1.2's from the full-load window of the same run,
which now holds long phases at line rate (the plan, section Power).

Workloads before and after
--------------------------

| figure | release 1.1 | release 1.2 |
|---|---|---|
| full load: lowest channel's data-bus occupancy | 52.9% (mixed traffic, 2,115 of 4,000 cycles) | 93.2% (goal 95.4%) |
| full load: W and R beats per 1,000 cycles | 508 (mixed traffic) | 827 (goal 848) |
| mixed traffic: beats per 1,000 cycles | 508 | 661 |
| one channel busy: channel 0's occupancy, beats | not measured | 96.9%, 215 |
| full load, block (power check, typical) | 117.641 mW\*: cells 110.296 (clock 62.554, sequential 32.249, combinational 15.496, leakage 0.050\*), macros 7.346\* | 148.579 mW\*: cells 133.946 (clock 66.661, sequential 43.080, combinational 24.204, leakage 0.051\*), macros 14.634\* |
| full load, top's own cells / four partitions | 34.097 / 83.549 mW\* | 40.689 / 107.890 mW\* |
| one channel, block | 45.186 mW\*: cells 43.724 (clock 28.105, sequential 11.233, combinational 4.388), macros 1.461\* | 51.290 mW\*: cells 47.408 (clock 27.606, sequential 13.132, combinational 6.674), macros 3.882\* |
| idle, block | 14.833 mW\*: cells 14.831 (clock 12.955, sequential 1.796, combinational 0.080), macros 0.002\* | 14.798 mW\*: cells 14.796 (clock 12.939, sequential 1.792, combinational 0.065), macros 0.002\* |
| idle share of full load (standard cells) | 13.4% (14.798 of 110.650 mW) | 11.0% (14.798 of 134.400 mW) |
| one channel share | 39.5% (43.740 mW) | 35.3% (47.420 mW) |

Figures marked \* include the SRAM macros, whose power comes from their
Liberty views at the typical corner, and are estimates.

The project's own checks, inside ``make signoff``, all passed::

    PASS flat_timing: func_slow: setup 0.069 ns, hold 0.068 ns
    PASS flat_timing: func_fast: setup 2.478 ns, hold 0.050 ns
    PASS power: idle: standard cells 14.798 mW, 11.0% of full load (134.400 mW), at most 15%
    PASS power: one_channel: standard cells 47.420 mW, 35.3% of full load (134.400 mW), at most 40%
    PASS gate_share: 24892 of 25181 flops behind a gate (98.9%, at least 90%)
    PASS march_netlist: the mbist run passed, with BIST accesses at all 16 macros
    PASS ir_sum: 0.457% of the supply, at most 1.6%

with scan shift through all 12 chains, four-state reset, SRAM enables in the
workload, one-channel, idle and MBIST runs, pin order and both floorplan
checks; March C- ran 13,920 cycles with 142,944 BIST accesses. Each of the
11 bad cases of ``tests/cases`` failed its check, as it must.

Views for integration
---------------------

``make handoff JOBS=4`` ran while ``make signoff``'s own checks were still
running, and ended with exit status 0: ``PASS handoff`` at both levels,
38 files in the manifest with the commit ``d4b77db``, no file of the
checkout changed, and the verdicts PASS (``mcdp_chan``) and FAIL
(``mcdp_top``). Its three bad cases failed, as they must. The top's views
are those of a layout that sign-off failed, and are not for integration.

After the run
-------------

The timing repair stage now stops when an antenna violation remains after
its rounds, as it does on a router violation, so that such a layout no
longer reaches sign-off. The repair itself is not mended: its diodes go
where the net's old loads were. ``signoff/pending`` lists the antenna row.

.. image:: images/t28_mcdp_top_floorplan.png

.. image:: images/t28_mcdp_top_final.png

.. image:: images/r18_mcdp_chan_final.png
