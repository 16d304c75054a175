Balance pass: the pod's gated clock branches moved by an ECO step, and the top on its views
==========================================================================================

The RTL of the third pass again, and the pod's routed database of the shallow-tree pass
(``shallow_tree_pass.rst``). The shallow-tree pass's pod failed the sign-off's port skew
at ``clk_core`` (0.5645 ns against 0.5), because the tree builder had left whole gated
branches 0.4 to 0.6 ns after or before the domain's mean. This pass adds an ECO step
that moves them, runs the pod's second and third ECO rounds again with it, and lays the
top's third ECO round again on the pod's new views. Figures are the command's unless a
line says otherwise.

What changed
------------

- ``flow/eco_clock_balance.tcl`` (commit ff46f74), step ``clock_balance`` of the
  routed-database ECO. For each clock port it traces the tree through buffers, inverters
  and clock gates and reads every sink's arrival (slow corner, the round's extraction).
  Leaf buffers first and clock gates after them: a unit whose sinks' mean lies more than
  ``ECO_CLOCK_BALANCE_MARGIN`` (0.2 ns) from the domain's mean takes its clock from the
  ungated tree net whose arrival, plus the unit's own depth to its sinks, comes nearest
  that mean, within ``ECO_CLOCK_BALANCE_REACH`` (500 um) or the distance to its present
  driver, on nets with fewer than 8 loads, and only where the worst setup slack into and
  out of its registers stays at or over zero (or does not get worse). It adds and removes
  no cell; the changed clock nets are routed again by the round.
- ``Makefile``: the pod's second ECO round is ``clock_balance antenna`` (it was ``hold
  antenna``), so that the third round's hold lists, written in sessions with the fast
  corner alone after it, see the moved clocks.

Scratch sessions on the shallow-tree pod's final database (slow corner, its extraction)
picked the settings: at 200 um the step moved 4 leaves and 12 gates, at 500 um 5 and 13.
The ingest's output gate could not move on its own, since the paths from its SRAMs into
its output registers had 0.35 ns of setup to give; the leaf that it shares with the fetch
and skid gates took 0.19 ns off all three.

Pod
---

``make decode_pod-eco-second`` (rounds 2 and 3 from the first round's database of the
shallow-tree pass), 8 threads, 1 h 41 min beside the next RTL's routing:

- Round 2 moved 5 leaf buffers and 13 clock gates (12 at ``clk_core``, 1 at ``clk_bit``;
  3 ``clk_bit`` gates were left where setup would break) and routed 26 nets again; no
  antenna.
- Round 3: hold lists of 105 (func) and 106 (shift) endpoints under 0.05 ns, where the
  shallow-tree pass's third round, without the moves, had 6 and 6; 44 buffers out of chains, 807 cells
  sized in 4,016 tries, 1 slew buffer, 112 hold gates, 13 endpoints left between 0.028
  and 0.050 ns where setup could not take a gate; antenna rounds of 9, 3 and 0 nets.
- The flow's extraction of the result read setup -0.912 ns, -114.2 ns in all (-0.911
  and -111.2 ns in the shallow-tree pass).

Fill, GDS and the three views (one corner a session), 12 minutes. ``signoff run
signoff/decode_pod.toml --only clocks -j 4 --out build/signoff/pod_clocks_cb``, 10
minutes: the clocks pass, failing only on the pending row, which was then removed.
``signoff run signoff/decode_pod.toml -j 6 --record``, 43 minutes: **SIGNOFF OPEN**, 26
passed; open: size, slack.

.. list-table:: Pod, shallow-tree pass against this pass (slow corner unless stated)
   :header-rows: 1

   * - figure
     - shallow-tree pass
     - balance pass
   * - port skew at ``clk_core`` (0.5 allowed): slow, typical, fast
     - 0.5645 (57 of 666 over), 0.400, 0.287 ns
     - 0.362 (none over), 0.269, 0.204 ns
   * - clock skew (the command's figure)
     - 1.090 ns
     - 0.773 ns
   * - register clock arrival, mean (``clk_bit``, ``clk_core``)
     - 2.084, 2.239 ns
     - 2.083, 2.251 ns
   * - clock pin slew, typical
     - 113 ps
     - 109 ps
   * - setup, func slow
     - -0.911 ns, 498 endpoints, -111.2 ns
     - -0.912 ns, 552 endpoints, -114.2 ns
   * - hold (slow, fast, shift fast)
     - +0.108, +0.031, +0.031 ns
     - +0.107, +0.021, +0.021 ns
   * - total power, clock power (typical, workload run)
     - 89.5, 35.5 mW
     - 89.5, 35.5 mW
   * - IR drop
     - 0.062%
     - 0.062%
   * - bench (11 runs)
     - 37.1 s
     - 40.9 s, beside a detailed route and a top sign-off run (15 threads busy)

Setup still starts at lane 3's ``partial_carry`` and ends at its ``done`` register::

  setup/func/slow: -0.91225 ns, u_bit_recovery.g_lane[3].u_lane.partial_carry[1]$_DFF_PN0_/Q
    to u_bit_recovery.g_lane[3].u_lane.done$_DFFE_PN0P_/D; 552 of 24045 endpoints miss, by 114.2 ns in all
  port_skew/func/slow/clk_core: 0.36198 ns (at most 0.5), u_ingest.out_q[37]$_DFF_PN0_/CLK at 2.613, mean 2.251
  hold/func/fast: 0.020803 ns, u_bit_recovery.u_timing.g_channel[4].low_q[4]$_DFF_PN0_/Q
    to u_bit_recovery.u_timing.g_channel[4].elapsed_q[4]$_DFF_PN1_/D

Electrical, hold, antenna, DRC (3 of 3), LVS (11 of 11), gate-level simulation (22 of
22), crossings, equivalence, placement and the power grid pass; mutants 26 of 30 and 18
of 20; coverage 99.65% of lines and 98.89% of branches. The 54 more failing endpoints
come from the third round's sizing, which started from a different database; the worst
path did not change.

Top
---

The top's second ECO round's database of the shallow-tree pass, with the pod's new
views: ``make decode_engine-eco-third``, then fill, GDS and the cell renaming, 6 threads,
16 minutes. The hold lists named 92 func endpoints (none in shift); the round put
in 57 slew buffers for 162 pins and 92 hold gates, with no antenna left.

- ``signoff run signoff/decode_engine.toml -j 3 --record --only`` every check but
  ``mutants``, ``gatesim``, ``drc``, ``lvs`` and ``levels``, 15 minutes: PARTIAL, 25
  passed. The mutant runs (RTL and bench unchanged since the shallow-tree pass, 27 of 30
  and 15 of 20 there) and the gate-level runs (tried again this session on the
  shallow-tree top: 0 of 22, the ``tool:`` row) were left out to save the cores.
- ``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2 --out
  build/signoff/engine_decks``, 47 minutes beside the own checks: PARTIAL; DRC (3 of 3)
  and LVS (11 of 11) pass on the main decks, the pods as black boxes from their clean
  run; levels open, since the pod's run says OPEN.

.. list-table:: Top, shallow-tree pass against this pass (slow corner unless stated)
   :header-rows: 1

   * - figure
     - shallow-tree pass
     - balance pass
   * - setup, func slow
     - +0.219 ns (``m_res_tready``), recovery +0.456 ns
     - +0.219 ns (``m_res_tready``), recovery +0.456 ns
   * - hold (slow, fast, shift fast)
     - +0.214, +0.031, +0.038 ns
     - +0.214, +0.018 (``s_rec3_tdata[19]`` into pod 3), +0.038 ns
   * - port skew at ``clk_cfg`` (0.6 allowed)
     - 0.585 ns
     - 0.585 ns
   * - worst slew, slow (2.507 allowed)
     - 2.471 ns
     - 2.428 ns
   * - total power (typical, workload run), of it macros
     - 372.8 mW, 358.7 mW
     - 14.9 mW, 0.83 mW
   * - IR drop
     - 0.12%
     - 0.12%
   * - bench (11 runs), coverage
     - 34.8 s, 99.7% and 99.0%
     - 34.7 s, 99.7% and 99.0%

The command's macro power of the shallow-tree pass (358.7 mW) is not seen again here
(0.83 mW, as in the unchain pass's 15.2 mW in all); its cause was not examined.

Own checks
----------

``make -k own-checks`` on both final databases, beside the top's rule-deck run and the
next RTL's ECO:

- Reset X-check and scan shift (20 chains) pass; no wire path of one point at either
  level (89,906 and 24,905 routed nets).
- Clock report: each pod's ``clk_core`` sinks now spread over 0.793 ns (1.044 ns
  before), within the 0.8 ns limit; both domains of a pod together 0.797 to 0.957 ns
  (fail, 0.8); latest sink 4.843 ns (5.1 allowed); the block's ``clk_core`` sinks
  1.521 ns and the divider flops near the port as before.
- Flat timing (nominal wires): func slow setup -0.694 ns at lane 3's ``done`` in pod 0,
  TNS -272.2 ns; hold -0.204 ns slow and -0.317 ns fast at ``core_phase``; shift hold
  -0.042 and -0.162 ns; the pods' crossing into ``s_rec_tready`` -0.31 to -0.49 ns
  (-0.46 to -0.62 ns before). 210 drivers with parasitics on part of their net keep the
  check failing on its own.
- Port timing with the outside clocks at 5.1 ns: input setup -1.368 ns slow, at
  ``s_rec0_tvalid`` into the ingest's ``write_pointer_q`` (-1.234 ns before; the ingest's
  fetch and skid registers are now clocked 0.2 ns sooner), -0.592 ns fast; output hold
  -1.372 ns slow and -3.530 ns fast at ``core_phase`` as before.

.. list-table:: Clock report, slow corner (ns)
   :header-rows: 1

   * - figure
     - shallow-tree pass
     - balance pass
   * - pods' ``clk_core`` sinks, min / mean / max (pod 0)
     - 3.729 / 4.174 / 4.773
     - 3.923 / 4.186 / 4.716
   * - skew within a pod's ``clk_core``
     - 1.044
     - 0.793
   * - skew within a pod, both domains
     - 1.044
     - 0.797 to 0.957
   * - latest sink (pods' ``clk_core``)
     - 4.878
     - 4.843

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (``make pictures``, from the final
DEFs of this pass).

Next RTL
--------

Beside these runs, branch ``timing5`` (the fifth-pass RTL, ``rtl_fifth_pass.rst`` on that
branch, with main merged in) was laid out in a folder of its own, 6 threads: synthesis
and placement 17 minutes, the tree step 4.5 minutes (its timing repair 147 s, against 38 minutes for the
RTL of main), global route 11.5 minutes with no overflow, detailed route 1 h 59 min with
no violation and no antenna violation (4,860,617 um of wire, 673,043 vias). After the
tree's repair the flow read setup -0.353 ns, -123.5 ns in all, 319 endpoints (slow corner,
placement parasitics), where the RTL of main stood at -0.792 ns and -153.2 ns. Its
routed-database ECO (``make decode_pod-eco-from-route`` in that folder, 6 threads) read
setup -0.785 ns, -87.3 ns in all, on the router's database (the RTL of main: -1.033 ns
and -265.2 ns in the unchain pass), with 440 func and 349 shift endpoints under the hold
margin; its first round put in 5 slew buffers and 458 hold gates (21 endpoints left),
its second moved 6 leaf buffers and 11 clock gates, and its third (hold lists of 93 func
and 79 shift endpoints) took 25 buffers out of chains, sized 363 cells in 1,140 tries and
put in 82 hold gates (14 endpoints left), with antenna rounds of 2 and 0 nets; 2 h 47 min
in all. The flow's extraction of the result reads setup -0.149 ns, -4.4 ns in all, where
the same reading of this pass's pod on the RTL of main gave -0.912 and -114.2 ns. Fill,
GDS, the views, the sign-off runs and the top on those views were not run; the branch
is not merged.

Not run or not closed
---------------------

- The pod's setup (-0.912 ns) and size (68,858 cells against 51,000) stay open, and so the
  top's levels check. The fifth-pass RTL's pod, after its ECO at -0.149 ns in the flow's
  own extraction, has not been through fill, views or sign-off.
- The top's gate-level simulation stays the ``tool:`` row; the top's mutant runs were not
  repeated on this layout.
- The ingest's SRAM clock pins sat at 2.96 ns at the slow corner in the scratch
  sessions' reading of the shallow-tree pod, 0.6 ns after the ``clk_core`` mean; the step
  does not move macro clock pins, and earlier SRAM clocks would also give the paths into
  the ingest's output registers the setup that kept its output gate from moving.
