P1 and P2: partition size against MERGE_ENTRIES
===============================================

The first synthesis of ``mcdp_chan`` with 16 merge entries gave 28,526 cells
with 2,582 buffers, so about 25,900 cells without buffers against the 16,500
that the requirements estimate. ``mcdp_merge`` alone was about 12,000 cells,
4,200 of them flops, mostly the entries' four RS words and the two 64-word
read multiplexers. With 8 entries the same flow gave 18,651 cells with 1,654
buffers, about 17,000 without, which is the count nearest 16,500 in the
accepted range of 8 to 24. ``MERGE_ENTRIES`` is therefore 8.

Both placed with positive slack at the slow corner, so the size and not the
timing decided the setting. P1 was placed on an outline sized for 16 entries
(1,316.16 x 1,469.56 um), P2 on the outline that 52% gives with 8 entries
(1,176 x 1,282.68 um).

.. list-table::
   :header-rows: 1

   * - figure
     - P1, 16 entries
     - P2, 8 entries
   * - cells after synthesis, with buffers
     - 28,526
     - 18,651
   * - flops
     - 6,238
     - 4,180
   * - clock gates
     - 142
     - 94
   * - cells placed (with repair buffers and ties)
     - 36,987
     - 24,536
   * - cell area (um2)
     - 661,218
     - 447,295
   * - utilization (cells and macros over core)
     - 50.5%
     - 50.6%
   * - setup WNS / TNS (ns)
     - +0.031 / 0
     - +0.657 / 0
   * - hold WNS before the clock tree (ns)
     - -0.404
     - -0.286

Lines from P2's reports (``reports/timing.txt`` and the global placement
log)::

    mcdp_chan placed, slow corner (1.08 V, 125 C), 5% OCV, 0.23 ns setup uncertainty, ideal clocks
    setup WNS                    0.657 ns
    setup TNS                    0.000 ns
    hold WNS (before the tree)   -0.286 ns
    [INFO GPL-1013] Total timing-driven delta area: 16995.12 (+3.94%)

On 8 threads, P2's flow took 22 s for synthesis, 2 s for the floorplan, 30 s
for global placement and 9 s for detailed placement and repair.

.. figure:: images/p2_mcdp_chan_place.png

   ``mcdp_chan`` after placement, run P2

The picture shows the macro column against the west edge and the logic
drawn toward the south-edge pins, which hold both the DFI bus and the
corridor interfaces. The north-east quarter is nearly empty. That does no
harm at placement, but the clock tree and routing runs must show whether the
south half congests.

These runs had no clock tree, routing, hold repair or power analysis. The hold
figures are with ideal clocks and only show how much repair is coming.
