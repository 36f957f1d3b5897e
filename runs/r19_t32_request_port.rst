R19, T32 and T33: the request port's change at full load
=========================================================

Commit ``ca5aae2`` changes the request port at the top (design review F3)
and leaves the partition as released. The full-load run of the bench moves
from 93.2% occupancy and 827 beats per 1,000 cycles to 96.9% and 861,
within the goals of 95.4% and 848. These runs measure what the change does
to sign-off's power at full load and to the top's closure. None of them is
a release run: each build folder held a copy of release 1.2's ``mcdp_chan``
folder (R18), whose stages were found up to date and not run again, and the
clones had no lock folder beside them, so ``lock`` was not applicable.

R19: the partition's sign-off on the new full load
--------------------------------------------------

``signoff run signoff/mcdp_chan.toml -j 4 --record`` on R18's partition
database, with the bench of ``ca5aae2``, gave SIGNOFF PASS (28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record). Its power and IR
drop are taken over the full-load window of the workload run, which now
carries more traffic:

.. list-table::
   :header-rows: 1

   * - figure
     - R18 (``d4b77db``)
     - R19 (``ca5aae2``)
   * - full load, occupancy and beats per 1,000 cycles
     - 93.2%, 827
     - 96.9%, 861
   * - mixed traffic, beats per 1,000 cycles
     - 661
     - 711
   * - partition power at full load (typical)
     - 27.076 mW
     - 27.755 mW
   * - static IR drop, VDD and VSS
     - 0.085% (1.03 mV) and 0.064%
     - 0.086% (1.03 mV) and 0.065%
   * - setup and hold
     - +0.218 ns, +0.052 ns
     - the same database and figures

DRC (full deck, 1,110 s) and LVS (640 s) passed on the unchanged layout.
``runs/signoff.csv`` takes the four partition figures that moved. The
``ordering`` case added afterwards in ``3c5cd9e`` prints no figure, and the
top's synthesis of ``3c5cd9e`` writes the same netlist as ``ca5aae2``'s.

T32: the global route stops in the antenna repair
-------------------------------------------------

T32 is the top of ``ca5aae2`` built at 8 threads on R18's partition. The
netlist gains nine registers and a few gates over release 1.2's, and
placement moved enough that the hold repair at global route had 676
endpoints to mend (T30 had 535) and the first check found 111 antenna
violations (T30 had 80). The first global route converged without
overflow, as in T30. The global router's antenna repair then inserted 76
jumpers and 107 diodes in two rounds, and its own reroute in the third
round stopped on two horizontal gcells over capacity in the corridor's
centre::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
        bbox = (2433.6000, 388.8000) - (2440.8000, 396.0000) on Layer -
    [ERROR GRT-0232] Routing congestion too high.

The corridor's centre, below the two middle partitions and round the AXI4
pins, is the most crowded part of the top (picture below, from T33's global
route), and the antenna repair's jumpers and diodes land there.

.. figure:: images/t33_mcdp_top_grt.png

   T33's global route congestion: the partitions (dark) above, the
   corridor below with its crowded centre.

Each probe below ran the global-route stage alone on a copy of T32's build,
at 8 threads, from T32's clock-tree database:

.. list-table::
   :header-rows: 1

   * - setting
     - result at global route
   * - the repair's stop on GRT-0232 let through (a script change)
     - stage passes; setup -3.15 ns and hold -3.84 ns, a response net of
       ``u_chan3`` detoured so far that one buffer reads 5.6 ns
   * - ``GRT_ALLOW_CONGESTION = 1``
     - the same, with the last route ending congested (GRT-0115)
   * - ``ANTENNA_ITERATIONS = 1``
     - stage passes, 38 violations left; setup -3.14 ns, the same detour
   * - ``ANTENNA_MARGIN = 5``
     - the same rounds as with 15 (111 violations, 70 jumpers, 76 diodes),
       stopped
   * - ``ANTENNA_ITERATIONS = 0``
     - stage passes, 111 violations left to the router's antenna rounds;
       setup -0.337 ns (``cfg_rdlat`` to ``u_chan3``, the path that the ECO
       rounds mend in every build), hold -0.163 ns

T33: the top with the router's antenna rounds alone
---------------------------------------------------

T33 continues T32's build from its clock-tree database with
``ANTENNA_ITERATIONS = 0`` at the top (``7a7799d``), at 8 threads. The
global route converged without overflow and its repair left setup at
-0.337 ns and hold at -0.163 ns. The detailed router converged to no
violation, and its antenna rounds then placed 105, 4 and 1 diodes and left
none::

    mcdp_top 5_2_route: detailed route, timing on global-route estimates
    setup WNS default                -0.337 ns
    hold WNS default                 -0.163 ns
    cells                             43886
    cell area                        990192 um2
    router violations              0
    antenna repair rounds          3
    antenna violations             0

The two repair rounds on extracted parasitics then left setup short on the
configuration outputs of the register bridge into the far partitions, the
paths that were already T30's worst (``cfg_rdlat[0]`` to ``u_chan3`` at
+0.094 ns in T30's sign-off):

.. list-table::
   :header-rows: 1

   * - stage
     - T30 setup / hold (ns)
     - T33 setup / hold (ns)
   * - ``5_2_route`` (global-route estimates)
     - -0.024 / -0.225
     - -0.337 / -0.163
   * - ``5_3_eco`` (first round)
     - +0.017 / +0.100
     - -0.494 / +0.074
   * - ``5_4_eco`` (second round)
     - +0.186 / +0.119
     - -0.437 / +0.057

T33's worst path after the second round starts at
``u_ctrl.u_bridge.cfg_rdlat[1]``, clocked at 5.35 ns through the tree's
balancing delays and the bridge's shadow gate, and runs 2.5 ns through 13
buffers along the corridor to ``u_chan3/cfg_rdlat[1]``. The ECO rounds
only size and buffer such a wire. Why it came out 0.5 ns slower than in
T30 was not traced.

.. figure:: images/t33_mcdp_top_floorplan.png

   T33's routed top (``make picture``): the four partitions with their
   macros, the top's cells in the corridor shaded by density, and the pins
   on the edges.

The timing repair with the tree frozen (``5_5_eco``) needed no diode, and
the final stage wrote the GDS, but T33 does not close::

    mcdp_top final_func: final, mode func
    setup WNS slow                   -0.559 ns
    setup TNS slow                   -1.362 ns
    hold WNS slow                    -0.009 ns
    hold WNS fast                     0.041 ns
    cell area                       1006752 um2
    slew, cap, fanout              clean
    port skew clk slow             -0.061 / +0.781 ns (717 registers)

Five paths miss setup, all from the bridge's ``cfg_rdlat`` and ``cfg_wrlat``
into ``u_chan3`` and ``u_chan2`` (-0.559 to -0.065 ns). Hold misses by
0.009 ns from ``u_chan0`` to ``dcmd_ack[0]``. The ``clk`` port registers of
the AXI4 intake (the AR, AW and W skids, the read ordering's R registers,
the new ``ar_waiting`` and ``init_complete_q``) sit 0.50 to 0.59 ns late
after the second round, 17 of them over the 0.40 ns at which the ECO acts,
and the final timing reads +0.781 ns against the limit of 0.5 ns. The ECO's
port-skew step delays early registers only. T30 read 0.445 ns on the same
figure.

Not run
-------

The top's sign-off, the functional ECO on T33 and the own checks were not
run: T33 does not meet timing, and a signed-off top needs those paths closed
first. The ECO's bench on main (``make eco-bench``) passes 16 of 16 with
the new port, and ``make eco-bench-case`` fails ``registers`` alone, as it
must.
