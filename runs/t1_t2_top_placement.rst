T1 and T2: first placements of the top
======================================

T1 placed ``mcdp_top`` on the views of the 16-entry partition and missed
setup by 3.9 ns (TNS -102.6 ns) with ideal clocks. Its worst paths were not
kept before the next run replaced the reports, so the cause is not recorded
here. Between T1 and T2 the partition went to 8 entries, its views and the
die outline were rebuilt (4,883.04 x 1,627.68 um), and the top's constraints
and AXI4-Lite pin split were revised. Which of these changes recovered the
3.9 ns was not isolated. T2 then placed with positive slack, and these lines
are from its timing report:

::

    mcdp_top placed, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns setup uncertainty, ideal clocks
    setup WNS                    0.084 ns
    setup TNS                    0.000 ns
    hold WNS (before the tree)   -0.499 ns
    cells                        39065
    buffers                      9454

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2
   * - setup WNS / TNS (ns)
     - -3.919 / -102.566
     - +0.084 / 0
   * - cells placed
     - 39,585
     - 39,065
   * - cell area (um2)
     - 814,802
     - 803,033

The partition's views in T2 come from its placed database before the clock
tree, so the top's slack is an estimate until the routed partition's views
replace them.

.. figure:: images/t2_mcdp_top_place.png

   ``mcdp_top`` after placement, run T2

The corridor's cells spread over its whole length instead of gathering at
the centre above the ``axi_`` pins, since the channel interfaces pull them
toward each partition. About a quarter of the top's cells are repair
buffers (9,454 of 39,065) on the long corridor wires. The clock trees,
routing and hold repair were not run.
