R20, T34 and T35: reset assertion on clock edges, settings beside the partitions
================================================================================

Commit ``10a197c`` makes a core reset's assertion change the DFI outputs and
the AXI4 and AXI4-Lite readies and valids on clock edges alone (design
review C10), takes the register file's apply fix of ``eco/`` into the RTL,
and moves the settings' shadow copy from the bridge to one copy beside each
partition. Both levels were built again from an empty build folder at 8
threads: the partition as R20 (with the second ECO round of ``4cf0060``) and
the top as T34. T35 is the same top with one more gate term (``8be310d``),
stopped after its ECO rounds. None of these is a release run.

R20: the partition
------------------

The partition's DFI registers now take the partition's reset as data, and
the formatter's gate enable is set synchronously. The first build, with one
ECO round, read +0.117 ns on the round's own estimates and -0.165 ns after
the final extraction::

    Startpoint: cfg_ref_en (input port clocked by clk)
    Endpoint: u_dfi.gate_enable$_DFF_P_
               -0.165   slack (VIOLATED)
    Startpoint: u_dfi.u_return.ret_data[7]$_DFF_P_
    Endpoint: u_merge.stage_fix[0]$_SDFF_PP0_
               -0.082   slack (VIOLATED)

``gate_enable``'s next state is now ``!rst_n || gate_wake``, one term more
on a path that had 0.20 ns at global route. The partition now takes a second
round on the first round's extraction, as the top does (``4cf0060``), and
the build went on from the first round's database.

.. list-table::
   :header-rows: 1

   * - figure
     - R19 (release 1.2's database)
     - R20
   * - setup, slow / hold, fast (sign-off)
     - +0.218 / +0.052 ns
     - +0.101 / +0.022 ns
   * - cell area, routed
     - 532,532 um2
     - 530,075 um2
   * - cells in synthesis
     - 19,953
     - 20,048
   * - power at full load (typical)
     - 27.755 mW
     - 27.268 mW
   * - static IR drop
     - 0.086%
     - 0.063% (0.757 mV)
   * - ``clk`` port skew, clock slew at typical
     - 0.384 ns, 98.0 ps
     - 0.447 ns, 86.0 ps

``signoff run signoff/mcdp_chan.toml -j 5 --record`` gave SIGNOFF PASS (29
passed; not applicable: frozen, rebuilt, levels, faults, record). DRC on the
full deck took 1,234 s and LVS 516 s.

T34: the top
------------

The settings' copy beside each partition was placed under it by global
placement alone (``u_chan3``'s copy and its buffers between x = 4,225 and
5,050 um, median 4,722 um, where the partition's corridor pins span 4,843 to
5,114 um). The paths from the bridge
into ``u_chan3`` and ``u_chan2`` that ended T33 at -0.559 ns are gone from
the worst paths:

.. list-table::
   :header-rows: 1

   * - stage
     - T33 setup / hold (ns)
     - T34 setup / hold (ns)
   * - ``5_1_grt`` (repaired)
     - -0.337 / -0.163
     - -0.045 / -0.033
   * - ``5_3_eco`` (first round)
     - -0.494 / +0.074
     - +0.306 / +0.050
   * - ``5_4_eco`` (second round)
     - -0.437 / +0.057
     - +0.316 / +0.050
   * - final, slow / fast hold
     - -0.559 / +0.041
     - +0.323 / +0.035
   * - ``clk`` port skew, slow
     - +0.781
     - +0.383

The router ended with 0 violations and 0 antenna violations after 3 rounds.
The flow took 85 minutes (detailed route 1,676 s, the two ECO rounds 870 and
766 s)::

    mcdp_top final_func: final, mode func
    setup WNS slow                    0.323 ns
    hold WNS fast                     0.035 ns
    cell area                        982033 um2
    slew, cap, fanout              clean
    port skew clk slow             -0.303 / +0.383 ns (717 registers)
    port skew cfg_clk slow         -0.315 / +0.186 ns (100 registers)

.. figure:: images/t34_mcdp_top_floorplan.png

   T34's routed top (``make picture``): the four partitions with their
   macros, the top's cells in the corridor shaded by density, and the pins
   on the edges.

.. figure:: images/t34_mcdp_top_final.png

   T34's final layout as the flow draws it.

``signoff run signoff/mcdp_top.toml -j 8 --record`` on T34 with R20's
report passed every check but ``levels``, which failed because R20's report
named ``rtl/mcdp_bridge.sv`` among its inputs (the partition's bench reads
the top's RTL), and a comment in it had been edited after R20's sign-off::

    FAIL  levels       0 of 1 items passed, 0 s
            fail mcdp_chan: build/signoff/mcdp_chan/report.json says PASS,
            but changed since: rtl/mcdp_bridge.sv
    SIGNOFF FAIL mcdp_top (not signed off): 29 passed; failed: levels

The partition's sign-off was run again with ``--record`` (SIGNOFF PASS, 29
passed, the same figures). ``levels`` alone then passed on the top (``--only
levels``), and the whole top was run again with ``--record``: SIGNOFF PASS
(30 passed; not applicable: frozen, rebuilt, faults, record). Its DRC took
4,085 s, with four of the deck's parts running about an hour each.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - T34
   * - setup, slow / hold, fast (sign-off)
     - +0.150 / +0.021 ns (T27, the record)
     - +0.313 / +0.035 ns
   * - ``clk`` / ``cfg_clk`` port skew, slow (limit 0.5 ns)
     - 0.445 / 0.449 ns (T28)
     - 0.383 / 0.315 ns
   * - clock slew at typical
     - 121.8 ps (T28)
     - 114.7 ps
   * - sign-off power at full load
     - 149.251 mW (T27, at 827 beats)
     - 150.0 mW (861 beats)
   * - static IR drop
     - 0.372% (T28)
     - 0.387% (4.645 mV)
   * - cells in synthesis, cell area
     - 24,501, 996,563 um2 (T27)
     - 24,956, 982,033 um2
   * - mutants (control)
     - 93.3% (90%) (T28)
     - 90.0% (90.0%)

The survivors that the mutant check names include one new with this change:
``issue`` held high in ``issue && issue_mask[0]`` of the read enable, which
only a read enable latency of 0 can see, and no run sets it below 2 (test
plan, Not covered). No case was added for it.

The reset assertion
-------------------

The flat timing check (``make checks``) on T34 with R20 finds no path through
a clear or preset pin to any DFI output or AXI4 or AXI4-Lite ready or valid,
and reports the slack from the release copies into each channel's DFI
registers: +1.688, +2.892, +2.189 and +1.605 ns for channels 0 to 3 (slow,
``func``). On the synthesized netlists of ``b156113`` the same search fails
on 294 pins, every DFI output and the ten readies and valids, and its case
in ``tests/cases`` fails as it must. The first version of the check stopped
in ``shift``, where the reset pins drive the regions past the release
registers and no such path exists; it now reports the figure in ``func`` and
``mbist`` alone.

The project's own checks (``make checks``, beside the top's sign-off, with
the flat timing again after its fix) on T34 with R20:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, six sessions
     - passed: setup +0.101 ns (slow), hold +0.022 ns (fast); ``cfg_clk`` to
       ``clk`` +0.442 ns setup and +0.057 ns hold (fast), ``clk`` to
       ``cfg_clk`` +3.750 ns setup and +0.187 ns hold (fast)
   * - scan shift
     - passed on every chain of both levels
   * - four-state reset
     - partition passed (20 of 20 control outputs); **top failed**: 1 of
       43, ``axi_bvalid`` unknown from cycle 0
   * - power ratios
     - passed: idle 11.3% (15.098 mW), one channel 35.0% (46.720 mW), of
       133.500 mW of standard cells at full load
   * - gate share
     - passed: 98.8% (25,083 of 25,390 flops)
   * - SRAM enables, March C- on the netlists, pin order, floorplans
     - passed (March C-: 13,840 cycles, 142,944 BIST accesses)
   * - IR sum
     - passed: 0.063% + 0.387% = 0.450% of the supply, at most 1.6%

Every bad case of ``tests/cases`` failed as it must (13 cases).

T35: the table gate open in reset
---------------------------------

A reading of the change, with a probe on the gate-level ``mcdp_bresp``,
found that ``axi_bvalid`` stays unknown in a four-state simulation from
power-up: it clears on the edges of the table's gate, and that gate's enable
is ``axi_bvalid`` itself among others. T34's four-state reset check fails on
exactly that output. T35 (``8be310d``) adds ``!rst_n`` to the gate's enable
and was built from T34's partition folder. Its top came out of global route
with the register file's read path along the corridor at -0.604 ns, and
neither ECO round moved it::

    Startpoint: u_ctrl.u_regs.ar_full$_DFF_PN0_   (cfg_clk)
    Endpoint: u_ctrl.u_regs.axil_rdata[15]$_DFF_PN0_
    _22691_/Y (sg13g2_nand3_1)   1.650
    _22847_/Y (sg13g2_o21ai_1)   1.862
              -0.604   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - stage
     - T35 setup / hold (ns)
   * - ``5_1_grt`` (repaired)
     - -0.604 / -0.095
   * - ``5_3_eco`` (first round)
     - -0.697 / +0.057
   * - ``5_4_eco`` (second round)
     - -0.730 / +0.061

T35 was stopped in its last timing repair, and main keeps T34's RTL
(``f5cab68``). Why one more term in a gate enable placed the register file's
read logic so differently was not traced. The fix stays open, with the
four-state check's miss.

Not run
-------

No release run. The steps of ``make handoff`` were run one by one on R20
and T34 (views, then each level's readback, the manifest and its check, the
bad cases): ``PASS handoff`` at both levels, with every readback within
0.005 ns of sign-off's slack (the top's worst: setup +0.313 ns slow, hold
+0.035 ns fast), and each bad case failing as it must.
