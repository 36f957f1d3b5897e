T41: no gate area on partition inputs that join their gates higher up
=====================================================================

T40 signed off, but its GDS broke the antenna rule on one gate, the input
of the repair buffer ``wire20878`` (Metal3, ratio 203.3 against 200,
``runs/t40_tm2_bus_gap.rst``). Its net also runs into ``u_chan1``'s input
``dcmd_kind[2]``, whose gate the partition joins only at Metal5, together
with its diode. The abstract gave that pin its whole gate area
(0.1807 um2), because no layer is exposed. The top's ``check_antennas``
counts a pin's gate area from the pin's layer up, so it read the buffer at
128.7, guarded on Metal2 to Metal4 by a gate that the GDS joins only at
Metal5.

Commit ``e4fe78b`` gives such a pin no ``ANTENNAGATEAREA``. A pin that is
exposed on no layer keeps its whole gate area only if the partition joins
a gate to it on the pin's own layer. Exposed pins keep their figures, so
the partition's gates are held to the same limits as before. Only the
partition's views ran again (R21's layout, a new abstract), and the top
was built from synthesis on them at 8 threads, as T41.

The figures
-----------

On R21, 210 inputs reach a gate: 72 are exposed on some layer, 23 reach a
gate on Metal2 and keep their whole area, and 115 now get none
(``reports/abstract_antenna.txt``)::

    dcmd_kind[2] 0.1807 none
    wd_word[25] 0.1092 0.0487 Metal4:0.1092/12.10
    wd_word[36] 0.1092 none

With this abstract, ``check_antennas`` on T40's routed top (read from
``6_final.def``) finds the one net that the GDS check fails, and with the
old abstract none::

    Net: net20875
      Pin:   wire20878/A (sg13g2_buf_4)
        Layer: Metal3
          Cumulative area ratio:  200.73
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    [INFO ANT-0002] Found 1 net violations.

The run
-------

T41 follows T40 closely. Global route gave the same slack and the same
count of 78 estimated antenna nets, with ``net20875`` in place of
``u_chan2/wd_word[36]``, a pin that now has no gate area. Detailed routing
found 61 violating nets, as T40, and its first round cleared them. The
router put a diode (``ANTENNA_40``) beside ``wire20878``. The final top
has 2,251 diodes of ``sg13g2_antennanp`` against T40's 2,258.

.. list-table::
   :header-rows: 1

   * - stage (setup slow / hold)
     - T40 (ns)
     - T41 (ns)
   * - ``5_1_grt`` (repaired; hold slow)
     - -0.012 / -0.088
     - -0.012 / -0.088
   * - ``5_3_eco`` (hold fast)
     - +0.263 / +0.050
     - +0.262 / +0.050
   * - ``5_4_eco`` (hold fast)
     - +0.194 / +0.051
     - +0.195 / +0.050
   * - ``6_final`` (hold fast)
     - +0.151 / +0.050
     - +0.164 / +0.049
   * - cell area (um2)
     - 986,370
     - 986,346

``make check-antenna-gds-top`` (4 threads) on T41's GDS::

    PASS antenna_gds: no gate breaks an antenna rule in build/mcdp_top/6_final.gds (mcdp_top), a diode or driver counted only from the metal that joins it

Sign-off
--------

``signoff run --record`` on T41, with R21's whole sign-off report, gave
SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, faults, record).
The antenna check gives no note, so no input of the partition is left
unchecked for want of a gate area::

    PASS  antenna      1 of 1 items passed, 75 s
    PASS  slack        63 of 63 items passed, 220 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  lvs          10 of 10 items passed, 653 s
    PASS  drc          3 of 3 items passed, 3987 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS mcdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - T40
     - T41
   * - setup, slow (ns)
     - +0.306
     - +0.312
   * - hold, fast (ns)
     - +0.050
     - +0.049
   * - port skew ``clk`` / ``cfg_clk``, slow (ns)
     - 0.357 / 0.219
     - 0.358 / 0.220
   * - clock slew, typical (ps)
     - 114.0
     - 114.0
   * - power at full load (mW)
     - 150.94
     - 150.95
   * - static drop (%, mV)
     - 0.3495, 4.194
     - 0.3494, 4.193
   * - wire length (um)
     - 4,655,185
     - 4,655,849

``make checks`` and ``make checks-cases`` on R21 and T41 (``-k -j 2``,
with the top's GDS antenna check run beside them at 4 threads) passed every
check, and all 14 bad cases failed as they must. ``check-ir-sum`` first
failed for want of the partition's sign-off report in this build folder
and passed once R21's report was copied in. The figures::

    PASS flat_timing: func_slow: setup 0.247 ns, hold 0.098 ns
    PASS flat_timing: func_fast: setup 2.429 ns, hold 0.049 ns
    PASS power: idle: standard cells 15.498 mW, 11.5% of full load (134.500 mW), at most 15%
    PASS power: one_channel: standard cells 47.420 mW, 35.3% of full load (134.500 mW), at most 40%
    PASS gate_share: 25083 of 25390 flops behind a gate (98.8%, at least 90%)
    PASS xcheck: mcdp_top: all 43 control outputs known for 200 cycles after reset
    PASS march_netlist: the mbist run passed, with BIST accesses at all 16 macros
    PASS tm2_wide_space: mcdp_top: 0 places; 78 TopMetal2 polygons, 78 wide parts; ...
    PASS antenna_gds: no gate breaks an antenna rule in build/mcdp_top/6_final.gds (mcdp_top), ...
    PASS ir_sum: 0.416% of the supply, at most 1.6%

T41 is main's top, and with R21 both levels are signed off and pass every
own check. This is not a release run, and ``make handoff`` was not run on
T41. The one exposed-pin case that the abstract still states loosely, an
input whose first gate lies above Metal2 lending its figure to the top's
gates on Metal2, is left to the GDS check, which found no such net here.

.. image:: images/t41_mcdp_top_floorplan.png
