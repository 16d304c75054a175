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
RTL to GDS at both levels, and the ECO pass (`runs/eco_signoff.rst`) ran the
routed-database ECO (`flow/eco_route.tcl`) on both. The tree and hold pass
(`runs/tree_hold_pass.rst`) then ran the pod's ECO again and laid the top out again from
its placement, with the top's leaf clock buffers kept beside their root muxes, the
divider's `clk_bit` flops delayed into the pods' window with the phase port flops, the
divided clocks named on the divider flops for sign-off, and the ECO's hold judged in
sessions with the fast corner alone (with both corners in one session, hold into
`clk_cfg` read 0.8 ns worse than the sign-off reads it). Both levels went through fill,
GDS and `signoff`. DRC and LVS are clean at both levels. The pod now passes hold at every corner and mode, slew, its clocks and
antenna checks (SIGNOFF OPEN); it misses `clk_bit` setup by 1.17 ns (1,442 endpoints, the
lane and chunk-builder structure), one SRAM output's capacitance by 1.9 fF, and is a
third over its cell limit. The top passes hold, recovery, the phase outputs' timing and
every clock check; it misses setup by 0.66 ns on 12 paths from the predicate settings
into the matcher, and the slew limit at one SRAM's two clock pins.
The table, the records and `signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the tree and hold pass: the ingest SRAMs and the context
SRAM in the west column, the packet buffer at the north-west corner, bit recovery and the
frame decoder to the east. The block is in `runs/engine_routed.png`, with the pods drawn
as their abstracts.

## Targets

Figures are from `signoff run` on the routed databases of the tree and hold pass (slow
corner 1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says
otherwise: the RTL of the third pass (commit 2d90ddd with the AXI4-Lite read change
reverted), the pod laid out with the flow of commit 6968103 and its ECO run again with
that of commit 95672e8, the top laid out again from its placement with the flow of
commit 95672e8 and the constraints of commit e2952f3, and the bench of commit 58a3df8.
`runs/tree_hold_pass.rst` gives the details, `runs/eco_signoff.rst` the pass before.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, tree-and-hold sign-off at both levels |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, tree-and-hold sign-off |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11; 52.4 s in the pod's run and 46.6 s in the top's, each beside other runs (36.4 s in the fourth pass) | tree-and-hold sign-off at both levels; `runs/bench_time.rst` |
| coverage, lines and branches | 90% | 99.7% and 99.0% | top sign-off, tree and hold pass |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | top sign-off, tree and hold pass |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | pod sign-off, tree and hold pass |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 68,858 | pod sign-off, tree and hold pass |
| pod setup, slow | >= 0 | -1.170 ns (1,442 endpoints, TNS -353.2 ns; lane `done`, chunk builder) | pod sign-off, tree and hold pass |
| pod hold | >= 0 | passes: +0.210 ns slow, +0.030 ns fast, +0.0295 ns shift fast | pod sign-off, tree and hold pass |
| pod antenna | no violation | none | pod sign-off, tree and hold pass |
| pod clocks (latency, skew, clock pin slew) | sign-off limits | pass: skew 0.744 ns, clock pin slew 126 ps | pod sign-off, tree and hold pass |
| pod slew and capacitance | sign-off limits | slew passes; one SRAM output at 65.9 fF (64 allowed) | pod sign-off, tree and hold pass |
| pod utilization | 52% at floorplan | 65.9% routed (the command's figure) | pod sign-off, tree and hold pass |
| pod static IR drop | 2% | 0.07% | pod sign-off, tree and hold pass |
| pod DRC, LVS | clean | clean (main decks; extra rule decks left out) | pod sign-off, tree and hold pass |
| top DRC, LVS | clean | clean (main decks; extra rule decks left out), the pods as black boxes from their clean run | top sign-off, tree and hold pass (`--only drc,lvs,levels`) |
| top setup, slow | >= 0 | -0.659 ns (12 endpoints, predicate settings into the matcher); phase outputs and recovery pass | top sign-off, tree and hold pass |
| top hold | >= 0 | passes: +0.149 ns slow, +0.037 ns fast, +0.037 ns shift fast | top sign-off, tree and hold pass |
| top clocks (port skew, clock pin slew) | sign-off limits | pass: port skew 0.553 ns at `clk_cfg`, 0.033 ns at `clk_bit`; clock pin slew 132 ps | top sign-off, tree and hold pass |
| top slew and capacitance | sign-off limits | 2 SRAM clock pins at 0.798 and 0.728 ns (0.595 allowed); capacitance passes | top sign-off, tree and hold pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -0.931 ns, hold -0.209 ns (nominal wires) | `make flat-timing`, tree and hold pass |
| insertion delay from `clk_bit` | 5.1 ns | 5.60 ns (pods' `clk_core` sinks, slow); pods' `clk_bit` 5.16 ns | `make clock-report`, tree and hold pass |
| skew within and between domains | 0.8 ns | 1.15 ns between a pod's `clk_bit` and `clk_core` sinks; the divider flops 4.9 ns ahead of the pods' `clk_bit` sinks | `make clock-report`, tree and hold pass |
| trunk mismatch at the pod pins | 0.15 ns | 0.18 ns (slow) | `make clock-report`, tree and hold pass |
| port timing, outside clocks at 5.1 ns | >= 0 | output hold -0.734 ns slow, -3.253 ns fast at `cfg_phase`; input setup -0.200 ns fast at `scan_in[9]`, -0.128 ns slow at `s_rec0_tvalid` | `make port-timing`, tree and hold pass |
| static IR drop, top | 1% | 0.13% | top sign-off, tree and hold pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 23 minutes (1,374 s), beside the top's rule-deck sign-off run for its first 5 minutes | `.ci/run` in a clean clone of commit d5d5892 |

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
  random start values. It was tried again with signoff 1.6d on the fourth pass, the ECO
  pass and the tree and hold pass, with the same result. The pod's own gate-level runs,
  with its netlists, stand in for it and pass on both netlists from every start (22 of
  22 items in the tree and hold pass's pod run; `runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases`, except the open-path check, whose bad case was the
top's first-round ECO database (a build result, not kept; `runs/eco_signoff.rst`):

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the tree and hold pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -0.931 ns, hold -0.209 ns slow and -0.336 ns fast at `m_res_tdata`; the pods' crossings -0.18 to -0.51 ns (tree and hold pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails: insertion 5.60 ns, skew 1.15 ns between a pod's two domains, trunk mismatch 0.18 ns (tree and hold pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: output hold -3.253 ns fast at `cfg_phase`, input setup -0.200 ns (tree and hold pass) |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | passes on both final databases of the tree and hold pass |

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: the model tests, then the unit tests, `signoff run --only lock,design,bench,mutants,coverage` and the pod's flow through global placement with its level checks side by side, the floorplan check's bad case, `signoff run --early` on both levels, and the reset X-check with its bad case |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-route` | a level through a stage; `make LEVEL-do-STEP` runs one ORFS step from the saved database before it |
| `make decode_pod-views` | the routed pod's LEF and Liberty views, one session a corner, which the top's flow reads |
| `make LEVEL-eco`, `make LEVEL-eco-second` | the routed-database ECO's two rounds from the router's database, or its second round alone from the first round's |
| `make own-checks` | the project's own checks on the final databases (table above) |
| `make signoff` | every level to GDS, the full sign-off runs and the project's own checks (hours; outside CI) |

`.ci/run` calls `make test`. Its last run, in a clean clone of commit d5d5892 with an
empty HOME, passed in 23 minutes (1,374 s), against the 20 minutes aimed at; the top's
rule-deck sign-off run shared the machine for its first 5 minutes. The run of commit
a9c52c6 took 30 minutes beside heavier work. The top's mutant runs and the pod's flow
through global placement take most of it.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
