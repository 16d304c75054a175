Tree and hold pass: the top's clock tree again, hold judged one corner a session
================================================================================

The RTL of the third pass again (as in ``eco_signoff.rst``). The pod's ECO ran again from
its router's database of the fourth pass; the top was laid out again from its placed
database of the fourth pass (clock tree, global and detailed route, ECO), on the new pod
views. Both went through fill, GDS and ``signoff``. Figures are the command's unless a
line says otherwise; the flow's own figures come from its extraction with the sign-off's
capacitance factors (``flow/eco_extract.tcl``).

What was found
--------------

- **Two corners in one session.** The closing notes of the command say that with several
  corners loaded, a divided clock gets the slow corner's latency up to its divider at the
  fast corner too. On the top's factored-wire ECO database of the ECO pass, a session with
  both corners (as the flow's repairs and the ECO run) read hold into ``clk_cfg`` about
  0.8 ns worse than a session with the fast corner alone, as the sign-off times it:
  -0.300 ns against +0.512 ns from ``clk_core`` into the AXI4-Lite read data, -0.324 ns
  against +0.200 ns at ``s_axil_wready``; ``clk_core`` into ``clk_core`` read 0.051 ns in
  both. So the ECO's "hold -0.324 ns at a port" of that run was not real, and the flow
  had put delay gates on read-data paths for misses that were not there. The same
  two-corner sessions also read the slow corner's setup into the divided clocks with
  part of the fast corner's capture latency (the top's matcher: -1.278 ns in the ECO's
  session, -0.659 ns at sign-off), which only makes the flow's setup repair pessimistic.
- **Leaf buffers moved by the tree builder.** The clock tree step (``clock_trunks.tcl``)
  puts the top's leaf buffers beside their root muxes; the tree builder then moved each
  to the middle of its sinks (``core_leaf_cell`` 654 um, ``bit_leaf_cell`` 494 um away),
  so the muxes (``sg13g2_mux2_2``) drove those wires. It also copied ``cfg_gated_cell``
  (``clone_1_cfg_gated_cell``) beside the AXI4-Lite write-data gate, ahead of the delay
  cells that ``leaf_delay.tcl`` put behind the original: the 32 ``cfg_wdata`` registers
  were clocked at 3.09 ns against a mean of 5.31 ns (port skew 2.216 ns).
- **The clk_bit registers' mean.** The sign-off counts port budgets and port skew from
  the mean clock arrival of a clock's registers, dividers and clock gates left out. The
  top's ``clk_bit`` registers were the divider's run flop and reset synchronizer on the
  early root (0.9 ns) and the phase port flops in the pods' window (4.5 ns): phase
  output setup -1.892 ns and port skew 2.667 ns. With the divided clocks defined on the
  buffers behind the divider flops, the command took the two divider flops for
  ``clk_bit`` sinks as well.

What changed
------------

- ``flow/engine/cts.tcl`` (commit 95672e8): after the tree, a leaf buffer that a root mux
  drives goes back beside the mux.
- ``flow/engine/leaf_delay.tcl`` (95672e8): ``bit_leaf`` is delayed into the pods' window
  with the phase port flops, and every copy of a leaf buffer that the tree builder made
  is delayed like the leaf itself.
- ``flow/engine/flow.sdc`` (95672e8): the flow repairs no hold into ``clk_cfg``.
- ``flow/eco_hold_list.tcl`` (95672e8): before each ECO round, a session for each mode
  with the fast corner's libraries alone writes the endpoints under the hold margin
  with their slack; the ECO's hold step takes them from there. An output port under the
  margin gets its delay gate ahead of the buffer that drives it.
- ``constraints/decode_engine.func.sdc`` (commit e2952f3): the divided clocks stand
  on the divider flops' outputs for sign-off and the ECO; the flow's constraints set
  ``::divided_clocks_at_buffers`` and keep them on the buffers, for the tree builder.

Pod
---

The ECO from the router's database of the fourth pass, with the flow of commit 95672e8
(round 1 had started on the flow of commit 7bc80d4, which differs only in the hold
step's source; round 2 took the fast-corner hold list): round 1 moved 38 loads off delay
gates on setup-failing paths and removed 13 gates, put 55 fanout buffers, 4 slew
buffers and 236 hold gates (none left), then antenna rounds of 43, 3 and 0 nets; round 2
took 21 endpoints from the hold lists (func 21, shift 15 under 0.05 ns), put 20 gates
and left one (hold +0.019 ns, setup 0.421 ns), then antenna rounds of 4, 1 and 0 nets.
Flow extraction after it: setup -1.170 ns, TNS -353.3 ns; hold at the fast corner alone
+0.019 ns func and +0.051 ns shift.

``signoff run signoff/decode_pod.toml -j 8 --record`` on the result:
**SIGNOFF OPEN** (25 passed; open: size, slack, electrical).

- Setup -1.170 ns func slow (1,442 of 24,045 endpoints, -353.2 ns), lane 3's
  ``partial_carry[5]`` to its ``done`` register, as in the ECO pass.
- Hold passes in both modes at every corner: +0.030 ns func fast, +0.0295 ns shift fast
  (from -0.018 and -0.037 ns), +0.210 ns slow.
- Electrical: slew passes (7 pins over in the ECO pass); the lower ingest SRAM's
  ``B_DOUT[12]`` drives 65.9 fF (64 allowed).
- Clocks pass: skew 0.744 ns, clock pin slew 126 ps, port skew 0.175 ns at ``clk_bit``
  and 0.428 ns at ``clk_core`` (slow).
- Antenna, DRC, LVS, gate-level simulation (22 of 22), crossings, equivalence pass;
  mutants 26 of 30 and 18 of 20; utilization 65.9%; IR drop 0.066%; bench 52.4 s.
- Size 68,858 cells (51,000 at most), unchanged.

Top
---

Laid out again from ``3_place.odb`` of the fourth pass with the flow of commit 95672e8
and the pod views of the ECO pass (the views of this pass were written during the top's
first ECO round, which its second round read):

- Clock tree (12.6 minutes at 4 threads in a first try, 16.6 in the kept run): the four
  leaf buffers that root muxes drive went back beside them; ``bit_leaf`` from 0.787 to
  4.165 ns and ``clone_1_cfg_gated_cell`` from 2.646 to 4.176 ns (estimated), the pods'
  flops at 4.188 ns. Hold buffers: 1,503 with hold into ``clk_cfg`` left out, 1,602 in a
  first try with it in.
- Global route (6 minutes): no overflow; after repair, setup -0.184 ns at the core
  divider flop's reset (6 endpoints, TNS -0.7 ns), the phase outputs met (-1.956 ns in
  the fourth pass).
- Detailed route (49 minutes, 5 threads): 0 violations, no antenna violation.
- ECO, round 1 (fast-corner hold lists: 87 func and 129 shift endpoints under 0.05 ns):
  4 loads moved off delay gates, 10 fanout buffers, 41 slew buffers, 129 hold gates (none
  left); antenna rounds 1, 0. Round 2: 11 hold gates.
- Round 2 again (commit e2952f3's constraints, divided clocks on the divider flops, and
  ``ECO_SECOND_STEPS="electrical hold antenna"``) from round 1's database, after the
  command had found hold -0.001 ns at ``s_rec0_tdata[11]`` into pod 0 with those
  constraints: the fast-corner lists held 18 func and 14 shift endpoints; one slew
  buffer (the pod-edge net of ``pod_diode_472``) and 18 hold gates, none left.


Flow extraction of the result: setup -1.098 ns (two-corner session), TNS -12.4 ns; the
SRAM clock pins of the result FIFO's lower RAM over their 0.6 ns slew limit, which the
first run of round 2 (buffer-named divided clocks) had not shown.

``signoff run signoff/decode_engine.toml --only`` every check but the rule decks and
levels, ``-j 6 --record``: **SIGNOFF FAIL** on the ``decode_engine:clocks`` pending row
alone, which has nothing left to cover and has been removed (every clocks item passes);
23 passed; open: gatesim (tool row), slack, electrical.

- Setup -0.659 ns func slow, 12 of 6,477 endpoints, -2.97 ns in all: from the predicate
  settings registers (``clk_cfg``, clocked at 4.77 ns) into the matcher's
  ``difference_q`` and ``qualified_q`` (``clk_core``), through a delay gate (0.83 ns)
  and five single-drive fanout buffers, about 9 ns of logic on the 10 ns crossing.
  The phase outputs (-1.892 ns in the ECO pass), the AXI4-Lite read data (-0.754 ns) and
  recovery at ``rst_n`` (-0.180 ns) now pass; recovery at the divider flops from the
  divider's reset synchronizer, now in the window, passes by +0.045 ns.
- Hold passes at every corner and mode: +0.149 ns slow, +0.037 ns fast, +0.037 ns shift
  fast.
- Clocks pass: port skew 0.033 ns at ``clk_bit``, 0.553 ns at ``clk_cfg``, 0.100 ns at
  ``clk_core``, 0.529 ns at ``scan_clk`` in shift (slow); clock pin slew 132 ps at
  typical. A run of the timing checks on the result before round 2 was run again
  (``build/signoff/engine_timing``, the first round 2 and these constraints) had shown
  the same, with hold -0.001 ns at ``s_rec0_tdata[11]`` into pod 0, which the second
  round 2 mended. With the divided clocks on the buffers, the full run of that result
  had read port skew 1.112 ns at ``clk_bit`` (the divider flops counted as sinks).
- Electrical: the result FIFO's lower SRAM clock pins at 0.798 ns (``A_CLK``) and
  0.728 ns (``B_CLK``) against the SRAM's 0.595 ns, each driven by one delay cell that
  ``leaf_delay.tcl`` put ahead of the pin; capacitance and fanout pass (the ECO pass had
  31 pins over slew and 4 over capacitance).
- Bench 11 of 11 in 46.6 s; coverage 99.7% and 99.0%; mutants 27 of 30 and 15 of 20;
  equivalence, crossings, antenna, routing, IR drop (0.13%) pass; gate-level simulation
  0 of 22, the ``tool:`` row, as in the earlier passes.

``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2``: DRC (3 of 3) and
LVS (11 of 11) pass on the main decks, the pods as black boxes from their clean run
(53 minutes); levels stays open, since the pod's run says OPEN.

Own checks (``make -k own-checks`` on both final databases)
-----------------------------------------------------------

- Reset X-check and scan shift (20 chains) pass; no wire path of one point at either
  level (91,305 and 25,206 routed nets).
- Flat timing (nominal wires): func slow setup -0.931 ns at lane 3's ``done`` in pod 3,
  TNS -572 ns; hold -0.209 ns slow and -0.336 ns fast at ``m_res_tdata`` ports,
  -0.144 ns slow at ``cfg_phase``; shift hold -0.073 ns slow, -0.190 ns fast; the pods'
  crossings -0.18 to -0.51 ns.
- Clock report: insertion 5.60 ns at the pods' ``clk_core`` sinks and 5.16 ns at their
  ``clk_bit`` sinks (from 6.01 and 5.35 ns); each pod's ``clk_bit`` to ``clk_core`` skew
  0.96 to 1.15 ns (from 1.31); trunk mismatch +0.18 ns (from +0.34).
- Port timing with the outside clocks at 5.1 ns: output hold -0.734 ns slow and
  -3.253 ns fast at ``cfg_phase``; input setup -0.128 ns slow at ``s_rec0_tvalid`` and
  -0.200 ns fast at ``scan_in[9]``.

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (Metal2 to TopMetal1, from the
final DEFs of this pass).

Next work
---------

- The top's 12 setup paths: the settings registers are written by the host and read by
  the matcher on a 10 ns crossing; the delay gate and the single-drive fanout chains on
  them are the flow's (hold repair and the resizer's fanout repair), which an ECO step
  that sizes up buffers on failing paths could shorten.
- The SRAM clock pins: end a skew delay chain ahead of a macro clock pin with a buffer
  (``leaf_delay.tcl``), or let the ECO's clock step buffer those nets.
- The pod's setup and size are structural (lane ``done``, builder ``open_bits``): RTL
  work.
