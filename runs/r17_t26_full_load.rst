R17 and T26: full load at line rate, the new intake and the north bar
======================================================================

R17 (``mcdp_chan``) and T26 (``mcdp_top``) are one ``make signoff
THREADS=8`` with ``--record`` of commit ``691cf34`` (the RTL of ``2d7e94a``,
the grid of ``1a80d2b`` and the global route of ``691cf34``; the sign-off
runs read ``891f3d8``, which changes documents only), in the build
folder that held release 1.1's build, so every stage ran again from
synthesis. It is the first whole run on the bench that measures full load
at line rate (``a40ce34``).

What changed and why
--------------------

On release 1.1's build the full-load run kept the data buses busy 72.3% of
the time against the 97.3% that the plan derives, and the top's VDD drop at
that load was 0.877% against its 0.8% share. The plan's Throughput section
(Full load) gives the causes. Three changes went into this run.

- The DFI formatter lets a ready read or merge read at the head go ahead of
  a finished merged write while the last burst was a read, and each
  channel's request port keeps a direction while its stream goes on
  (``2d7e94a``, design review F1).
- A TopMetal1 VDD bar runs under the TopMetal2 one along the whole north
  edge (``1a80d2b``). Each VDD tap had fed only the bar west of it, through
  two cuts a strap; the north strip alone was 6 to 9 mV down.
- After its repair, global routing routes the netlist again in full
  (``691cf34``). The first try of this run stopped there: the incremental
  route left 21 overflows in the partition's merge entries, where the first
  route had none.

Verdicts
--------

``make signoff`` ended with exit status 1 after 3 hours 51 minutes, counted
from its restart at the partition's global route. The
partition passed. The top failed on slack alone, with the two full-load
goals open (``signoff/pending``)::

    SIGNOFF PASS mcdp_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3621 s
    FAIL  slack        55 of 63 items passed, 215 s
    SIGNOFF FAIL mcdp_top (not signed off): 28 passed; failed: slack; open: goals; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (24 of the partition,
26 of the top). The project's own checks, inside ``make signoff``::

    FAIL flat_timing: func_slow: setup -0.017 ns, hold 0.029 ns
    FAIL flat_timing: func_fast: setup 2.428 ns, hold -0.080 ns
    PASS power: idle: standard cells 14.898 mW, 11.1% of full load (134.400 mW), at most 15%
    PASS power: one_channel: standard cells 47.620 mW, 35.4% of full load (134.400 mW), at most 40%
    PASS gate_share: 24892 of 25181 flops behind a gate (98.9%, at least 90%)
    PASS march_netlist: the mbist run passed, with BIST accesses at all 16 macros
    PASS ir_sum: 0.453% of the supply, at most 1.6%

Flat timing fails in ``func`` and ``mbist`` at the slow corner and in every
mode at the fast one, on the top's own misses. Scan shift through all 12
chains, four-state reset, SRAM enables in four runs, pin order and both
floorplan checks passed, and each of the 10 bad cases of ``tests/cases``
failed its check, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R16, T25)
     - this run (R17, T26)
   * - full load, occupancy and beats per 1,000 cycles
     - 72.3%, 641 (bench of ``a40ce34``)
     - 93.2%, 827
   * - one channel busy, occupancy and beats
     - 87.8%, 197 (bench of ``a40ce34``)
     - 96.9%, 215
   * - mixed traffic, beats per 1,000 cycles
     - 538 (bench of ``a40ce34``)
     - 661
   * - partition setup / hold
     - +0.390 / +0.050 ns
     - +0.218 / +0.052 ns
   * - top setup / hold
     - +0.307 / +0.048 ns
     - -0.013 / -0.080 ns
   * - partition power at full load (sign-off)
     - 23.597 mW (``--only`` run on ``a40ce34``)
     - 27.076 mW
   * - top power at full load (sign-off)
     - 130.09 mW (``--only`` run on ``a40ce34``)
     - 149.2 mW
   * - IR drop partition / top
     - 0.0945% / 0.877% (``--only`` runs on ``a40ce34``)
     - 0.085% / 0.37% (VSS; VDD 0.30%)
   * - partition cells and cell area
     - 25,423, 528,281 um2
     - 25,655, 532,532 um2
   * - top cells and cell area
     - 42,739, 967,785 um2
     - 44,067, 995,006 um2
   * - partition mutants (all / control)
     - 96.7% / 95%
     - 96.7% / 95%

The power check's figures for the three workloads, by level and group, are
in the plan (Power, Figures). The block takes 148.773 mW at full load
(standard cells 134.140 mW, macros 14.634 mW from their Liberty views), the
top's own cells 40.886 mW and the four partitions 107.887 mW. On the top's
IR drop the north bar did what the trial on T25's layout showed: VDD at
0.30% and VSS, now the worse net, at 0.37%.

The top's timing
----------------

The top misses by a little at both ends. Setup is 0.013 ns short on two
endpoints, the bridge's ``cfg_rdlat`` copy to ``u_chan3`` across the
corridor, which the first ECO round left at -0.136 ns on its estimate.
Hold is 0.080 ns short at the fast corner on 21 endpoints, from
``u_axi_write``'s AW skid register to its burst's wrap mask. The second ECO
round estimated hold at +0.050 ns, but its router began from about 12,000
violations and moved the wires of the nets around them. The first round
rerouted 3,803 nets, against 1,736 in T25, and took 59 minutes against 14.
A third repair round on T26's own extraction is the next step. Flat timing
sees the same misses (setup -0.017 ns, hold -0.080 ns).

::

    fail setup/func/slow_1p08V_125C: -0.012806 ns (at least 0), u_ctrl.u_bridge.cfg_rdlat[0]$_DFF_PN0_/Q to u_chan3/cfg_rdlat[0]; 2 of 16605 endpoints miss, by 0.02389 ns in all
    fail hold/func/fast_1p32V_m40C: -0.079653 ns (at least 0), u_axi_write.u_aw_skid.out_data[3]$_DFF_P_/Q to u_axi_write.u_burst.wrap_mask[0]$_DFFE_PP_/D; 21 of 16605 endpoints miss, by 0.4727 ns in all

Not checked
-----------

Both levels' figures were recorded in ``runs/signoff.csv``, the top's
failing slack among them. No release run and no ``make handoff`` were
made of this commit. The full-load goals stay pending with their cause.

.. image:: images/t26_mcdp_top_floorplan.png

.. image:: images/t26_mcdp_top_final.png

.. image:: images/r17_mcdp_chan_final.png
