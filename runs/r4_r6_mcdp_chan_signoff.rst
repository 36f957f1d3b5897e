R4 to R6: the partition on frozen RTL, and its whole sign-off runs
==================================================================

R4 took ``mcdp_chan`` to GDS on the RTL of ``ca47b8e``, which adds the clock
gates that the power study asked for (the DFI read data, address and bank,
and the upper bits of the refresh counter), with the flow of ``adb040b``.
The whole sign-off run on it (``signoff run signoff/mcdp_chan.toml``) took
19 minutes on 4 threads and passed DRC, LVS, routing, antennas, equivalence,
crossings, the grid, power, IR drop, placement, macros, corners,
parasitics, clocks, constraints, coverage, mutants and the bench. Its own
lines for what did not pass:

::

    OPEN  electrical   25 of 28 items passed, 154 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_rb.u_rb32.g_256x32.u_macro/A_MEN 0.6018 ns (at most 0.5952), u_rb.u_rb32.g_256x32.u_macro/A_WEN 0.6018 ns (at most 0.5952)
    OPEN  slack        61 of 63 items passed, 154 s
            fail setup/func/slow_1p08V_125C: -0.12287 ns (at least 0), u_dfi.u_return.input_valid$_DFF_PN0_/Q to u_merge.copy_checks[35]$_DFF_P_/D; 1 of 9154 endpoints miss, by 0.1229 ns in all
    OPEN  gatesim      0 of 22 items passed, 996 s
            fail synth/test=workload: fails from seed1: %Error: mcdp_read_order.sv:198: Assertion failed in mcdp_tb.dut.u_read_order: 'assert' failed.
    figures: ... die_area_um2=1.5084e+06 core_area_um2=1.4919e+06 cell_area_um2=5.5134e+05 ... power_mw=18.758 period_ns=7.5 setup_slack_ns=-0.12287 hold_slack_ns=0.048174

Diagnosis and fixes:

- The one setup miss runs from the DFI return valid through the merge's
  capture and bypass select into the partial checks of the copy. Before the
  ECO it stood at +0.059 ns. The ECO sized to a margin of 0.1 ns, rerouted
  655 nets, and the path came back 0.18 ns slower. The ECO now keeps the
  same 0.3 ns margin as the repairs before it (``bd867a7``), which R5 tests.
- The two slew misses are on one return-buffer SRAM's write port, 1% over
  the macro's own limit after the ECO's reroute. They are left for the next
  ECO round.
- Every gate-level run failed at 4 ns on the read ordering's new head check,
  in the top's RTL around the partition's netlist. The gate-level runs start
  from random register contents, and the top's core reset follows the
  clock, so for the first cycles the check read random pointers. The top's
  checks now start at the first core reset (``da308cd``).

Sign-off measured 0.468% static drop in the partition at full load (5.6
mV), 18.8 mW for the partition in the bench's workload, and 57.6%
utilization (cells and macros over the core). The project's own scan
shift and four-state checks passed on R4's netlist: both chains shift 64
bits out after 2,176 shifts, and all 20 control outputs are known for 200
cycles after reset.

R5 reran the ECO and everything after it with the 0.3 ns margin, on the
same RTL and routed database (flow of ``bd867a7``). The ECO then sized to
+0.166 ns on estimates for the changed nets, and the final extracted
timing read +0.173 ns setup and +0.048 ns hold. The whole sign-off run on
R5 passed every check that R4 passed, and now slack and the gate-level runs
too (all 22). Its own summary, where each "failed" item is a pending row
that nothing fails under any more:

::

    OPEN  electrical   25 of 28 items passed, 351 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_rb.u_rb32.g_256x32.u_macro/A_MEN 0.6018 ns (at most 0.5952), u_rb.u_rb32.g_256x32.u_macro/A_WEN 0.6018 ns (at most 0.5952)
    FAIL  slack        63 of 64 items passed, 351 s
            fail pending/*: nothing fails under the pending row mcdp_chan:slack: remove the row
    FAIL  gatesim      22 of 23 items passed, 962 s
            fail pending/*: nothing fails under the pending row mcdp_chan:gatesim: remove the row
    figures: ... cell_area_um2=5.5137e+05 ... power_mw=18.758 period_ns=7.5 setup_slack_ns=0.17269 hold_slack_ns=0.048174

The two slew misses remain. One ``sg13g2_nor2_1`` drives both return-buffer
macros' A-port enables. The ECO now sizes up the driver of every pin over
its slew limit (``981af47``), which R6 confirms.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup, routed and extracted (ns)
     - -0.123 (1 endpoint)
     - +0.173
   * - hold, fast corner (ns)
     - +0.048
     - +0.048
   * - sign-off checks passed
     - 21, with slack, electrical and the gate-level runs open
     - every one but electrical and record
   * - cell area (um2)
     - 551,336
     - 551,367

R6 reran global routing and everything after it with that ECO (flow of
``9a43648``; that commit's antenna changes act only where congestion is
allowed, which the partition does not). The ECO sized the one
``nor2_1`` up, and the final extracted timing read +0.128 ns setup and
+0.048 ns hold. The sign-off run with ``--record`` wrote ``runs/signoff.csv``
and passed every check, with only the two pending rows left that nothing
failed under any more:

::

    PASS  slack        63 of 63 items passed, 280 s
    FAIL  electrical   28 of 29 items passed, 278 s
            fail pending/*: nothing fails under the pending row mcdp_chan:electrical: remove the row
    PASS  gatesim      22 of 22 items passed, 396 s
    PASS  drc          3 of 3 items passed, 772 s
    figures: ... cell_area_um2=5.5137e+05 ... power_mw=18.758 period_ns=7.5 setup_slack_ns=0.12752 hold_slack_ns=0.048174

With both rows removed, the next whole run on the same database gave the
verdict below.

::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mcdp_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The project's own checks ran on R5's netlist, not R6's, whose only change is
the one sized cell.

.. image:: images/r6_mcdp_chan_final.png

The picture is R6's routed and filled partition, macro column at the west
edge.

R6's database was signed off again on the RTL of ``79476c8``, whose
partition files differ from ``ca47b8e`` only in when their assertions start
(from the first reset on). The whole run, with ``--record``, passed again
(``SIGNOFF PASS mcdp_chan: 28 passed``, the record's figures unchanged); the
equivalence and RTL checks compare R6's netlist with the new RTL. A top on
that RTL reads this run in its ``levels`` check, and run T3's top read the
first. The project's own checks have since run on R6's final netlist inside
run T3's top (see the T3 record).
