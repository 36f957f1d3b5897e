R16 and T25: the release run of release 1.1
===========================================

Release 1.1 is commit ``1f67b96``. From a clean clone of it, into an empty
build folder (a link to a new folder under ``/var/cache``), one
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and then one
``make handoff JOBS=8`` were run. R16 is the partition and T25 the top of
that build. Release 1.0 (``f2d5c12``, runs R12 and T19) was not signed off;
release 1.1 is.

Verdicts
--------

``make signoff`` ended with exit status 0 after 2 hours 26 minutes, and
``make handoff`` with exit status 0 after 11 minutes. Both sign-off runs
were release runs (``--release``, which compares the figures with
``runs/signoff.csv`` as recorded by R15 and T24)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mcdp_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 721 s
    PASS  lvs          10 of 10 items passed, 873 s
    PASS  mutants      2 of 2 items passed, 892 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mcdp_top: 31 passed; not applicable: frozen, rebuilt, faults

At release the top's DRC leaves the kit's extra rules and density out, as
its note says ("this is a release of over 10,000 cells"); T24's run with
``--record`` ran them clean in 3,748 s. Not applicable at both levels:
``frozen`` and ``rebuilt`` (nothing is frozen or committed as a view) and
``faults`` (no fault is listed); at the partition also ``levels``, which
judges a level that holds hardened blocks.

Figures
-------

The build repeats R15 and T24 exactly: every stage report of both levels
equals theirs (runtimes aside), KLayout's layout compare finds both final
GDS files identical to theirs, the SPEF files differ only in their
``*DATE`` line, and the partition's views are byte for byte the same. The
pictures are therefore those of T24 and R15 (0 pixels differ).

- R16 ``mcdp_chan``: setup +0.390 ns (slow), hold +0.050 ns (fast),
  17.818 mW, 528,281 um2 of cells, mutants 96.7% (control 95%).
- T25 ``mcdp_top``: setup +0.307 ns (slow), hold +0.048 ns (fast),
  100.86 mW, 967,785 um2 of cells, 9.170 mm2 at an aspect of 3.00,
  mutants 93.3% (control 90%).

The survivors are those of the test plan's list of conditions that no run
can see: at the partition ``u_dfi.u_return.full`` and the formatter's
column busy term; at the top the MBIST checkerboard of odd addresses and
its compare, the configuration reset warning under ``test_mode``, and the
read return's busy term.

The project's own checks, inside ``make signoff``::

    PASS flat_timing: func_slow: setup 0.282 ns, hold 0.092 ns
    PASS flat_timing: func_fast: setup 2.472 ns, hold 0.048 ns
    PASS power: idle: standard cells 14.798 mW, 13.4% of full load (110.650 mW), at most 15%
    PASS power: one_channel: standard cells 43.740 mW, 39.5% of full load (110.650 mW), at most 40%
    PASS gate_share: 24840 of 25129 flops behind a gate (98.8%, at least 90%)
    PASS march_netlist: the mbist run passed, with BIST accesses at all 16 macros
    PASS ir_sum: 0.786% of the supply, at most 1.6%

and scan shift through all 12 chains of both levels, four-state reset,
SRAM enables in the workload, one-channel, idle and MBIST runs, pin order
and both floorplan checks, all passing; each of the 10 bad cases of
``tests/cases`` failed its check, as it must.

March C- on the final netlists
------------------------------

The March C- check ran the ``mbist`` bench run on the final netlists of T25
and R16, started from AXI4-Lite, with the solid and the checkerboard
background on all 16 macros: 13,908 cycles and 142,944 BIST accesses, and
it passed. The kit's behavioural array under the macros' models is ideal,
so on the design itself the run shows that every macro is reached, written
and read back as written. A fault shows only where an array is replaced:
the stuck-at-0 bit of ``tests/cases/march_netlist_stuck_bit.v`` fails the
run, as it must. Transition, coupling and address-decoder faults have no
model here and are not shown.

Views for integration
---------------------

``make handoff`` wrote 19 views a level and the manifest (38 files, each
with its size and SHA-256, the commit ``1f67b96``, no file of the checkout
changed, both sign-off verdicts PASS) and read each view back::

    PASS layout: gds: 4 placements of mcdp_chan, 4 expected
    PASS netlists: 166477 and 166477 instances
    PASS liberty: clock to output slow 2.966 ns, typ 1.823 ns, fast 1.180 ns, slow above typ above fast
    PASS timing func_slow: setup 0.307 ns, sign-off 0.307 ns (setup_slack_func_slow_1p08V_125C_ns), +0.000 ns against 0.005 ns allowed
    PASS timing func_fast: hold 0.048 ns, sign-off 0.048 ns (hold_slack_func_fast_1p32V_m40C_ns), -0.000 ns against 0.005 ns allowed
    PASS handoff mcdp_chan
    PASS handoff mcdp_top

All 36 timing readbacks (three modes at three corners, both levels) gave
sign-off's slack within 0.0005 ns, on one SDC a mode and corner. The three
bad cases of the handoff (a truncated abstract, a shifted sign-off figure,
a changed checksum) failed, as they must.

.. image:: images/t24_mcdp_top_final.png

.. image:: images/r15_mcdp_chan_final.png
