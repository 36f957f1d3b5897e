# MCDP: four-channel ECC-converting DRAM controller datapath

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. It takes 128-bit AXI4 traffic whose data
carries SEC-DED checks with the address folded in, converts each 32-bit lane
straight into a Reed-Solomon code over GF(2^8) with two check bytes, and
stores it in four DDR-266 channels. Partial writes are merged without leaving
the code, and reads return the same way. The block is one top level,
`mcdp_top`, with four copies (`u_chan0` to `u_chan3`) of one hardened
partition, `mcdp_chan`, and 16 two-port SRAM macros.

![mcdp_top after placement, run T2](runs/images/t2_mcdp_top_place.png)

The design is **not signed off**. Both levels are placed with positive setup
slack at the slow corner. The clock trees, routing, GDS and the whole
sign-off run are still to come, so most targets below are not measured yet.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | >= 0 ns | +0.657 ns partition and +0.084 ns top, placed with ideal clocks | runs P2 and T2 |
| hold, slow and fast corners | >= 0 ns | not measured, no clock tree in a recorded run | |
| sustained write stream | >= 970 beats per 1,000 cycles | 979 | bench run `stream` at `29767fa` |
| uncontended read latency | <= 12 cycles | 11 | bench run `workload` at `29767fa` |
| idle standard-cell power | <= 15% of full load | not measured | |
| one channel busy | <= 40% of full load | not measured | |
| flops behind clock gates | >= 90% | 97.4% of the partition's flops in synthesis. The top's share is not counted yet. | synthesis at `29767fa` |
| SRAM enabled without an access | never | Each memory enable is the access itself in the RTL wrapper. Not checked on a netlist yet. | |
| static IR drop at 1.25 x full load | <= 2%, split 0.8% + 0.8% at full load | not measured | |
| partition utilization | 52% | 50.6% placed (cells and macros over the core) | run P2 |
| partition cells | about 16,500 | about 17,000 without buffers at synthesis, with `MERGE_ENTRIES` at 8 | run P2 |

## Tools

The project needs the sign-off command `signoff`, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and GNU make, and rumur
for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and
the flow reads the IHP platform files of OpenROAD-flow-scripts from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,mutants` on both levels |
| `make chan-place`, `make top-place` | the flow of a level through placement, under `build/` |
| `make chan`, `make top` | the flow of a level to GDS, the top on the partition's views |
| `make chan-views` | the partition's abstract and its timing view at each corner |
| `make ci-place` | the partition through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |
| `make model` | the Murphi models of the channel, outside CI |
| `make codes`, `make designs` | regenerate `rtl/mcdp_code_pkg.sv` with `doc/codes.rst`, and `designs/*.json` |

CI (`.ci/run`) checks that the generated files match their generators, runs
`make test`, takes the partition through placement and builds its views,
synthesizes the top, runs `signoff run --early` on both levels and finishes
with `make check-floorplan`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, its reference model and the DDR-266 model |
| `murphi/` | protocol models of the channel's ordering and merge rules |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for the sign-off command, written by `scripts/gen_designs.py` |
| `doc/` | the plan, the interface specification, integration notes, port budgets, the design review and the test plan |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | generators and the project's own checks |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Status

Done so far are the specification and its review table, the Murphi models,
the RTL of both levels, the testbench and placement of both levels. The
sign-off runs of the functional checks made just before commit `29767fa`
passed all 11 testbench runs on both levels and the mutant check at the top.
The partition's mutant check failed there, with 83.3% of mutants caught
against a limit of 85%. Coverage passed at the top at `a571aaf`.

Still open are the partition's mutant score, the clock trees, routing, GDS
and the whole sign-off run at both levels, the project's own checks on the
final netlists, the power and IR figures, and RTL freeze.
