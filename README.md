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
(`runs/rtl_freeze.rst`); since then RTL changes with a reason from the reports went in
(registered clock-gate enables, a two-cycle intake step and the lane's partial-sum
register, `runs/rtl_third_pass.rst`). The fourth pass (`runs/fourth_pass.rst`) took that
RTL to GDS at both levels from a clean build and ran `signoff` on both, with the kit's
extra rule decks left out as a release leaves them out. DRC and LVS are clean at both
levels. The pod misses `clk_bit` setup
by 1.16 ns (against 2.53 ns in the second pass) and hold by 0.11 ns, has one net over
the antenna ratio, and is a third over its cell limit. The top misses setup by 0.44 ns
on its AXI4-Lite read data and 1.89 ns at the phase outputs, and hold by 0.38 ns behind
the write-data clock gate. A routed-database ECO stage (`flow/eco_route.tcl`, `runs/eco_pass.rst`,
`runs/eco_rounds.rst`) now routes its changes on both levels: each round reads the
extracted wires from a SPEF written in a session of its own, since the router failed in
every session that had run the extraction. It moves setup-critical loads off delay
gates, splits nets over the fanout limit, buffers nets over their slew or capacitance
limit and clock nets over a clock slew limit, gates hold misses and buffers antenna
gates, all judged on the extracted wires. `make signoff` runs it between the route and
the finish; on the top its second round stopped in the router (DRT-0206), so `make signoff`
stops there until that is solved. Its results were measured on the flow's extraction only: fill, the GDS,
the views and the sign-off runs have not been run on them, and the signed-off figures
below are still the fourth pass's.
The table, the records and `signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the fourth pass: the ingest SRAMs and the
context SRAM in the west column, the packet buffer at the north-west corner, bit
recovery and the frame decoder to the east. The block is in `runs/engine_routed.png`,
with the pods drawn as their abstracts.

## Targets

Figures are from `signoff run` on the routed databases of the fourth pass (slow corner
1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says otherwise:
the RTL of commit 2d90ddd with the AXI4-Lite read change reverted, laid out with the
flow of commit 6968103, and the bench of commit 876301e. `runs/fourth_pass.rst` gives
the details; `runs/second_pass.rst` the last pass on the frozen RTL.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, fourth-pass sign-off at both levels |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, fourth-pass sign-off |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11, 36.4 s | fourth-pass sign-off at both levels; time from `runs/bench_time.rst` |
| coverage, lines and branches | 90% | 99.7% and 99.0% | top sign-off, fourth pass |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 14 of 20 | top sign-off, fourth pass |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 25 of 30, 18 of 20 (a 26th, survivor 3, fails the corners case of commit 58a3df8 on that run's mutant bench; no sign-off run has counted it) | pod sign-off, fourth pass |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 68,858 | pod sign-off, fourth pass |
| pod setup, slow | >= 0 | -1.159 ns (1,848 endpoints, lane to chunk builder) | pod sign-off, fourth pass |
| pod hold | >= 0 | -0.090 ns slow, -0.107 ns fast (SRAM data inputs, 4 to 48 endpoints) | pod sign-off, fourth pass |
| pod antenna | no violation | one net at 214.6 against 200 | pod sign-off, fourth pass |
| pod utilization | 52% at floorplan | 65.7% routed (the command's figure) | pod sign-off, fourth pass |
| pod static IR drop | 2% | 0.07% | pod sign-off, fourth pass |
| pod DRC, LVS | clean | clean (main decks; extra rule decks left out) | pod sign-off, fourth pass |
| top DRC, LVS | clean | clean (main decks; extra rule decks left out), the pods as black boxes from their clean run | top sign-off, fourth pass (`--only drc,lvs,levels`) |
| top setup, slow | >= 0 | -0.444 ns (AXI4-Lite read data), -1.889 ns at the phase outputs | top sign-off, fourth pass |
| top hold | >= 0 | -0.378 ns slow, -0.280 ns fast (write data to predicate registers) | top sign-off, fourth pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -1.248 ns, hold -0.458 ns | `make flat-timing`, fourth pass |
| insertion delay from `clk_bit` | 5.1 ns | 5.98 ns (pods' `clk_core` sinks, slow); pods' `clk_bit` 5.17 ns | `make clock-report`, fourth pass |
| skew within and between domains | 0.8 ns | 1.29 ns between a pod's `clk_bit` and `clk_core` sinks; the divider flops 4.7 ns ahead of the pods' `clk_bit` sinks | `make clock-report`, fourth pass |
| trunk mismatch at the pod pins | 0.15 ns | 0.29 ns (slow) | `make clock-report`, fourth pass |
| port timing, outside clocks at 5.1 ns | >= 0 | output hold -0.424 ns slow, -3.126 ns fast at `cfg_phase`; input setup -0.299 ns at `s_rec0_tvalid` | `make port-timing`, fourth pass |
| static IR drop, top | 1% | 0.14% | top sign-off, fourth pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 30 minutes (1,789 s) at commit 708bec4 | `.ci/run` in a clean clone |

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
  random start values. It was tried again with signoff 1.6d on the fourth pass, with
  the same result. The pod's own gate-level runs, with its netlists, stand in for it
  and pass on both netlists from every start (22 of 22 items in the fourth pass's pod
  run; `runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure, and each is seen to
fail on a bad case kept in `tests/cases`:

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the fourth pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists of the fourth pass |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -1.248 ns, hold -0.458 ns; the pods' `clk_core` to `clk_bit` crossings -1.25 ns (fourth pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails: insertion 5.98 ns, skew 1.30 ns between a pod's two domains, trunk mismatch 0.30 ns (fourth pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: output hold -3.126 ns fast at `cfg_phase`, input setup -0.299 ns (fourth pass) |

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

`.ci/run` calls `make test`. Its last run, at commit 0a32f76, passed in 26 minutes
(1,532 s), against the 20 minutes aimed at. Most of it is the top's mutant runs, which go
beside the pod's flow through global placement.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
