Runs
====

Each run that decided something has a row here and a record of its own,
named in the last column. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV derates and 0.23 ns setup uncertainty. Before the clock tree the
clocks are ideal, so hold is shown only as a guide to the repair to come.
Area is standard-cell area without macros. The commits are those the run was
made from.
``runs/signoff.csv`` holds the figures of the last whole sign-off run of each
level and is written by ``signoff run --record``.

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
   * - P3
     - ``mcdp_chan``, one tie per pin
     - ``78cddda``, ``4e77f02``
     - placement
     - +0.392
     - 0
     - -0.427 (ideal clock)
     - not routed
     - not routed
     - 476,075
     - P3 and P4
   * - P4
     - ``mcdp_chan``, shared ties
     - ``78cddda``, ``cb5c728``
     - placement
     - +0.397
     - 0
     - -0.427 (ideal clock)
     - not routed
     - not routed
     - 450,623
     - P3 and P4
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
   * - R2
     - ``mcdp_chan``
     - ``eeb1e4b`` without the partial checks, flow of ``4c142cf`` in part
     - GDS, sign-off ``slack`` and ``electrical``
     - +0.193
     - 0
     - +0.047 (fast)
     - none
     - 0
     - 526,443
     - R2 and R3
   * - R3
     - ``mcdp_chan``
     - ``eeb1e4b``, ``4c142cf``
     - GDS
     - +0.406
     - 0
     - +0.050 (fast)
     - none
     - 0
     - 550,387
     - R2 and R3
   * - R4
     - ``mcdp_chan``
     - ``ca47b8e``, ``adb040b``
     - GDS, whole sign-off run
     - -0.123
     - -0.123
     - +0.048 (fast)
     - none
     - 0
     - 551,336
     - R4 to R6
   * - R5
     - ``mcdp_chan``
     - ``ca47b8e``, ``bd867a7``
     - GDS, whole sign-off run
     - +0.173
     - 0
     - +0.048 (fast)
     - none
     - 0
     - 551,367
     - R4 to R6
   * - T3
     - ``mcdp_top`` on R4's and R5's views
     - ``da308cd``, ``9a43648``
     - global route; detailed route stopped at 16,695 violations
     - -2.300 (global route)
     - -180.2
     - -0.118 (slow), -0.091 (fast)
     - none after global route
     - not routed
     - 1,020,371
     - T3
   * - T3
     - ``mcdp_top``, sign-off on R6's views
     - ``da308cd``, ``a45fa90``
     - GDS after five router rounds; whole sign-off run (FAIL)
     - -3.930
     - -517
     - -0.539 (slow), -0.199 (fast)
     - none after global route
     - 11,543 router, 1,924 deck markers
     - 1,020,371
     - T3
   * - T4
     - ``mcdp_top`` on R6's views
     - ``0f62c3c``, ``648baa7``
     - global route
     - -0.907 (global route)
     - -43.3
     - +0.063 (slow), -0.049 (fast)
     - none
     - not routed
     - 1,017,742
     - T4
   * - T4
     - ``mcdp_top`` on R6's views
     - ``0f62c3c``, ``648baa7``
     - GDS after five router rounds; sign-off run of some checks
     - -2.054
     - -382
     - -0.477 (slow), -0.095 (fast)
     - none after global route
     - 11,246 router; deck not run
     - 1,017,742
     - T4
   * - R6
     - ``mcdp_chan``
     - ``ca47b8e``, ``9a43648``
     - GDS, whole sign-off run
     - +0.128
     - 0
     - +0.048 (fast)
     - none
     - 0
     - 551,371
     - R4 to R6
   * - T5, MY trial
     - ``mcdp_top`` on R7's views, ``u_chan2`` and ``u_chan3`` MY
     - ``b1a4e0e``, ``469055a``
     - global route, stopped on overflow; grid left open
     - -3.049 (before repair)
     - -18.9
     - -3.157 (slow), -2.659 (fast), before repair
     - 27
     - not routed
     - 951,000
     - T5 orientation
   * - T5
     - ``mcdp_top`` on R7's views
     - ``78cddda``, ``b1a4e0e``
     - detailed route done; ECO stopped
     - +0.004 (global route), -0.841 (extracted)
     - -13.9 (extracted)
     - -0.097 (slow), -0.085 (fast), extracted
     - none
     - 0 router
     - 974,578
     - T5
   * - R7
     - ``mcdp_chan``, 1,300.8 um wide
     - ``78cddda``
     - GDS, whole sign-off run (slack and record failed)
     - -0.051
     - not read
     - not read
     - none
     - 0
     - not read
     - R7 to R9
   * - R8
     - ``mcdp_chan``, 1,266.24 um wide, ties shared
     - ``78cddda``, before ``bb44065``
     - GDS; sign-off stopped in power, IR and gatesim
     - +0.296
     - 0
     - not read
     - none
     - 0
     - not read
     - R7 to R9
   * - R9
     - ``mcdp_chan``
     - ``78cddda``, ``bb44065``
     - GDS; sign-off run stopped with the machine
     - +0.374
     - 0
     - +0.045 (fast)
     - none
     - 0
     - 531,585
     - R7 to R9
   * - T6
     - ``mcdp_top`` on R8's views, ``-no_insertion_delay``
     - ``78cddda``, ``cd344f9``
     - global route
     - -1.008 (global route)
     - not read
     - -0.488 (slow), -0.346 (fast)
     - none
     - not routed
     - not read
     - R7 to R9
   * - R10
     - ``mcdp_chan``
     - ``a0c12e0``, sign-off from ``f10c3ed``
     - GDS, whole sign-off run (PASS)
     - +0.374
     - 0
     - +0.045 (fast); +0.036 in sign-off
     - none
     - 0
     - 531,585
     - R10
   * - T7
     - ``mcdp_top`` on R10's views, groups seeded
     - ``860ca64``, ``a0c12e0``
     - global route, stopped in its extra iterations
     - -0.759 (after the tree)
     - -15.1
     - +0.052 (slow), +0.040 (fast), after the tree
     - not cleared after 31 extra iterations
     - not routed
     - 1,123,217
     - T7 to T9
   * - T8
     - ``mcdp_top``, seeded, cells pulled back
     - ``860ca64``, ``c7de101`` in part
     - global route, stopped in its extra iterations
     - -0.736 (after the tree)
     - -5.4
     - +0.057 (slow), +0.045 (fast), after the tree
     - not cleared after 30 extra iterations
     - not routed
     - 1,125,545
     - T7 to T9
   * - T9
     - ``mcdp_top``, unseeded, cells pulled back
     - ``860ca64``, ``c7de101``
     - global route (FAIL on overflow)
     - -0.013 (after the tree)
     - -0.013
     - +0.074 (slow), +0.049 (fast), after the tree
     - 44 edges
     - not routed
     - 933,725
     - T7 to T9
   * - T11
     - ``mcdp_top``, density 0.50
     - ``860ca64``, ``ab0869b``
     - global route (FAIL on overflow)
     - +0.002 (after the tree)
     - 0
     - +0.085 (slow), after the tree
     - 28 edges
     - not routed
     - 952,794
     - T11 and T12
   * - T12
     - ``mcdp_top`` on R10's views, routability-driven
     - ``860ca64``, ``40104f3``
     - GDS, whole sign-off run
     - +0.007
     - 0
     - +0.089 (slow), +0.013 (fast)
     - none
     - 0 router
     - 975,862
     - T11 and T12
   * - T13
     - ``mcdp_top``, ECO with clock split and driver buffers
     - ``860ca64``, ``e4af756``
     - GDS, whole sign-off run
     - +0.100 (flow), -0.029 (sign-off)
     - -0.029 (sign-off)
     - +0.097 (slow), +0.050 (fast)
     - none
     - 0 router
     - 976,840
     - T13 to T15
   * - T14
     - ``mcdp_top``, split at 0.15 ns
     - ``860ca64``, ``e4af756`` with 0.15
     - GDS
     - +0.119 (flow)
     - 0
     - +0.106 (slow), +0.045 (fast)
     - none
     - 0 router
     - not read
     - T13 to T15
   * - T15
     - ``mcdp_top``, split by distance too
     - ``860ca64``, ``cca922d``
     - GDS
     - -0.082 (flow)
     - -0.082
     - +0.073 (slow), -0.010 (fast)
     - none
     - 0 router
     - not read
     - T13 to T15
   * - R11
     - ``mcdp_chan``, delay chains of buf_2, clean build
     - ``f6f3492``
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.050 (fast)
     - none
     - 0 router
     - 528,281
     - R11 to T19
   * - T16
     - ``mcdp_top`` on R11, clean build
     - ``f6f3492``
     - GDS, own checks
     - -0.379 (flow)
     - -0.450
     - +0.049 (slow), +0.039 (fast)
     - none
     - 0 router
     - 954,741
     - R11 to T19
   * - T17
     - ``mcdp_top``, T16 with a second ECO round
     - ``231522d``
     - GDS, sign-off with ``--only``
     - +0.200 (flow), +0.272 (sign-off)
     - 0
     - +0.074 (slow), +0.050 (fast)
     - none
     - 0 router
     - 955,113
     - R11 to T19
   * - T18
     - ``mcdp_top``, clock split with parallel copies
     - ``231522d`` with the split changed
     - ECO stopped (EST-0104)
     - not read
     - not read
     - not read
     - none
     - not read
     - not read
     - R11 to T19
   * - R12
     - ``mcdp_chan``, release run, clean build
     - ``f2d5c12``
     - GDS, whole sign-off run with ``--release``
     - -0.242 (sign-off)
     - -1.352 (flow)
     - +0.042 (fast)
     - none
     - 0 router
     - 528,470
     - R11 to T19
   * - T19
     - ``mcdp_top`` on R12, release run
     - ``f2d5c12``
     - GDS, whole sign-off run with ``--release``
     - +0.062 (sign-off)
     - 0
     - -0.054 (sign-off, fast)
     - none
     - 0 router
     - 984,200
     - R11 to T19
   * - R13
     - ``mcdp_chan``, R12 with a second ECO round
     - ``f2d5c12`` with ``ECO_ROUNDS = 2``
     - GDS
     - -0.246 (flow)
     - -1.381
     - +0.050 (fast)
     - none
     - 0 router
     - not read
     - R11 to T19
   * - R14
     - ``mcdp_chan``, flow in its own environment, slow drivers buffered in the ECO
     - ``d988b59``, ECO and later stages ``45313b5``
     - GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.372 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router
     - 528,179
     - R14 and T20
   * - T20
     - ``mcdp_top`` on R14, ``rst_n`` timed in the flow, early port registers delayed in the ECO
     - ``d988b59``, ECO and later stages ``45313b5``
     - GDS, flow only
     - -0.054 (flow)
     - -0.054
     - +0.050 (fast)
     - none
     - 0 router
     - 963,951
     - R14 and T20
   * - T21
     - ``mcdp_top`` on R14, port registers held near the mean at the tree and in the ECO
     - ``19f150b`` (placement from ``d988b59``)
     - GDS, whole sign-off run with ``--record``: FAIL on fanout at two clock buffers
     - +0.225 (sign-off)
     - 0
     - +0.050 (sign-off)
     - none
     - 0 router, DRC clean
     - 964,870
     - R14 and T20
   * - T22
     - ``mcdp_top``, T21 with clock nets over 8 loads split in the ECO
     - ``0ceb712`` (T21's routed database)
     - GDS
     - +0.219 (flow)
     - 0
     - +0.046 (flow, fast)
     - none
     - 0 router
     - 965,439
     - R14 and T20
   * - R15
     - ``mcdp_chan`` of a clean ``make signoff``, views with the SDC's derates in their check arcs
     - ``7156478``
     - GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 528,281
     - R15 and T24
   * - T23
     - ``mcdp_top`` on R15's views at ``THREADS=7``, ahead of T24
     - ``7156478``
     - GDS, sign-off run without DRC, LVS, power, IR, levels and the bench
     - +0.307 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - none
     - 0 router
     - 967,785
     - R15 and T24
   * - T24
     - ``mcdp_top`` of a clean ``make signoff``, on R15's views
     - ``7156478``
     - GDS, whole sign-off run with ``--record``: SIGNOFF PASS; every own check passed
     - +0.307 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 967,785
     - R15 and T24
   * - R16
     - ``mcdp_chan`` of the release run of release 1.1 (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone)
     - ``1f67b96``
     - GDS, whole sign-off run with ``--release``: SIGNOFF PASS; the same layout as R15
     - +0.390 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 528,281
     - R16 and T25
   * - T25
     - ``mcdp_top`` of the release run of release 1.1, on R16's views
     - ``1f67b96``
     - GDS, whole sign-off run with ``--release``: SIGNOFF PASS; every own check passed; ``make handoff`` PASS; the same layout as T24
     - +0.307 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 967,785
     - R16 and T25
   * - R17
     - ``mcdp_chan`` on the new intake order, full load at line rate
     - ``691cf34``
     - GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.218 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 532,532
     - R17 and T26
   * - T26
     - ``mcdp_top`` with the TopMetal1 north bar, on R17's views
     - ``691cf34``
     - GDS, whole sign-off run with ``--record``: SIGNOFF FAIL on slack alone, goals open; flat timing fails, every other own check passed
     - -0.013 (sign-off)
     - -0.024
     - -0.080 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 995,006
     - R17 and T26
   * - T27
     - ``mcdp_top``: T26's database with a last timing repair, the clock tree frozen, on R17's views (R17 judged again)
     - ``f0854f1``
     - GDS, whole sign-off run with ``--record``: SIGNOFF OPEN, the full-load goals alone; R17 SIGNOFF PASS; every own check passed
     - +0.150 (sign-off)
     - 0
     - +0.021 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 996,563
     - R17 and T27
   * - R18
     - ``mcdp_chan`` of the release run of release 1.2
     - ``d4b77db``
     - GDS, whole sign-off run with ``--release``: SIGNOFF PASS; ``make handoff`` PASS
     - +0.218 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - none
     - 0 router, DRC clean
     - 532,532
     - R18 and T28
   * - T28
     - ``mcdp_top`` of the release run of release 1.2, on R18's views
     - ``d4b77db``
     - GDS, whole sign-off run with ``--release``: SIGNOFF FAIL on an antenna rule of ``axi_wstrb[5]`` and the full-load goals; every own check passed; ``make handoff`` PASS
     - +0.094 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, DRC clean, 1 antenna violation
     - 990,336
     - R18 and T28
   * - T29
     - ``mcdp_top_eco``: the functional ECO of ``eco/`` on T28's routed top, R18's partitions as released
     - ``72b2f8b`` (RTL of ``d4b77db`` with ``eco/``)
     - GDS, whole sign-off run of ``mcdp_top_eco`` with ``--record``: frozen, equiv, rtl, LVS, slack, bench and mutants pass; antenna fails on T28's violation and ``nets_rerouted`` reads 27 against 26; DRC clean (3,868 s); SIGNOFF FAIL on those two and the full-load goals, all pending on main; every own check on its netlist passed
     - +0.094 (flow)
     - 0
     - +0.050 (flow, fast)
     - none
     - 0 router, 1 antenna violation (T28's)
     - 990,419
     - T29
   * - T30
     - ``mcdp_top`` of main from scratch, on R18's partition (its build folder copied)
     - ``132a95f``
     - GDS, sign-off run with ``--release``: every check passed but the full-load goals (pending) and an unused antenna pending row; the own checks not run
     - +0.094 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, DRC clean (release deck), no antenna violation
     - 990,341
     - T30 and T31
   * - T31
     - ``mcdp_top_eco``: the functional ECO of ``eco/`` on T30's routed top
     - ``132a95f``
     - GDS, sign-off run with ``--release``: frozen, equiv, rtl, LVS, DRC, slack, bench and mutants pass; the goals fail on ``nets_rerouted`` 27 against 26 and the full-load goals (pending), the antenna check on an unused pending row; the own checks not run
     - +0.094 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, DRC clean (release deck), no antenna violation
     - 990,425
     - T30 and T31
   * - R19
     - ``mcdp_chan``: sign-off of R18's database on the bench of the new request port
     - ``ca5aae2``
     - whole sign-off run with ``--record``: SIGNOFF PASS; power at full load 27.755 mW, IR 0.086%
     - +0.218 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - none
     - 0 router, DRC clean (full deck)
     - 532,532
     - R19, T32 and T33
   * - T32
     - ``mcdp_top`` with the new request port, on R18's partition (its build folder copied)
     - ``ca5aae2``
     - stopped at global route: the antenna repair's reroute overflowed two gcells (GRT-0232)
     - -0.558 (before repair)
     - -3.419
     - -0.469 (before repair)
     - 0 at the first route, 2 gcells in the antenna repair
     - 
     - 977,298 (before repair)
     - R19, T32 and T33
   * - T33
     - ``mcdp_top`` with the new request port, T32's build from the clock tree on, no antenna repair at global route
     - ``ca5aae2`` with ``ANTENNA_ITERATIONS = 0`` (``7a7799d``)
     - GDS (flow only, no sign-off): setup, hold and port skew missed
     - -0.559 (flow, ``cfg_rdlat`` to ``u_chan3``)
     - -1.362
     - -0.009 (flow, slow)
     - none
     - 0 router, 0 antenna violations after 3 rounds
     - 1,006,752
     - R19, T32 and T33
   * - R20
     - ``mcdp_chan`` with the DFI registers cleared synchronously, from an empty build folder
     - ``10a197c``, second ECO round of ``4cf0060``
     - whole sign-off run with ``--record``: SIGNOFF PASS; power at full load 27.268 mW, IR 0.063%
     - +0.101 (sign-off)
     - 0
     - +0.022 (sign-off, fast)
     - none
     - 0 router, DRC clean (full deck)
     - 530,075
     - R20, T34 and T35
   * - T34
     - ``mcdp_top`` with the reset edges and the settings beside the partitions, on R20
     - ``4cf0060``
     - whole sign-off run with ``--record``: SIGNOFF PASS; power at full load 150.0 mW, IR 0.387%
     - +0.323 (flow)
     - 0
     - +0.035 (flow, fast)
     - none
     - 0 router, 0 antenna violations after 3 rounds
     - 982,033
     - R20, T34 and T35
   * - T35
     - ``mcdp_top`` as T34 with the response table's gate open in reset, on R20
     - ``8be310d``
     - stopped in the last timing repair: setup missed on the register file's read path
     - -0.730 (second ECO round)
     - -2.610
     - +0.061 (second ECO round, slow)
     - none
     - 0 router
     - 980,143
     - R20, T34 and T35
   * - T36
     - ``mcdp_top`` with the response table's gate open in reset and ``irq`` cleared synchronously, on R20 (signed off again with ``--record`` at ``bc107ac``)
     - ``bc107ac``
     - whole sign-off run with ``--record``: SIGNOFF PASS; power at full load 150.6 mW, IR 0.369%
     - +0.195 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, 0 antenna violations after 1 round
     - 984,085
     - R20 and T36
   * - R21
     - ``mcdp_chan`` with diodes at its SRAMs' edges and behind its input ports, from an empty build folder
     - ``5632be6``
     - whole sign-off run with ``--record``: SIGNOFF PASS; power at full load 27.236 mW; GDS antenna check passed
     - +0.247 (sign-off)
     - 0
     - +0.049 (sign-off, fast)
     - none
     - 0 router, 0 antenna violations after 1 round
     - 533,620
     - R21 and T37
   * - T37
     - ``mcdp_top`` with diodes at the partitions' edges and behind its input ports, on R21
     - ``5632be6``
     - whole sign-off run with ``--record``: SIGNOFF FAIL on ``electrical`` (2 pins over the slew limit); power at full load 150.95 mW, IR 0.369%; GDS antenna check failed on one net (Metal4, ratio 569.2)
     - +0.307 (sign-off)
     - 0
     - +0.047 (sign-off, fast)
     - none
     - 0 router, 0 antenna violations after 1 round
     - 986,360
     - R21 and T37
   * - T38
     - T37 with the last repair buffering drivers over a slew limit
     - ``93c2771``
     - partial sign-off run (electrical, slack, corners, parasitics, antenna, routing, placement): passed (7 checks), setup +0.311 ns and hold +0.047 ns; no whole sign-off run
     - +0.311 (partial sign-off)
     - 0
     - +0.047 (partial sign-off, fast)
     - none
     - 0 router, 0 antenna violations
     - 986,384
     - R21 and T37
   * - T39
     - ``mcdp_top`` with a gate area on each input of the partition's abstract, on R21
     - ``6dbd2d6``
     - whole sign-off run with ``--record``: SIGNOFF PASS; power at full load 150.94 mW, IR 0.369%; GDS antenna check failed on one gate (Metal3, ratio 203.3)
     - +0.306 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, 0 antenna violations after 1 round
     - 986,370
     - T39
   * - T40
     - ``mcdp_top`` with the north bus's bars 5 um apart (TM2.bR), on R21's flow built again from an empty build folder
     - ``4b58cfc``
     - whole sign-off run with ``--record``: SIGNOFF PASS (DRC 3,873 s); IR 0.3495%; ``make check-tm2-wide-space`` passed (0 places); ``make checks`` passed but the GDS antenna check of the top (Metal3, ratio 203.3)
     - +0.306 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - none
     - 0 router, 0 antenna violations after 1 round
     - 986,370
     - T40
   * - T41
     - ``mcdp_top`` on R21 with no gate area on the abstract's inputs that join their gates only above the pin's layer
     - ``e4fe78b``
     - whole sign-off run with ``--record``: SIGNOFF PASS (DRC 3,987 s); power 150.95 mW, IR 0.349%; ``make checks`` and ``make checks-cases`` passed, the GDS antenna check included
     - +0.312 (sign-off)
     - 0
     - +0.049 (sign-off, fast)
     - none
     - 0 router, 0 antenna violations after 1 round
     - 986,346
     - T41
