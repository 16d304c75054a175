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
(`runs/rtl_freeze.rst`); since then RTL changes with a reason from the reports went in:
registered clock-gate enables, a two-cycle intake step and the lane's partial-sum
register (`runs/rtl_third_pass.rst`), and the fifth pass's changes to the lanes, bit
timing, the intake, the chunk server and the chunk builders for the pod's `clk_bit`
setup (`runs/rtl_fifth_pass.rst`, merged at commit 7cbdbda). Each pass since the freeze
took both levels through layout or the routed-database ECO (`flow/eco_route.tcl`) to GDS
and `signoff`; `runs/README.rst` lists them. The latest, the fifth pass
(`runs/fifth_pass.rst`), laid out the fifth-pass RTL: the pod through a four-round ECO,
the top again from synthesis on the pod's views.

The pod's run says SIGNOFF OPEN: everything passes but its two open rows, `clk_bit`
setup, missed by 0.148 ns on 77 endpoints (lane 6's estimate register and a few others;
-0.912 ns on the RTL of the third pass), and size, 70,908 cells against 51,000. The top's
full run says SIGNOFF OPEN with 28 checks passed, among them setup (+0.335 ns), hold
(+0.043 ns), slew and capacitance, clocks, IR drop, DRC and LVS on the main decks and
both mutant draws (26 of 30, 15 of 20); open are only its gate-level simulation, the
`tool:` row, and its levels check, which waits for the pod. Of the project's
own checks, the reset X-check, scan shift and open-path checks pass; flat timing, the
clock report (each pod's `clk_core` sinks spread over 0.954 ns, 0.8 allowed, set by the
ingest SRAMs' read clocks) and port timing fail. The table, the records and
`signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the fifth pass: the ingest SRAMs and the context
SRAM in the west column, the packet buffer at the north-west corner, bit recovery and the
frame decoder to the east. The block is in `runs/engine_routed.png`, where the pods' areas
are blank: KLayout reads their abstract as an empty cell (`make pictures`).

## Targets

Figures are from `signoff run` on the routed databases of the fifth pass (slow corner
1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says otherwise:
the RTL of the fifth pass (commit 7cbdbda), the pod laid out through its third ECO round
with the flow of commit ff46f74 and its fourth round with that of commit b75ba4c, the top
laid out with the flow of commit b75ba4c and its third ECO round with that of commit
b4a8d27, and the bench of commit 5bd3719. `runs/fifth_pass.rst` gives the details
(`runs/fifth_signoff.txt` the runs' verdicts), `runs/balance_pass.rst` the pass before.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% on the RTL of commit 882c0bd; 94% on that of commit 4db71d2 (pod 2, glitches past their idle deadlines; pods 0 and 1 at 98%); 100% in the fifth pass, before the run had its second phase `workload_b` | bench `workload` with both phases, `tests/bench/run.sh workload`; fifth-pass sign-off at both levels |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, fifth-pass sign-off |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11; 36.2 s in the pod's run and 37.2 s in the top's full run, with the bench of commit 5bd3719; 40.9 s in the balance pass's pod run. With the second phases of `workload` and `config_live` (record rate, settings-write restart, CAN arming at ten, I2C SCL invert), 9 of 11 in 30.8 s on the RTL of commit 4db71d2 and 11 of 11 on that of commit 882c0bd (33.3 s in `make bench`). With the `deadlines` phase (commit 6191f28), 11 of 11 in 39.1 s in `make bench` and 42 s in the pod's sign-off run on a loaded machine, where the bench of commit 50e1f08 took 37.9 s | fifth-pass sign-off at both levels; `runs/bench_time.rst`; pod sign-off `--only lock,design,bench` |
| coverage, lines and branches | 90% | 99.7% and 99.0% (pod 99.7% and 98.9%) | top and pod sign-off, fifth pass |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 on the bench of commit 6191f28 (25 and 15 on that of commit 50e1f08); 26 of 30, 15 of 20 in the fifth pass | top sign-off `--only lock,design,bench,mutants`, `runs/mutant_survivors.rst`; top sign-off, fifth pass |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 on the benches of commits 50e1f08 and 6191f28; 26 of 30, 20 of 20 with the bench of commit 5bd3719 (24 and 18 on the bench before commit f8d12f2) | pod sign-off `--only lock,design,bench,mutants`, `runs/mutant_survivors.rst`; pod sign-off `--only bench,coverage,mutants`, bench of commit 5bd3719 |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 70,908 (68,858 on the RTL of the third pass) | pod sign-off, fifth pass |
| pod setup, slow | >= 0 | -0.148 ns (77 endpoints, TNS -4.41 ns; lane 6 `estimate_q`); -0.912 ns in the balance pass | pod sign-off, fifth pass |
| pod hold | >= 0 | passes: +0.106 ns slow, +0.018 ns fast, +0.028 ns shift fast (-0.0027 ns fast before the fourth ECO round) | pod sign-off, fifth pass |
| pod antenna | no violation | none | pod sign-off, fifth pass |
| pod clocks (latency, skew, clock pin slew) | sign-off limits | pass: port skew 0.294 ns at `clk_core` (0.5 allowed), clock skew 0.558 ns; clock pin slew 119 ps; register arrival 2.15 ns (`clk_bit`) and 2.28 ns (`clk_core`) from the pins | pod sign-off, fifth pass |
| pod slew and capacitance | sign-off limits | pass | pod sign-off, fifth pass |
| pod utilization | 52% at floorplan | 66.1% routed (the command's figure) | pod sign-off, fifth pass |
| pod static IR drop | 2% | 0.10% | pod sign-off, fifth pass |
| pod DRC, LVS | clean | clean (main decks, DRC 3 of 3, LVS 12 of 12; extra rule decks left out) | pod sign-off, fifth pass |
| top DRC, LVS | clean | clean (main decks, DRC 3 of 3, LVS 11 of 11; extra rule decks left out), the pods as black boxes from their clean run | top sign-off, fifth pass (full run, and `--only drc,lvs`) |
| top setup, slow | >= 0 | passes: +0.335 ns | top sign-off, fifth pass |
| top hold | >= 0 | passes: +0.195 ns slow, +0.043 ns fast, +0.043 ns shift fast | top sign-off, fifth pass |
| top clocks (port skew, clock pin slew) | sign-off limits | pass: port skew 0.526 ns (0.6 allowed at `clk_cfg`); clock pin slew 108 ps (152 ps before the root mux's buffer) | top sign-off, fifth pass |
| top slew and capacitance | sign-off limits | pass (6.04 ns at the pods' `rst_bit_n` before the ECO's buffer chain) | top sign-off, fifth pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -0.249 ns (`m_res_tready` into the result FIFO), hold -0.224 ns slow, -0.306 ns fast (nominal wires); the pods' crossings pass | `make flat-timing`, fifth pass |
| insertion delay from `clk_bit` | 5.1 ns | passes: 5.023 ns at most (the pods' ingest SRAM read clocks, slow) | `make clock-report`, fifth pass |
| skew within and between domains | 0.8 ns | 0.954 ns within each pod's `clk_core` sinks (0.793 ns in the balance pass), set by the ingest SRAMs' read clock pins; 1.04 to 1.08 ns over a pod's two domains; 1.782 ns over the block's `clk_core` sinks; the divider flops ahead of the pods' `clk_bit` sinks | `make clock-report`, fifth pass |
| trunk mismatch at the pod pins | 0.15 ns | passes: 0.061 ns (slow) | `make clock-report`, fifth pass |
| port timing, outside clocks at 5.1 ns | >= 0 | input setup -0.998 ns slow at `m_res_tready`, -0.561 ns fast at `scan_in[9]`; output hold -1.381 ns slow, -3.531 ns fast at `cfg_phase` | `make port-timing`, fifth pass |
| static IR drop, top | 1% | 0.10% | top sign-off, fifth pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 1,463 s (24.4 minutes) beside the top's 6-thread full sign-off run, and 1,357 s beside the pod's 4-thread mutant run for commit 5bd3719; 1,155 s for commit f200951 with the machine otherwise idle | `.ci/run` in a clean clone of commit a269407 |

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
  pass, the tree and hold pass, the sizing pass, the unchain pass (twice), the
  shallow-tree pass (twice, the second time on its top after the slew-limit round), the
  balance pass and the fifth pass, with the same result (0 of 22 items in each of the
  last six). The pod's own gate-level runs, with its netlists, stand in for it and pass
  on both netlists from every start (22 of 22 items in the fifth pass's pod run;
  `runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases`, except the open-path check, whose bad case was the
top's first-round ECO database (a build result, not kept; `runs/eco_signoff.rst`):

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the fifth pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -0.249 ns, hold -0.224 ns slow and -0.306 ns fast (`m_res_tdata`, `cfg_phase`); the pods' crossings pass (fifth pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails on skew alone: 0.954 ns within a pod's `clk_core` sinks (the ingest SRAMs' read clocks), 1.04 to 1.08 ns over a pod's two domains, 1.782 ns over the block's `clk_core` sinks; insertion (5.023 ns at most) and trunk mismatch (0.061 ns) pass (fifth pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: input setup -0.998 ns slow at `m_res_tready`, output hold -3.531 ns fast at `cfg_phase` (fifth pass) |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | passes on both final databases of the fifth pass |

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: the model tests, the floorplan check's bad cases, the runners' stand-in testbenches and the content-dates self-test, then side by side the unit tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels (the top with `-j` set by `FLOW_CORES`, the pod with `-j 4`) and the pod's flow through global placement (without the placer's timing- and routability-driven modes, which the level checks and the early run do not judge) with its level checks, then `signoff run --early` on both levels and the reset X-check with its bad case |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-route` | a level through a stage; `make LEVEL-do-STEP` runs one ORFS step from the saved database before it |
| `make decode_pod-views` | the routed pod's LEF and Liberty views, one session a corner, which the top's flow reads |
| `make LEVEL-eco`, `make LEVEL-eco-second`, `make LEVEL-eco-third` | the routed-database ECO's rounds from the router's database (two, or three where the level names a third), or one round alone from the round before's result |
| `make own-checks` | the project's own checks on the final databases (table above) |
| `make pictures` | the layout pictures in `runs/` from the final DEFs |
| `make decode_pod-cts-probe` | the pod's clock tree alone on its placed database at other distances between buffers (estimates, `runs/unchain_pass.rst`) |
| `make views` | the hand-off of both levels under `build/handoff/` from the final databases: GDS, netlist, LEF, extracted wires per corner, and for each mode and corner the sign-off SDC written out resolved with a timing view written from it in a session of its own, then the clock report; every written SDC is loaded alone in `sta` on the handed-over files and must time as where it was written (`make views-check-fails` runs its bad copies) |
| `make signoff` | every level to GDS, with the top's level checks and floorplan check (`make decode_engine-ci`) once it is placed, the hand-off, then the full sign-off runs and the project's own checks (hours; outside CI) |

Every `make` first gives each tracked file whose content is unchanged the date that it
had when it was recorded (`scripts/content_dates.py`, manifest `build/content_dates.json`),
so that a checkout or a build folder brought back leaves the stages alone and a stage
is redone when its inputs' content changes, not their dates.

`.ci/run` calls `make test`. Its last run, in a clean clone of commit a269407 with an
empty HOME, beside the top's 6-thread full sign-off run, passed in 1,463 s; that of
commit 5bd3719, beside the pod's 4-thread mutant run, in 1,357 s, and that of commit
f200951, with the machine otherwise idle, in 1,155 s. The `corners` run's second
tracking phase and the reset runs' traffic on kept settings came in between; a run on an
idle machine has not been timed since. The pod's placement there runs
without the timing- and routability-driven modes (85 s and 144 s, against 502 s with
them in the run of commit 93b2655); the top's mutant runs set the length, with the pod's
function run beside them.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
