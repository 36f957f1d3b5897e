Runs
====

Each run that decided something has a row here and a record of its own,
named in the last column. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV derates and 0.23 ns setup uncertainty. Before the clock tree the
clocks are ideal, so hold is shown only as a guide to the repair to come.
Area is standard-cell area without macros. The commits are those the run was
made from.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL, flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - ``mcdp_chan``, 16 entries
     - ``ee823b9`` with 16 entries, flow before ``c3bff78``
     - placement
     - +0.031
     - 0
     - -0.404 (ideal clock)
     - not routed
     - not routed
     - 661,218
     - P1 and P2
   * - P2
     - ``mcdp_chan``, 8 entries
     - ``ee823b9``, ``c3bff78``
     - placement
     - +0.657
     - 0
     - -0.286 (ideal clock)
     - not routed
     - not routed
     - 447,295
     - P1 and P2
   * - T1
     - ``mcdp_top``
     - ``ee823b9``, flow before ``c3bff78``
     - placement
     - -3.919
     - -102.566
     - -28.861 (ideal clock)
     - not routed
     - not routed
     - 814,802
     - T1 and T2
   * - T2
     - ``mcdp_top`` on P2's views
     - ``ee823b9``, ``c3bff78``
     - placement
     - +0.084
     - 0
     - -0.499 (ideal clock)
     - not routed
     - not routed
     - 803,033
     - T1 and T2
   * - R1
     - ``mcdp_chan``
     - ``c3bff78``, the routing flow of the next commit
     - GDS, sign-off run
     - -0.363 (flow), -0.813 (sign-off)
     - -3.010 (flow)
     - -0.084 (fast, sign-off)
     - none
     - 0
     - 520,655
     - R1
