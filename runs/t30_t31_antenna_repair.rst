T30 and T31: main's top with the antenna repair, and the ECO on it
==================================================================

T30 is the top of commit ``132a95f`` built from scratch at 8 threads on
R18's partition, and T31 is the functional ECO of ``eco/`` made on T30's
routed top. The run was a clone of ``132a95f`` whose build folder held a
copy of release 1.2's ``mcdp_chan`` folder and R18's sign-off report; the
partition's stages were found up to date and not rerun. ``make top
THREADS=8``, then ``signoff run signoff/mcdp_top.toml -j 7 --release`` and
``make eco ECO_SOURCE=HEAD`` side by side, then ``signoff run
signoff/mcdp_top_eco.toml -j 5 --release``. It is not a release run: the
build folder was not empty, and the own checks (``make checks``,
``make eco-checks``) were not run in it.

The antenna violation
---------------------

Release 1.2's top (T28) failed sign-off's antenna check on one pin::

    Net: axi_wstrb[5]
      Pin:   hold27118/A (sg13g2_dlygate4sd3_1)
        Layer: Metal2
          Cumulative area ratio:  234.05
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The second ECO round (``5_4_eco``) had moved the hold buffer 34 um north,
to (2540.6, 98.3) um, and left the violation; the port pin sits at the
south edge, so the net reaches the gate by about 100 um of Metal2. The
timing repair's five antenna rounds (``5_5_eco``) each added a diode, and
all ten landed 80 to 95 um further north, where the global route had put
the violation, off that Metal2 wire. The rows round the buffer are full
(the picture below), so the diodes could not sit beside it.

The timing repair stage now reads the violations that its rounds leave
(``reports/eco_timing_antennas.txt``), places a diode at each exposed gate
pin, lets the detailed placer legalise it with every other cell locked,
and routes the net again. On T28's own ``5_5_eco`` this took about five
minutes at 4 threads and left no antenna or router violation.

.. figure:: images/t30_mcdp_top_antenna_diode.png

   T30's top from (2500, 0) to (2620, 210) um: the hold buffer
   ``hold27118`` (blue) and the new diode ``eco_timing_diode_0`` (green),
   legalised 26 um north at (2547.4, 124.7) um.

T30 repeated T28 exactly up to the timing repair: every report of
synthesis, placement, the tree and the first two ECO rounds equals T28's
byte for byte, and the repair's summary before the diode is T28's. Its
stage summary::

    nets rerouted                  74
    clock nets rerouted            0
    router violations              0
    diodes beside exposed pins     1
    antenna violations             0

T30's sign-off
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - T28 (release 1.2)
     - T30
   * - setup slack (sign-off)
     - +0.094 ns
     - +0.094 ns
   * - hold slack (sign-off, fast)
     - +0.050 ns
     - +0.050 ns
   * - ``antenna``
     - fail, ``axi_wstrb[5]`` at 234.05
     - no violation
   * - DRC (release deck)
     - clean, 674 s
     - clean, 856 s
   * - LVS
     - clean
     - clean
   * - power at full load
     - 149.01 mW
     - 149.00 mW
   * - IR drop
     - 0.372%
     - 0.372%
   * - clock slew
     - 121.8 ps
     - 121.8 ps

::

    FAIL  antenna      1 of 2 items passed, 119 s
            fail pending/nets: nothing fails under the pending row mcdp_top:antenna:nets: remove the row
    FAIL  goals        8 of 10 items passed, 0 s
    SIGNOFF FAIL mcdp_top (not signed off): 28 passed; failed: antenna, goals; not applicable: lock, frozen, rebuilt, faults

The antenna check fails only because the clone still carried the pending
row of T28's violation, which the check reports as unused; the row is
removed on main. The two full-load goals (93.2% and 827 beats) stay
pending.

T31: the ECO on T30
-------------------

The ECO stage did what T29 did on T28: 9 cells added (the scan flop
``apply_request_last`` on ``clknet_eco_1929050``, 6 gates, 2 delay cells),
5 removed (``_29399_``, ``_29400_``, ``_29401_``, ``hold26482``,
``hold26483``), none moved, 26 nets on the pins of added and removed
cells, no antenna round, no router or antenna violation. Its final timing
is +0.094 ns setup and +0.050 ns hold fast, and the ``cfg_clk`` chain
holds 210 flops.

T31's sign-off with the release bars passed ``frozen`` (7 of 7, no change
outside the except list), ``equiv``, ``rtl``, ``slack`` (63 of 63), the
bench (16 of 16), ``mutants``, ``gatesim``, ``power``, ``ir``, LVS and DRC
(release deck, clean, 1,137 s)::

    FAIL  antenna      1 of 2 items passed, 53 s
            fail pending/nets: nothing fails under the pending row mcdp_top_eco:antenna:nets: remove the row
    FAIL  goals        10 of 13 items passed, 0 s
            fail nets_rerouted: 27 (at most 26)
            fail bench_full_load_occupancy_pct: 93.2 (at least 95.4)
            fail bench_full_load_beats_per_kcycle: 827 (at least 848)
    SIGNOFF FAIL mcdp_top_eco (not signed off): 29 passed; failed: antenna, goals; not applicable: lock, rebuilt, faults

As at the top, the antenna check fails only on the unused pending row,
removed on main. The goals that fail are pending: ``nets_rerouted`` reads
27 as in T29 (the router moves one released net aside), and the full-load
goals are the top's. The lock was not compared in either run, since the
clone had no lock folder beside it (``N/A lock``); CI's ``make test``
compares it.

.. figure:: images/t30_mcdp_top_eco_region.png

   T31's changed region, (1566, 327) to (1845, 418) um: the new cells lit
   and the nets that the ECO routed selected.

Not run
-------

The own checks of both levels (``make checks checks-cases``,
``make eco-checks``, the IR sums) did not run on T30 or T31, and neither
did ``make handoff``. T28 and T29 ran them on the same design without the
diode.
