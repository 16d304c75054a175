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

**The design is not signed off.** The RTL was frozen at commit c4b66cf
(`runs/rtl_freeze.rst`), and that RTL was taken to GDS at both levels in the second
pass and signed off in full runs at each level (`runs/second_pass.rst`, figures in
`runs/signoff.csv`), with the kit's extra rule decks left out as a release leaves them
out. The pod's DRC and LVS are clean; it misses `clk_bit` setup by 2.5 ns at the chunk
builder's start-time clock gates and is a third over its cell limit. The top's LVS is
clean with the pod taken from its clean run, its DRC has no verdict (the front-end
deck ran out of memory with the pods read flat), and it misses setup by 3.2 ns on its
AXI4-Lite read data.

Since the freeze, RTL changes with a reason from those reports went in: registered
clock-gate enables in the chunk builder and lane, a two-cycle intake step and the lane's
partial-sum register (`runs/rtl_third_pass.rst`). A third pass with them and with
balanced pod clock trees (`runs/third_pass.rst`) reached -0.85 ns at the pod's global
route (from -1.91 ns), and detailed routing reached no violation before the flow's
time limit stopped its antenna rounds; it has no routed database or sign-off run yet, and
the databases in `build/` that the sign-off runs read are still the second pass's. The
table, the records and `signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the second pass, on the frozen RTL with the flow
of commit fa85828: the ingest SRAMs and the context SRAM in the west column, the packet
buffer at the north-west corner, bit recovery and the frame decoder to the east. The
block is in `runs/engine_routed.png` (flow of commit d154221), with the pods drawn as
their abstracts.

## Targets

Figures are from `signoff run` on the routed databases of the second pass (slow corner
1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says otherwise.
The second pass is the frozen RTL of commit c4b66cf laid out with the flow up to commit
fa85828 (pod) and d154221 (top); `runs/second_pass.rst` gives the details and
`runs/first_pass.rst` the pass before it.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, commit c4b66cf |
| frame latency, uncontended | 28 cycles (locked goal 32) | 26 cycles | bench `latency`, commit c4b66cf |
| bench runs passing | 10 of 10 | 10 of 10 | `signoff run` bench at both levels, second pass (bench of commit cd01874) |
| coverage, lines and branches | 90% | 99.5% and 99.0% | `signoff run --only coverage`, RTL of commit c4b66cf |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 14 of 20 | `signoff run --only mutants`, CI at commit 2a8d32b (bench of commit e5b9cae, third-pass RTL) |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 25 of 30, 18 of 20 | pod sign-off, second pass, and bench of commit e5b9cae |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 67,438 | pod sign-off, second pass |
| pod `clk_bit` setup, slow | >= 0 | -2.53 ns (1,772 endpoints, start-time gate enables) | pod sign-off, second pass |
| pod hold | >= 0 | -0.076 ns slow, -0.047 ns fast (context SRAM input) | pod sign-off, second pass |
| pod utilization | 52% at floorplan | 64.9% routed (cells and macros over the core) | `runs/rtl_freeze.rst` |
| pod static IR drop | 2% | passes | pod sign-off, second pass |
| pod DRC, LVS | clean | clean (main decks; extra rule decks left out) | pod sign-off, second pass |
| top DRC, LVS | clean | LVS clean with the pod from its clean run; DRC back-end and wells clean, front-end deck out of memory | top sign-off, second pass, and `signoff run --only lvs` |
| pod setup, third pass | >= 0 | -0.85 ns at global route (placement parasitics) | `runs/third_pass.rst`, commit 2adf6ef |
| top setup and hold, slow | >= 0 | setup -3.21 ns (AXI4-Lite read data), hold -0.084 ns | top sign-off, second pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -2.17 ns, hold -2.79 ns | `make flat-timing`, second pass |
| insertion delay from `clk_bit` | 5.1 ns | at most 4.78 ns (slow) | `make clock-report`, second pass |
| skew within and between domains | 0.8 ns | within a pod's domain 0.45 to 0.56 ns; between a pod's `clk_bit` and `clk_core` 0.845 ns; the divider flops 3.2 ns ahead of the pods' `clk_bit` sinks | `make clock-report`, second pass |
| trunk mismatch at the pod pins | 0.15 ns | 0.004 ns slow, 0.000 ns fast (pins at 1.53 ns, budget 2.4) | `make clock-report`, second pass |
| port timing, outside clocks at 5.1 ns | >= 0 | output hold -4.09 ns slow at `core_phase`, input setup -1.54 ns at `scan_in[13]`; input hold passes | `make port-timing`, second pass |
| static IR drop, top | 1% | passes | top sign-off, second pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 28 minutes at commit 2a8d32b | `.ci/run` in a clean clone |

## Sign-off

The project's sign-off is the installed `signoff` command, configured in
`signoff/decode_pod.toml` and `signoff/decode_engine.toml` with the locked limits beside
them. Only SIGNOFF PASS at both levels signs the design off. What is not met yet stands
in `signoff/pending`, under `LEVEL:check` for the command's checks and under plain keys
for the project's own checks.

Two settings and one open item concern the command itself:

- Both configurations leave out the kit's extra rule decks (`decks.extra_rules = false`),
  as a release does over 10,000 cells. Two of them ran flat on one thread for over
  2 h 10 min on the pod without ending. Every verdict notes it.
- `decode_engine:gatesim` is a `tool:` row. At the top, the command simulates the
  hardened pods as their RTL, which gets none of the time-zero evaluation that its
  netlist flops get, so flops behind clock gates that stay shut in reset keep their
  random start values. The pod's own gate-level runs, with its netlists, stand in for
  it and pass 40 of 40 (`runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure, and each is seen to
fail on a bad case kept in `tests/cases`:

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the second pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists of the second pass |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -2.17 ns, hold -2.79 ns (second pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails on skew: 0.845 ns between a pod's two domains; insertion 4.78 ns and trunk mismatch 0.004 ns pass (second pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: output hold -4.09 ns at `core_phase`, input setup -1.54 ns (second pass) |

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: model and unit tests, `signoff run --only lock,design,bench,mutants,coverage` beside the pod's flow through global placement with its level checks, the floorplan check's bad case, `signoff run --early` on both levels, and the reset X-check with its bad case |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-route` | a level through a stage; `make LEVEL-do-STEP` runs one ORFS step from the saved database before it |
| `make decode_pod-views` | the routed pod's LEF and Liberty views, one session a corner, which the top's flow reads |
| `make signoff` | every level to GDS, the full sign-off runs and the project's own checks (hours; outside CI) |

`.ci/run` calls `make test`. In a clean clone at commit 2a8d32b it passed in 28 minutes
(1,684 s) on this machine while a pod's detailed route shared it, against the 20
minutes aimed at. Most of it is the top's mutant runs (19 minutes), which go beside the
pod's flow through global placement.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
