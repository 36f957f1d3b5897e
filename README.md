# MCDP: four-channel ECC-converting DRAM controller datapath

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. It takes 128-bit AXI4 traffic whose data
carries SEC-DED checks with the address folded in, converts each 32-bit lane
straight into a Reed-Solomon code over GF(2^8) with two check bytes, and
stores it in four DDR-266 channels. Partial writes are merged without leaving
the code, and reads return the same way. The block is one top level,
`mcdp_top`, with four copies (`u_chan0` to `u_chan3`) of one hardened
partition, `mcdp_chan`, and 16 two-port SRAM macros.

![mcdp_top routed, run T25: the four partitions with their SRAM macros in a row, the top's cells in the corridor below them shaded by density, and the pins on the north and south edges coloured by interface (make picture)](runs/images/t25_mcdp_top_floorplan.png)

**Release 1.1 is commit `1f67b96`, and it is signed off.** From a clean
clone of it into an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS at both levels** with the
release bars: run R16 (`mcdp_chan`, 30 passed) and run T25 (`mcdp_top`, 31
passed). Every one of the project's own checks passed in that run and
rejected its bad case, and `make handoff` then built every view of both
levels and read each back (`PASS handoff` at both levels;
`runs/r16_t25_release.rst`). The build repeats R15 and T24 of commit
`7156478`, which were recorded with `--record`, to the layout.

**Main is not signed off since `a40ce34`.** Full load is now measured as
the specification defines it: every channel at line rate, with reads and
writes in long phases and one write in four partial (the plan's Throughput
section, Full load). Release 1.1's power and IR figures were read from a
mix of short alternating bursts that keeps each data bus busy about 53% of
the time. Main since then changes the channel's intake order (`2d7e94a`),
the top's north supply bar (`1a80d2b`) and adds a last timing repair at the
top with the clock tree frozen (`f0854f1`). Its whole `make signoff` with
`--record` (runs R17 and T27, `runs/r17_t27_timing_eco.rst`) gave SIGNOFF
PASS for `mcdp_chan` and SIGNOFF OPEN for `mcdp_top`, open on the two
full-load goals alone, with every own check passing:

| figure | plan or limit | R17 and T27 | state |
|---|---|---|---|
| full-load data-bus occupancy, lowest channel | 97.3% (goal 95.4%) | 93.2% (72.3% before) | pending, the last reads of each read phase |
| full-load W and R beats per 1,000 cycles | 865 (goal 848) | 827 (641 before) | pending, same cause |
| one channel busy, occupancy and beats | 97.3% and 216 (goals 95.4%, 212) | 96.9% and 215 | passes |
| top setup, slow corner | >= 0 ns | +0.150 ns (T26: -0.013 ns) | passes |
| top hold, fast corner | >= 0 ns | +0.021 ns (T26: -0.080 ns) | passes |
| flat timing, setup / hold | >= 0 ns | +0.136 / +0.021 ns | passes |
| partition setup / hold | >= 0 ns | +0.218 / +0.052 ns | passes |
| IR drop at full load, partition / top | <= 0.8% each | 0.085% / 0.367% (VSS) | passes |
| power at full load (sign-off), partition / top | none | 27.076 mW / 149.3 mW | |
| idle standard-cell power | <= 15% of full load | 11.1% (14.898 of 134.400 mW) | passes |
| one channel busy, standard-cell power | <= 40% of full load | 35.4% (47.620 mW) | passes |
| block power at full load (power check, typical) | none | 148.822 mW\*: standard cells 134.188 mW, macros 14.634 mW\*; top's own cells 40.934 mW, four partitions 107.887 mW\* | |

Release 1.1 stays the last signed-off release, and its power and IR
figures in the targets below are at the earlier, lighter workload. The
pending rows give each miss's cause. The full-load goals have been missed by
three different attempts, and a release run applies the release bars,
under which nothing may be open, so a release of main will not be signed
off at the top while they stay open.

A build repeats exactly on this host at a fixed `THREADS`, but not across
hosts. A clean build of `21d7a36` (the flow of release 1.1) on a second
machine of the same kind gave SIGNOFF PASS at both levels and every own
check passing, with other figures. Its reports equal this host's up to and
including the partition's clock tree stage, and first differ at the
partition's global route (`5_1_grt_before.txt`); the top differs from
there on, since it reads the partition's views. On this host that stage gave
the same result at other thread counts, other CPU counts, another checkout
path and environment, and with glibc's AVX2 and FMA code paths switched off,
so no flow setting was found that makes the hosts agree, and the cause is
not shown. The spread seen is below, and the worse build's margins are to be
taken as the design's. The hand-off manifest's checksums tell the builds
apart.

| figure | this host (R16, T25) | second host |
|---|---|---|
| partition setup / hold | +0.390 / +0.050 ns | +0.372 / +0.0495 ns |
| top setup / hold | +0.307 / +0.048 ns | +0.210 / +0.026 ns |
| flat timing setup / hold | +0.282 / +0.048 ns | +0.175 / +0.050 ns |
| IR drop partition / top / sum | 0.079 / 0.706 / 0.786% | 0.063 / 0.700 / 0.763% |
| idle / one channel | 13.4% / 39.5% | 13.5% / 39.6% |

Release 1.0, commit `f2d5c12`, was not signed off: its release run gave
SIGNOFF FAIL at both levels (runs R12 and T19, `runs/r11_t19_release.rst`).
Since release 1.0:

- The flow repeats a build exactly: every tool runs in the flow's own
  environment (`flow/scripts/tool_env.sh`,
  `runs/r14_t20_repeatable.rst`). T23 and T24, the same top built at 7 and
  at 8 threads, gave the same netlist and timing.
- The partition's timing views carry the SDC's on-chip variation derates in
  their setup and hold arcs, which OpenSTA's `write_timing_model` leaves
  out. Without them the top read its paths into the partitions about 5% of
  their inner path short, and run T22 failed flat timing by 0.023 ns
  where the top's own timing read +0.219 ns. T24 reads +0.282 ns flat.
- The top's reset wire is timed and repaired in the flow, its port
  registers are held near the clock's mean after the tree and in the ECO,
  and the ECO splits clock nets over Liberty's fanout limit.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | >= 0 ns | partition +0.390 ns; top +0.307 ns | release run R16 and T25 (`1f67b96`) |
| hold, slow and fast corners | >= 0 ns | partition +0.050 ns (fast); top +0.048 ns (fast) | release run R16 and T25 (`1f67b96`) |
| flat timing across the hierarchy | >= 0 ns | setup +0.282 ns (slow), hold +0.048 ns (fast), in `func`, `mbist` and `shift` | `make checks` in the release run (T25 with R16) |
| clock skew at port registers | <= 0.5 ns | partition 0.358 ns (slow); top 0.345 ns on `clk` and 0.295 ns on `cfg_clk` (slow) | release run R16 and T25 (`1f67b96`) |
| clock slew at typical | <= 150 ps | partition 106.5 ps; top 108.8 ps | release run R16 and T25 (`1f67b96`) |
| clock and signal fanout | <= 8 (Liberty) | clean at both levels | release run R16 and T25 (`1f67b96`) |
| sustained write stream | >= 970 beats per 1,000 cycles | 979 | bench run `stream`, release run R16 and T25 (`1f67b96`) |
| sustained read stream | >= 970 beats per 1,000 cycles | 984 | bench run `read_stream`, release run R16 and T25 (`1f67b96`) |
| uncontended read latency | <= 12 cycles | 11 | bench run `workload`, release run R16 and T25 (`1f67b96`) |
| idle standard-cell power | <= 15% of full load | 13.4% (14.798 of 110.650 mW) | `make checks` in the release run (T25 with R16) |
| one channel busy | <= 40% of full load | 39.5% (43.740 mW) | `make checks` in the release run (T25 with R16) |
| power at full load (typical, activity of the netlist simulation) | none | block 117.641 mW\*: standard cells 110.296 mW (clock 62.554, sequential 32.249, combinational 15.496, leakage 0.050\*), macros 7.346 mW\*; top's own cells 34.097 mW, four partitions 83.549 mW\*; 508 W and R beats per 1,000 cycles | `make checks` in the release run (T25 with R16) |
| power with one channel busy | none | block 45.186 mW\*: standard cells 43.724 mW (clock 28.105, sequential 11.233, combinational 4.388), macros 1.461 mW\*; top's own cells 19.299 mW, four partitions 25.888 mW\* | `make checks` in the release run (T25 with R16) |
| power at idle | none | block 14.833 mW\*: standard cells 14.831 mW (clock 12.955, sequential 1.796, combinational 0.080), macros 0.002 mW\*; top's own cells 10.080 mW, four partitions 4.754 mW\* | `make checks` in the release run (T25 with R16) |
| flops behind clock gates | >= 90% | 98.8% (24,840 of 25,129) | `make checks` in the release run (T25 with R16) |
| March C- on the final netlists | passes on all 16 macros, from AXI4-Lite | passed, solid and checkerboard: 13,908 cycles, 142,944 BIST accesses (the SRAM model shows stuck bits only where its array is replaced; no transition, coupling or decoder faults) | `make checks` in the release run (T25 with R16) |
| SRAM enabled without an access | never | never, in the workload, one-channel, idle and MBIST runs | `make checks` in the release run (T25 with R16) |
| static IR drop at 1.25 x full load | <= 2%, split 0.8% + 0.8% at full load | partition 0.079% (0.95 mV), top 0.706% (8.48 mV), on VDD; sum 0.786% | release run R16 and T25 (`1f67b96`); `check-ir-sum` |
| DRC and LVS | clean | clean at both levels (top DRC 3,748 s) | release run R16 and T25 (`1f67b96`) |
| partition utilization | 52% | 52.0% (cells and macros over the core, routed) | `check-floorplan-final` in the release run |
| partition die area (goal) | <= 1.72 mm2 | 1.624 mm2 | release run R16 and T25 (`1f67b96`) |
| top die area and aspect (goals) | <= 10 mm2, 2.97 to 3.03 | 9.170 mm2 (5,244.96 x 1,748.32 um), 3.00 | release run R16 and T25 (`1f67b96`) |
| partition cells | about 16,500 | 17,882 logic cells and 4,352 flops in synthesis, 25,423 placed with scan, tree and repair | release run R16 and T25 (`1f67b96`) |
| sign-off power (signoff's workload) | none | partition 17.818 mW, top 100.86 mW | release run R16 and T25 (`1f67b96`) |

Figures marked \* include the 16 SRAM macros, whose power comes from their
Liberty views at the typical corner alone, and are estimates. The three
workloads and their windows are defined in the MCDP plan, section Power.

## Tools

The project needs the sign-off command `signoff`, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and rumur
for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and
the flow reads the IHP platform files of OpenROAD-flow-scripts from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make chan-place`, `make top-place` | the flow of a level through placement, under `build/` |
| `make chan`, `make top` | the flow of a level to GDS, the top on the partition's views |
| `make chan-views` | the partition's abstract and its timing view at each corner |
| `make ci-place` | the partition through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |
| `make signoff` | both levels to GDS from an empty `build/`, the ECO included, `signoff run --record` on each level, then `make checks checks-cases`; every step runs and the target fails at the end if one failed |
| `make check-view-derate`, `make check-view-derate-case` | the partition's view writer on a two-register block of `tests/cases/`: the view, timed at a top, must give the derated slack that the same block gives flat, and a view without the derates must fail |
| `make checks`, `make checks-cases` | the project's own checks on the final databases, and each of them rejecting its bad input from `tests/cases/` |
| `make handoff` | the views for chip integration of both levels under `build/handoff/` (GDS, abstract, Liberty and SPEF at each corner, netlists, one SDC a mode and corner, a manifest), each read back, from the databases that `make signoff` built |
| `make model` | the Murphi models of the channel, outside CI |
| `make picture` | the routed top's floorplan (partitions, SRAM macros, the top's cells by density, pins by interface) as `build/mcdp_top/reports/6_final_floorplan.png`, from `scripts/floorplan_picture.py`; the README's picture is one such file |
| `make codes`, `make designs` | regenerate `rtl/mcdp_code_pkg.sv` with `doc/codes.rst`, and `designs/*.json` |

CI (`.ci/run`) checks that the generated files match their generators, runs
`make test` and the view derate check with its bad case, takes the partition through placement, synthesizes the top, runs
`signoff run --early` on both levels and finishes with `make
check-floorplan`. The partition's timing views come from its routed database,
which CI does not build, so the top's early check in CI cannot trace paths
into the partitions and says so in a note. `make checks` runs the project's
own checks (flat timing, scan shift, four-state reset, power ratios, clock
gate share, SRAM enables, IR sum, pin order, March C- on the netlist) on the
final databases, and `make checks-cases` shows each of them rejecting its bad
input from `tests/cases/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, its reference model and the DDR-266 model |
| `murphi/` | protocol models of the channel's ordering and merge rules |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations, locked limits and the open items (`pending`) |
| `designs/` | design descriptions for the sign-off command, written by `scripts/gen_designs.py` |
| `doc/` | the plan, the interface specification, integration notes, port budgets, the design review and the test plan |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | generators and the project's own checks |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Status

Done:

- the specification, its review table (the first review, S1 to S6, and C1 to
  C20 from a reading of the revised clock, reset and power sections), the
  Murphi models, the RTL of both levels and the testbench (12 runs, passing
  on both levels), coverage and mutants at both levels in CI;
- the partition routed at 52% and signed off on a clean build (run R11,
  SIGNOFF PASS, commit `f6f3492`), and earlier on one `build/` (run R10);
- the top's outline (5,244.96 x 1,748.32 um, corridor 435.64 um), its clock
  spine and root delay, the per-region core reset release, routability-driven
  placement with the corridor pull-back, and the top routed without a router
  or antenna violation (runs T13 to T19);
- the clock trees' balancing chains rebuilt of `sg13g2_buf_2` between
  `sg13g2_buf_16` ends, which brought idle power from 18.2% to 13.6% of full
  load and one channel busy from 42.6% to 39.7% (T16 on R11);
- the ECO's second round on its own extraction for the top (T17: from
  -0.379 ns to +0.200 ns in the flow, +0.272 ns in sign-off);
- the top's clock slew, 124 ps at typical in the release run (T13 read
  169 ps);
- `make signoff` and `make handoff` from a clean clone with `--release`
  (release 1.0, above), with every view of both levels read back; and again
  for release 1.1 (R16 and T25, commit `1f67b96`), with SIGNOFF PASS at
  both levels and `PASS handoff` at both;
- a flow that repeats a build exactly from any checkout and shell (tools
  in the flow's own environment, R14);
- the partition's setup on `u_dfi.u_return.head` to `u_merge.copy_checks`
  (a buffer beside each slow driver in the ECO) and its sign-off, SIGNOFF
  PASS with `--record` (R14);
- the top's reset wire timed and repaired in the flow, and its port
  registers held near the clock's mean (T21: -0.377 to +0.316 ns at the slow
  corner in the flow);
- the partition's views with the SDC's derates in their check arcs, and
  flat timing across the hierarchy passing on them (T24: +0.282 ns);
- one clean `make signoff` of commit `7156478` with SIGNOFF PASS at both
  levels and every own check passing (R15, T24, with `--record`);
- `make handoff` with one SDC a mode and corner, each resolved in a session
  of that corner as sign-off resolves it: on T24's build every one of the
  36 timing readbacks of both levels gave sign-off's slack to the
  picosecond, and the tolerance is now 0.005 ns (one SDC a mode had missed
  0.02 ns on 4 of the top's 18);

Open (besides the rows of `signoff/pending`, which give each miss of main with its figure and cause):

- the views' setup and hold arcs are scalars, taken at the ideal input slew
  of the view's session, so the top reads paths into a partition short by
  what a slow input edge adds inside (0.02 ns on the view derate check's
  block); flat timing times the real slew;
- the tree stage's `split_clock_fanout` finds load pins by name and misses
  names with escaped brackets; the ECO's split stands in for it at the top;
- the ECO repairs setup by sizing, with placement estimates for the nets it
  changes: the register file's read path runs along the corridor and reads
  up to 1.5 ns worse once extracted (T16, and T21's first ECO), so the top
  takes two ECO rounds (T24: -0.708 ns before them, +0.259 ns after). The
  second round's changes to the clock tree are timed by estimate too, and
  in T26 a balancing delay it took out left a 1.46 mm clock wire and
  -0.080 ns of hold. A last repair with the tree frozen closes the top
  (T27), but the rounds that change the tree still time their clock wires
  by estimate;
- two of the top's margins are thin in T27: clock slew 149.46 ps at the
  typical corner against 150 ps, and the port skew of `clk` 0.483 ns at the
  slow corner against 0.5 ns;
- the request port's and the formatter's new pass limits are seen by
  `ordering` only when removed, not when raised, and no run holds `rready`
  or `bready` low (test plan, Not covered); the source comments of
  `mcdp_top_req.sv` and `mcdp_dfi.sv` describe `write_busy` and the
  formatter's intake more loosely than the RTL acts;
- C6 of the design review: every clock gate's test enable is `test_mode`,
  which stays high in scan capture, so no scan pattern can see a fault in a
  gate's enable logic. The fix (test enable from `scan_en`) is an RTL change
  to both levels and is not made.
- A `CTRL` write with `APPLY` on the exact `cfg_clk` edge where a pending
  apply loads is lost (interface specification, Where requests meet). Until
  the register file is changed, software waits for `CTRL[1]` to read 0.
- `make -n signoff` does not only print: its recipe is one shell block that
  calls `$(MAKE)`, so make runs the whole block, sign-off runs included.

Run records are in `runs/`, with the run table `runs/runs.rst`. The release
run of release 1.1 is `runs/r16_t25_release.rst`, that of release 1.0
`runs/r11_t19_release.rst`, and the runs between them are in
`runs/r14_t20_repeatable.rst` and `runs/r15_t24_clean_signoff.rst`. The
first whole run at full load in long phases is `runs/r17_t26_full_load.rst`,
and the run that closed the top's timing on it `runs/r17_t27_timing_eco.rst`.
