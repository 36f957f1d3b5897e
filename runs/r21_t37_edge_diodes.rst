R21 and T37: diodes at the blocks' edges
========================================

Neither level's ``check_antennas`` sees across a block's edge. OpenROAD's
abstract of the partition states no antenna values at all, and the SRAMs'
LEFs give their own wire's ratio at each pin (up to 82.4, 41% of the limit
of 200), which the partition's check does not add to its own wire's: the
partition of ``fb09cd6``'s flow, built again here, ends with 0 antenna
violations in the flow, and its GDS breaks the rule inside an SRAM (below). So a net whose wire lies
on one side of an edge and whose gates lie on the other can break the rule
in the GDS while both levels pass. In ``fb09cd6``'s flow the
top placed a diode beside each partition pin, but the partition had none at
its SRAMs' inputs, and none inside at the input buffers behind its pins, so
a top route that joins its diode above the pin's layer left those buffers
exposed to the top's wire.

Commit ``5632be6`` places an ``sg13g2_antennanp`` at both levels, before
global routing, beside every input of an SRAM or a partition, every gate
that one of them drives and every gate that an input port of the level
drives. Nets driven by a tie are left out. Repair buffers take some of
these pins off the nets of their diodes, so the repair after global routing
and each ECO round add a diode wherever a pin has none of its net within
100 um. ``make check-antenna-gds`` (``edf1247``) runs the kit's antenna
deck on each level's GDS, SRAMs and partitions included, as a copy that
counts a diode or a driver only from the metal that joins it to the gate.

Both levels were built from an empty build folder at 8 threads on a new
machine of the same kind: the partition as R21 and the top as T37 on R21's
views. This is not a release run.

Before the change
-----------------

The partition of ``fb09cd6`` was built again here from an empty folder at 4
threads (a check of the old flow only, not a run of the table), and the GDS
check failed on it, on two pairs of gates inside the write queue's 256x32
SRAM (``u_wq.u_wq32``), one pair under its ``A_ADDR[2]`` pin::

    FAIL Ant.b_Metal3: 2 gates
      gate at (379.31, 1188.24) um, ratio 230.8
    FAIL Ant.b_Metal5: 2 gates
      gate at (352.29, 1190.05) um, ratio 221.3

The kit's deck as installed passes such gates, since it counts every diode
and driver on a net from Metal1 up. The check's case in ``tests/cases``, a
gate on 300 um of Metal2 whose diode only Metal3 joins, fails on Metal2 at
601.2 and passes with the diode joined by Via1.

The diodes
----------

.. list-table::
   :header-rows: 1

   * - edge pins
     - R21 (partition)
     - T37 (top)
   * - inputs of SRAMs or partitions
     - 376
     - 848
   * - gates behind an SRAM or partition output
     - 96
     - 705
   * - gates behind an input port
     - 211
     - 545
   * - diodes added at global route, before / after its repairs
     - 683 / 16
     - 2,098 / 41
   * - diodes added by the ECO rounds and the last repair
     - 0
     - 4, 6 and 24
   * - diodes in the final layout, these and the router's
     - 721
     - 2,256

The SRAMs' tied inputs (write masks, the B port's data and write enables,
the delay pins) are the ones left out. The diodes beside the SRAM pins sit
beyond the macros' halo, a median of 16.6 um and at most 82.1 um from their
pins. At the top, the corridor's full rows put 25 of the pins' nearest
diodes over 100 um away after the second ECO round, and the last repair
added 24.

R21: the partition
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R20
     - R21
   * - setup, slow / hold, fast (sign-off)
     - +0.101 / +0.022 ns
     - +0.247 / +0.049 ns
   * - cell area (sign-off)
     - 530,075 um2
     - 533,620 um2
   * - sign-off power at full load
     - 27.268 mW
     - 27.236 mW
   * - GDS antenna check
     - not run
     - passed

Global route ended at -0.039 ns, the extraction before the first ECO round
read +0.117 ns, and the flow's final timing +0.246 / +0.049 ns. The router
ended with 0 violations and 0 antenna violations after 1 round. Sign-off
with ``--record``: SIGNOFF PASS (29 passed; not applicable: frozen, rebuilt,
levels, faults, record).

T37: the top
------------

.. list-table::
   :header-rows: 1

   * - stage
     - T36 setup / hold (ns)
     - T37 setup / hold (ns)
   * - ``5_1_grt`` (repaired)
     - -0.043 / -0.179
     - -0.012 / -0.088
   * - ``5_3_eco`` (first round)
     - +0.093 / +0.051
     - +0.262 / +0.050
   * - ``5_4_eco`` (second round)
     - +0.306 / +0.052
     - +0.196 / +0.050
   * - final, slow / fast hold
     - +0.306 / +0.050
     - +0.153 / +0.047
   * - ``clk`` port skew, slow
     - +0.331
     - +0.357

Hold at global route is the slow corner's. The extraction before the first
ECO round read -0.704 ns on the register file's read path
(``u_ctrl.u_regs.read_started`` to ``axil_rdata[3]``, 14.8 ns of data path
in the 15 ns ``cfg_clk`` period), where global route had read +1.183 ns on
the same path. Its 37 stages run from x = 3,589 um to x = 15 um and back to
2,600 um along one row band of the corridor, on 200 to 400 um of Metal3 to
Metal5 each, and every stage came out about a third slower than the global
route's estimate. The first round's sizing and its buffers beside 11 slow
drivers brought it back, and it did not return. This is the register file's
fragility that T35 showed, met here after extraction rather than at global
route. The router ended with 0 violations and 0 antenna violations after 1
round.

.. figure:: images/t37_mcdp_top_floorplan.png

   T37's routed top (``make picture``).

Sign-off
--------

``signoff run --record`` on R21 gave SIGNOFF PASS (29 passed; not
applicable: frozen, rebuilt, levels, faults, record), and on T37 with that
report SIGNOFF FAIL (29 passed; failed: electrical; not applicable: frozen,
rebuilt, faults, record). Its DRC took 4,971 s::

    FAIL  electrical   25 of 28 items passed, 537 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _22243_/B 2.721 ns (at most 2.507), _22242_/Y 2.721 ns (at most 2.507)

``_22242_`` is an ``sg13g2_a221oi_1`` of the register file's read mux at
x = 2,990 um, driving one ``and2`` 384 um east. The kit has no larger
a221oi, so the ECO rounds' sizing could not mend it, and their slow-driver
buffers take only gates on paths near the setup limit (this one had
+1.978 ns). The flow's final report read ``slew, cap, fanout clean``: it
kept the return value of ``report_check_types``, which prints its report
and returns nothing, so that line has read clean in every run so far,
whatever the checks held. Commit ``93c2771`` writes the report to a file
and reads it back, and the last repair (``5_5_eco``) puts an
``sg13g2_buf_4`` beside the driver of each signal net still over a slew
limit.

.. list-table::
   :header-rows: 1

   * - figure
     - T36
     - T37
   * - setup, slow / hold, fast (sign-off)
     - +0.195 / +0.050 ns
     - +0.307 / +0.047 ns
   * - ``clk`` / ``cfg_clk`` port skew, slow (limit 0.5 ns)
     - 0.331 / 0.134 ns
     - 0.357 / 0.221 ns
   * - clock slew at typical
     - 122.3 ps
     - 114.0 ps
   * - slew, signal pins
     - clean
     - 2 pins over (2.721 against 2.507 ns)
   * - sign-off power at full load
     - 150.6 mW
     - 150.95 mW
   * - static IR drop
     - 0.369% (4.428 mV)
     - 0.369% (4.430 mV)
   * - cell area
     - 984,085 um2
     - 986,360 um2
   * - mutants (control)
     - 90.0% (90.0%)
     - 90.0% (90.0%)

T38: the last repair on T37
---------------------------

A copy of T37's build folder ran from the last repair on with ``93c2771``'s
flow: one driver buffered, 24 edge diodes added where the nearest lay over
100 um away, 28 nets rerouted, 0 router and 0 antenna violations. The
flow's final timing is +0.153 / +0.047 ns as T37's, and its electrical
report now lists only the ``clk`` port's fanout of 10, which sign-off does
not count. ``signoff run --only
electrical,slack,corners,parasitics,antenna,routing,placement`` passed all
seven (setup +0.311 ns, hold +0.047 ns, electrical 28 of 28). T38 has no
whole sign-off run. In the partition, whose final report ran again, the
electrical report now lists four clock leaf buffers at a fanout of 9, of
which four are the diodes of the SRAM clock pins they drive; sign-off
counts diodes as capacitance, not fanout.

The GDS antenna check
---------------------

.. list-table::
   :header-rows: 1

   * - GDS
     - result
     - time
   * - partition of ``fb09cd6``'s flow (4 threads, here)
     - fail: Metal3 230.8, Metal5 221.3
     - 8 min at 2 threads
   * - R21
     - pass
     - 7.5 min at 2 threads
   * - T37
     - fail: one net, Metal4 569.2
     - 40 min at 4 threads
   * - T38
     - fail: the same net, Metal4 569.2
     - 47 min at 3 threads

T37's failing gates are the input of ``u_chan2``'s ``hold14307``, a hold
buffer on the partition's input ``wd_word[25]``. Its diode,
``edge_diode_378``, was legalised 20 um away, since the rows along the
partition's pins are full of input and hold buffers, and the router joined
it by Metal4 up to Metal5 and down again. Below Metal5, then, the gate
carries the partition's Metal2 to Metal4 and the top's wire to the pin with
no diode. A diode beside each gate is not enough where the router may join
it high. The fix that follows the kit's notes is to give each input of the
partition's abstract a gate area, so that the top's own antenna check and
repair see the pin as a gate; that needs both levels built again and was
not made in this run. ``signoff/pending`` lists the net.

The project's own checks
------------------------

``make checks`` on R21 and T37, beside the top's sign-off (the GDS check
separately, as above), then ``check-ir-sum`` on both sign-off reports:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, six sessions
     - passed: setup +0.247 ns (slow), hold +0.047 ns (fast); no path
       through a clear or preset pin to a DFI output, an AXI4 or AXI4-Lite
       ready or valid, or ``irq``; ``cfg_clk`` to ``clk`` +1.147 ns setup
       (slow), ``clk`` to ``cfg_clk`` +2.393 ns setup (slow)
   * - scan shift
     - passed on every chain of both levels
   * - four-state reset
     - passed: partition 20 of 20, top 43 of 43 control outputs known
   * - power ratios
     - passed: idle 11.5% (15.498 mW), one channel 35.3% (47.420 mW), of
       134.500 mW of standard cells at full load
   * - gate share
     - passed: 98.8% (25,083 of 25,390 flops)
   * - SRAM enables, March C- on the netlists, pin order, floorplans
     - passed (March C-: 13,840 cycles, 142,944 BIST accesses; partition
       utilization 52.3%)
   * - IR sum
     - passed: 0.066% + 0.369% = 0.436% of the supply, at most 1.6%

Every bad case of ``make checks-cases`` failed as it must (13 cases, the
GDS antenna check's among them).

Not run
-------

No release run, and no ``make handoff`` on R21 and T37. The integration
notes' clock skew rule for ``cfg_clk`` still comes from T36's flat timing
and was not derived again.
