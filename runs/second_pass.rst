Second full pass to GDS
=======================

Both levels on the frozen RTL (commit c4b66cf), with setup and hold repair at the clock
tree and after global routing, the top's own clock trunks, and the pod views written one
corner a session. The pass again exists to measure every check; its misses are the next
work.

Pod
---

``make decode_pod-final`` at 8 threads up to placement (flow of commit b450ffd), then
``make decode_pod-do-cts``, ``-do-route`` and ``-do-finish`` from the placed database
with the constraints of commit fa85828.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, floorplan, placement
     - 20 min
     - worst setup -1.30 ns (``clk_bit``, intake ``step_delta``) and -0.80 ns
       (``clk_core``, frame decoder) with ideal clocks
   * - clock tree, stitching, repair
     - 11 min
     - setup -1.54 ns (1,503 endpoints), 453 setup and 659 hold buffers
   * - global route and repair
     - 50 min
     - no overflow (Metal2 64%, Metal3 48%, Metal4 40%, Metal5 7%); setup -1.91 ns on
       global-route parasitics (1,789 endpoints), 506 hold buffers
   * - detailed route, antenna repair
     - 93 min
     - 0 violations, 0 antenna violations after repair

The first attempt at the tree step was stopped. Its repair reported 12,661 failing
endpoints, and we read the paths in a session of our own on an unrepaired copy of the
tree. All but about 1,500 were reset pins: the reset ports took their input delay from
the mean ``clk_core`` arrival (2.8 ns after the tree), and their 5 ns bound ignores clock
latency, so the reset tree was left 2.2 ns. The reset ports now take their input delay at
the port, and the pod's functional mode holds ``test_mode`` low as the top's does. With
that, the unrepaired tree read -983 ns of total setup slack against -11,321 ns.

What the tree step left is structural:

- The clock gates of the chunk builder's start times (``u_time_gate``) are clocked
  1.1 to 1.7 ns before the flops that launch their enables, because each gate sits above
  its own subtree. Their enables come through about 20 gates from ``open_count``, so the
  gating check misses by 2.5 ns before repair.
- ``u_lane.done`` in every lane and the intake's ``step_delta`` miss by 1.3 to 1.9 ns.
- The frame decoder's ``decode_bytes``, ``back_bytes`` and ``state_count`` miss
  ``clk_core`` by up to 1.0 ns, through about 50 gates from ``decode_index``.
- The pod's trees are not balanced to each other. The mean register arrival is 3.21 ns
  for ``clk_bit`` and 2.64 ns for ``clk_core`` from the pod's pins, and ``clk_bit`` sinks
  span 2.64 to 3.61 ns.

The pod's views for the top were written from the tree step's database
(``make decode_pod-views VIEW_SOURCE=4_cts``). Their abstract obstructs the whole outline
on every routing layer, so it equals the routed pod's.

Top
---

``make decode_engine-place`` at 4 threads on those views, then ``-do-cts``, ``-do-route``
and ``-do-finish`` at 6 threads, with the clock trunks of ``runs/engine_clock_trunks.rst``.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, floorplan, placement
     - 3 min
     - the pods and the result SRAMs placed as in the first pass
   * - stitching, trunks, tree, leaf delay, repair
     - 9 min
     - pods' clock pins matched within 0.012 ns; pods' flops expected at 4.74 ns; the
       top's leaf trees delayed into 4.70 to 4.78 ns by 91 cells; setup -5.04 ns at
       ``scan_out[13]`` alone
   * - global route and repair
     - 6 min
     - no overflow (Metal2 15%, Metal3 29%, Metal4 2%, Metal5 18%); setup -3.62 ns at four
       ``scan_out`` ports, 50 hold buffers
   * - detailed route, antenna repair
     - 53 min
     - 0 violations after 24 antenna nets were repaired and routed again

The top's clock cells first shared their names with their nets (``bit_leaf`` and 26
more), which sign-off's netlist reader refused. An ECO step renamed them in the routed
database (``make decode_engine-rename-cells``) and the GDS was streamed again; the trunk
script now names its cells apart.

Sign-off
--------

The pod's first run, ``signoff run signoff/decode_pod.toml -j 8 --record``, had no DRC
verdict: two of the kit's extra rule decks, which run flat on one thread, had not ended
after 2 h 10 min. The top's first run, beside it, left out ``drc``, ``macros`` and
``levels``.

Both levels were then run in full again on the same databases, with the extra rule decks
left out as a release leaves them out over 10,000 cells (``decks.extra_rules = false``,
which each verdict notes). Each run wrote its figures to ``runs/signoff.csv``.

.. list-table:: Full runs, second pass
   :header-rows: 1

   * - level
     - command
     - verdict
     - time
   * - pod
     - ``signoff run signoff/decode_pod.toml -j 8 --record``
     - FAIL: 21 passed; drc and record failed only on pending rows that nothing failed
       under any more; open: mutants, gatesim, size, slack, clocks, electrical
     - 1 h 15 min
   * - top
     - ``signoff run signoff/decode_engine.toml -j 4 --record``
     - FAIL: 22 passed; macros and record failed only on such rows; open: gatesim, drc,
       lvs, slack, clocks, electrical, levels
     - 2 h 50 min

The pod's DRC found no marker in the front-end, back-end and well decks. At the top the
pods are read flat: the back-end and well decks found no marker, and the front-end deck
was killed for memory (exit -9 at 15 GB, with the back-end deck holding 14.6 GB beside
it), so the top has no DRC verdict. The top's LVS passes but for the pod inside, which
needs a pod run whose drc and lvs checks both pass on the same GDS; ``levels`` reads the
pod's FAIL. The top's gate-level runs here still used the bench before the power-on
change of ``runs/gatesim_reset.rst``.

.. list-table:: Misses, second pass
   :header-rows: 1

   * - level
     - check
     - figure
   * - pod
     - slack
     - setup -2.53 ns func slow (1,772 endpoints), at the start-time gate enables;
       hold -0.076 ns slow, -0.047 ns fast at the context SRAM's ``A_DIN[49]``
   * - pod
     - size
     - 67,438 cells (51,000 at most)
   * - pod
     - electrical
     - slew 2.80 ns at frame decoder gate enables, 85.6 fF on an ingest SRAM output,
       six scan ports without a buffer
   * - pod
     - clocks
     - clock pin slew 210 ps at typical on 10 pins
   * - pod
     - mutants
     - 25 of 30 (26 needed), 18 of 20 in control logic
   * - pod, top
     - gatesim
     - every run from random starts fails at the first edge: a reset synchronizer that
       starts at 0 gives the flops behind it no edge. The top's final netlist also fails
       a register read at ``0xa84``. With the bench change of ``runs/gatesim_reset.rst``
       the pod passes 40 of 40 runs on each netlist and the top 14 of 40
   * - top
     - drc
     - no verdict: the front-end deck was killed for memory; back-end and wells clean
   * - top
     - slack
     - setup -3.21 ns func slow (28 endpoints, AXI4-Lite read data); hold -0.084 ns slow
       at a result FIFO SRAM input; shift output hold -2.47 ns at ``core_phase``
   * - top
     - electrical
     - 304 slew misses at slow, worst 4.53 ns at pod-edge diodes; 474 fF at a hold buffer;
       fanout 16 at four clock-gate roots
   * - top
     - clocks
     - clock pin slew 238 ps at typical on 20 pins; ``scan_clk`` port skew 3.08 ns at the
       phase outputs

Passed at both levels: design, bench (10 runs), coverage, structure, crossings, equiv,
rtl, placement, routing, grid, power, ir, parasitics, corners, sdc, constrained,
exceptions. The pod's LVS, antenna and SRAM (macros) checks passed. Against the
first pass, the top's hold went from -2.18 ns to -0.084 ns and its setup miss moved from
the pods' inputs to the register read mux.
