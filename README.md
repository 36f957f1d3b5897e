# MCDP: four-channel ECC-converting DRAM controller datapath

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. It takes 128-bit AXI4 traffic whose data
carries SEC-DED checks with the address folded in, converts each 32-bit lane
straight into a Reed-Solomon code over GF(2^8) with two check bytes, and
stores it in four DDR-266 channels. Partial writes are merged without leaving
the code, and reads return the same way. The block is one top level,
`mcdp_top`, with four copies (`u_chan0` to `u_chan3`) of one hardened
partition, `mcdp_chan`, and 16 two-port SRAM macros.

![mcdp_top routed, run T21: four partitions in a row and the top's logic in the corridor below them](runs/images/t21_mcdp_top_final.png)

Release 1.0 is commit `f2d5c12`, and it is **not signed off**: its clean
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF FAIL at both levels
(runs R12 and T19, `runs/r11_t19_release.rst`). Since then:

- The flow repeats a build exactly. R11 and R12, two builds of one
  partition flow, differed from the detailed placer's mirroring on, because
  OpenROAD's results follow the size of its environment. Every tool now
  runs in the flow's own environment (`flow/scripts/tool_env.sh`), and two
  builds of the partition from clones at different paths gave the same
  netlist, routed database and timing views (`runs/r14_t20_repeatable.rst`).
- `mcdp_chan` (run R14, commit `d988b59`, ECO and later stages `45313b5`):
  **SIGNOFF PASS** in a whole sign-off run with `--record`, setup +0.372 ns,
  hold +0.050 ns, 17.794 mW.
- `mcdp_top`: the flow now times `rst_n` and `cfg_rst_n` to their
  synchronizers' first stage, and holds the port registers near the clock's
  mean after the tree and in the ECO. Run T21 (commit `19f150b`) closed at
  +0.225 ns setup and +0.050 ns hold in the flow; its sign-off passed slack
  and port skew and failed electrical on two clock buffers over the fanout
  limit. The ECO now splits clock nets over the limit; on T22 (T21's
  routed database with that ECO, commit `0ceb712`) the flow reads +0.219 ns
  setup and +0.046 ns hold, and its sign-off passed 25 checks, slack
  (+0.219 ns, +0.046 ns), clocks (port skew 0.374 ns), electrical, gatesim
  and mutants among them. It was started before the partition's report of
  the same build existed, so DRC, LVS, power, IR and levels stopped with an
  error (no `report.json` of the partition). A run of its own of LVS, power,
  IR and levels on T22 then passed all four; DRC has not been run on T22
  (T21's passed). No single run has judged T22 whole, so the top is **not
  signed off**.
- These runs were built stage by stage on one build folder each and signed
  off with `signoff run` on each level and `make checks`; there has been no
  clean `make signoff` and no release run since release 1.0.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | >= 0 ns | partition +0.372 ns (R14); top +0.225 ns (T21) | whole sign-off runs of R14 (`45313b5`) and T21 (`19f150b`) |
| hold, slow and fast corners | >= 0 ns | partition +0.050 ns (fast); top +0.050 ns | whole sign-off runs of R14 and T21 |
| flat timing across the hierarchy | >= 0 ns | T22: setup -0.023 ns slow (`u_ctrl.u_bridge.cfg_ref_en` into `u_chan3`), hold +0.059 ns slow; T21: +0.026 ns, hold +0.040 ns fast | `make checks` on T22 (`0ceb712`) and T21 (`19f150b`), each with R14 |
| clock skew at port registers | <= 0.5 ns | partition 0.355 ns (slow); top 0.377 ns on `clk` and 0.297 ns on `cfg_clk` | whole sign-off runs of R14 and T21 |
| clock slew at typical | <= 150 ps | partition 95 ps; top 126 ps | whole sign-off runs of R14 and T21 |
| clock and signal fanout | <= 8 (Liberty) | partition clean; top: two clock buffers of cloned gates at 32 in T21, split in the ECO since T22 | whole sign-off runs of R14 and T21 |
| sustained write stream | >= 970 beats per 1,000 cycles | 979 | bench run `stream`, sign-off run of R14 |
| sustained read stream | >= 970 beats per 1,000 cycles | 984 | bench run `read_stream`, sign-off run of R14 |
| uncontended read latency | <= 12 cycles | 11 | bench run `workload`, sign-off run of R14 |
| idle standard-cell power | <= 15% of full load | 13.2% (14.498 of 109.650 mW) | `make checks` on T22 with R14 (`0ceb712`) |
| one channel busy | <= 40% of full load | 39.4% (43.240 mW) | `make checks` on T22 with R14 (`0ceb712`) |
| flops behind clock gates | >= 90% | 98.8% (24,840 of 25,129) | `make checks` on T22 with R14 (`0ceb712`) |
| SRAM enabled without an access | never | never, in the workload, one-channel, idle and MBIST runs | `make checks` on T22 with R14 (`0ceb712`) |
| static IR drop at 1.25 x full load | <= 2%, split 0.8% + 0.8% at full load | partition 0.063% (0.76 mV), top 0.685% (8.2 mV), on VDD | sign-off runs of R14 and T22 (`--only`) |
| partition utilization | 52% | 52.0% (cells and macros over the core, routed) | `check-floorplan-final` on R14 |
| partition die area (goal) | <= 1.72 mm2 | 1.624 mm2 | sign-off run of R14 |
| top die area and aspect (goals) | <= 10 mm2, 2.97 to 3.03 | 9.170 mm2 (5,244.96 x 1,748.32 um), 3.00 | sign-off run of T21 |
| partition cells | about 16,500 | 17,882 logic cells and 4,352 flops in synthesis (run R10), 25,419 placed with scan, tree and repair | run R14 |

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
| `make checks`, `make checks-cases` | the project's own checks on the final databases, and each of them rejecting its bad input from `tests/cases/` |
| `make handoff` | the views for chip integration of both levels under `build/handoff/` (GDS, abstract, Liberty and SPEF at each corner, netlists, one SDC a mode, a manifest), each read back, from the databases that `make signoff` built |
| `make model` | the Murphi models of the channel, outside CI |
| `make codes`, `make designs` | regenerate `rtl/mcdp_code_pkg.sv` with `doc/codes.rst`, and `designs/*.json` |

CI (`.ci/run`) checks that the generated files match their generators, runs
`make test`, takes the partition through placement, synthesizes the top, runs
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
  (release 1.0, above), with every view of both levels read back;
- a flow that repeats a build exactly from any checkout and shell (tools
  in the flow's own environment, R14);
- the partition's setup on `u_dfi.u_return.head` to `u_merge.copy_checks`
  (a buffer beside each slow driver in the ECO) and its sign-off, SIGNOFF
  PASS with `--record` (R14);
- the top's reset wire timed and repaired in the flow, and its port
  registers held near the clock's mean (T21: -0.377 to +0.316 ns at the slow
  corner in the flow);

Open, each in `signoff/pending` with its figure or below with its reason:

- flat timing across the hierarchy on T22: -0.023 ns from the top's
  `u_ctrl.u_bridge.cfg_ref_en` into `u_chan3`'s `u_dfi.gate_enable`, where
  each level meets its own constraints (T21 passed at +0.026 ns);
- the tree stage's `split_clock_fanout` finds load pins by name and misses
  names with escaped brackets; the ECO's split stands in for it at the top;
- the ECO repairs setup by sizing, with placement estimates for the nets it
  changes: the register file's read path runs along the corridor and reads
  up to 1.5 ns worse once extracted (T16, and T21's first ECO), so the top
  takes two ECO rounds;
- a clean `make signoff` of the current commit, a new record of the top
  from it, and a release run;
- C6 of the design review: every clock gate's test enable is `test_mode`,
  which stays high in scan capture, so no scan pattern can see a fault in a
  gate's enable logic. The fix (test enable from `scan_en`) is an RTL change
  to both levels and is not made.
- A `CTRL` write with `APPLY` on the exact `cfg_clk` edge where a pending
  apply loads is lost (interface specification, Where requests meet). Until
  the register file is changed, software waits for `CTRL[1]` to read 0.

Run records are in `runs/`; the release run is `runs/r11_t19_release.rst`,
and the runs since then are in `runs/r14_t20_repeatable.rst`.
