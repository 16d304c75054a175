# Dolly-PDE decode engine

A 32-channel serial-bus protocol decode engine for the acquisition ASIC of a logic
analyzer, on IHP SG13G2. It takes four streams of 64-bit edge records from the capture
front end, recovers bits on every channel, frames UART, SPI, I2C and CAN 2.0 traffic
(with the CAN CRC-15 checked), matches frames against ten programmable predicates that
drive four trigger lines, and sends every frame to the host on one AXI4-Stream. It is
built as four identical hardened pods (`decode_pod`, 8 channels, four SRAMs each) and a
top level (`decode_engine`) with the shared logic and two more SRAMs, 18 in all.
`clk_bit` runs at 200 MHz; `clk_core` (100 MHz) and `clk_cfg` (50 MHz) are divided from
it inside the block.

**The design is not signed off.** Both levels are placed at full size on their designed
floorplans and the bench passes, but the pod is twice its planned size and misses
`clk_bit` timing by far at placement, and no level has a clock tree, routing or GDS yet.
The table and `signoff/pending` say what stands.

![Block at global placement](runs/engine_place_gp.png)

The block at global placement (run of commit a3a1afa): four pods in a row along the
south edge, the top's strip along the north edge with the two result SRAMs and the
shared logic between them. The pod alone is in `runs/pod_place_gp.png`.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, commit 1b90330 |
| frame latency, uncontended | 28 cycles (locked goal 32) | 22 cycles | bench `latency`, commit 1b90330 |
| bench runs passing | 9 of 9 | 9 of 9 | `signoff run --only bench`, commit a76553d |
| mutants caught | 26 of 30, 14 of 20 in control logic | 23 of 30, 14 of 20 | `signoff run --only mutants`, commit ab9bed6 |
| pod cells, synthesis without ABC buffers | 34,000 planned, 51,000 at most | about 68,100 | `runs/pod_ci3.rst`, commit a76553d |
| top cells of its own | 16,000 planned | about 16,370 (10 predicates) | `runs/engine_pod_views.rst`, commit a3a1afa |
| pod `clk_bit` setup, slow, placement | within 5% of 5 ns | -4.12 ns global, -4.92 ns detailed | `runs/pod_ci3.rst` |
| pod `clk_core` setup, slow, placement | within 5% of 10 ns | -0.52 ns global, -0.41 ns detailed | `runs/pod_ci3.rst` |
| top setup, slow, global placement | within 5% | +1.80 / +0.45 / +2.00 ns (`clk_bit` / `clk_core` / `clk_cfg`) | `runs/engine_pod_views.rst` |
| setup and hold, both modes, slow and fast, routed | >= 0 | not measured (no clock tree, no routing) | |
| insertion delay from `clk_bit` | 5.1 ns | not measured (no clock tree) | |
| skew within and between domains | 0.8 ns | not measured (no clock tree) | |
| static IR drop | 3% (2% pod, 1% top) | not measured | |
| pod utilization at floorplan | 52% | 50.5% (55.2% with scan flops) | `runs/pod_ci3.rst` |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/engine_pod_views.rst` |

## Sign-off

The project's sign-off is the installed `signoff` command, configured in
`signoff/decode_pod.toml` and `signoff/decode_engine.toml` with the locked limits beside
them. Only SIGNOFF PASS at both levels signs the design off. What is not met yet stands
in `signoff/pending`.

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, unit tests, `signoff run --only lock,design,bench,mutants`, the pod through global placement with its level checks, the floorplan check's bad case, and `signoff run --early` on both levels |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-place-gp` | a level through global placement; other stages as in `flow/README.rst` |
| `make decode_pod-placed-views` | the placed pod's LEF and Liberty views (one session a corner), which the top's flow reads |
| `make signoff` | every level to GDS and the full sign-off runs (hours; outside CI) |

`.ci/run` calls `make test`. In a clean clone at commit 8701b72 it passed in 56 minutes
on this machine, longer than the 20 minutes aimed at: the mutant runs take about 24
minutes and the pod's synthesis and global placement about 17.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
