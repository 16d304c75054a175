Top, clock trunks and delayed leaf trees
========================================

This is a trial on the first pass's placed database of the top
(``/var/cache/dolly-pde/clk_trial/results/3_place.odb``, before scan stitching and the
tree, with that pass's pod views). We ran only the clock tree step on it with the flow of
this branch, including stitching, the trunks, the tree, the leaf delay and repair of
both sides:

.. code-block:: sh

   make decode_engine-do-4_1_cts decode_engine_WORK=/var/cache/dolly-pde/clk_trial \
     POD_VIEWS=/var/cache/dolly-pde/clk_trial/pod_views FLOW_CORES=4 FLOW_TIME_LIMIT=1h

The step took 9.4 minutes. For the stock tree, we ran the same step from the same database
with the flow of commit b450ffd and without repair (``REPAIR_SETUP=0 REPAIR_HOLD=0``), in a
copy of the folder. Arrivals were read in sessions of our own with one corner loaded,
placement parasitics and clock wires estimated on Metal5 (``set_wire_rc -clock -layer
Metal5``, as the flow now does). They were taken from the ``clk_bit`` port, each the mean
of the early and late arrival (``::clock_arrival::latencies``, as the SDC uses them).

Cause
-----

In the first pass the pods' clock pins were ordinary sinks of the stock tree. The
tree builder placed them wherever its balancing put them, with the ``clk_bit`` pins
2.4 to 3.4 ns ahead of the ``clk_core`` pins. It also took the ``clk_bit`` port's net
through five levels of ``buf_16``, which put the divider flops at 2.1 ns. Neither tree
allowed for the pods' own insertion, which puts the pods' flops 2.1 to 2.8 ns behind
their pins (``min_clock_tree_path`` and ``max_clock_tree_path`` in the slow view).

Fix
---

- The pods' pins hang on two H-trees of our own (``flow/engine/clock_trunks.tcl``), with
  ``buf_16`` cells at most 900 um apart (five stages from the head). The ``clk_bit``
  trunk starts behind a delay that matches the divider, its clock buffer and its root
  mux. The tree builder sees only the top's own leaf nets (``-clk_nets``).
- The top's leaf trees are delayed after the tree to the pods' ``clk_core`` pins plus
  2.6 ns (``flow/engine/leaf_delay.tcl``), which repair then sees.
- Clock wires are timed on Metal5 and routed on Metal4 and Metal5.

The scripts reported on the trial::

   clock_trunks: match cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1, pods' clock pins -0.023 ns apart (29 cells held)
   clock_trunks: 29 trunk nets, 56 nets for the tree builder
   leaf_delay: pods' flops at 4.710 ns
   leaf_delay: core_leaf from 2.491 to 4.691 ns, by sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1
   leaf_delay: core_gated from 3.174 to 4.703 ns, by sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1
   leaf_delay: cfg_leaf from 2.662 to 4.666 ns, by sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_buf_1
   leaf_delay: cfg_gated from 3.227 to 4.756 ns, by sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1
   leaf_delay: 69 cells ahead of 55 gates and macros, now -0.122 to 0.083 ns off the latest

The scripts read late arrivals with both corners loaded, so their figures run above
the means below.

Arrivals
--------

Slow corner (1.08 V, 125 C):

.. list-table::
   :header-rows: 1

   * - clock pins
     - stock tree (ns)
     - trunks and leaf delay (ns)
   * - ``u_pod0`` ``clk_bit`` / ``clk_core``
     - 1.90 / 5.29
     - 1.96 / 1.93
   * - ``u_pod1`` ``clk_bit`` / ``clk_core``
     - 2.20 / 4.58
     - 1.96 / 1.93
   * - ``u_pod2`` ``clk_bit`` / ``clk_core``
     - 2.21 / 4.64
     - 1.96 / 1.93
   * - ``u_pod3`` ``clk_bit`` / ``clk_core``
     - 1.78 / 4.72
     - 1.96 / 1.93
   * - divider flops
     - 2.12 to 2.17
     - 0.26
   * - other ``clk_bit`` flops of the clock and reset unit (5)
     - 1.98 to 2.13
     - 0.25 to 0.77
   * - top ``clk_core`` flops (1,791)
     - 4.45 to 6.35
     - 4.29 to 4.66
   * - result SRAMs (4 pins)
     - 4.64 to 4.77
     - 4.46 to 4.54
   * - top ``clk_cfg`` flops (1,163)
     - 4.53 to 5.39
     - 4.34 to 4.47

The pods' pins now read within 2 ps of one another for each clock, and the ``clk_bit``
pins are 0.03 ns after the ``clk_core`` pins (0.01 ns after them at the fast and the
typical corner). Against the budget:

- pod pins 1.96 ns, against 2.4 ns
- pods' flops 4.00 to 4.58 ns on ``clk_core`` and 4.31 to 4.78 ns on ``clk_bit`` (pin
  plus the views' tree), the top's 4.29 to 4.66 ns, all within 5.1 ns
- every sink of the three clocks but the clock and reset unit's lies between 4.00 and
  4.78 ns, a skew of 0.78 ns against 0.8. The pods' own trees span 0.58 ns of that, and
  the top's sinks 0.37 ns.

Fast corner (1.32 V, -40 C): pods' pins 0.85 ns (``clk_bit`` 0.856, ``clk_core`` 0.846),
dividers 0.11 ns, top ``clk_core`` 1.87 to 2.18 ns, ``clk_cfg`` 1.93 to 2.03 ns, SRAMs
1.93 to 2.00 ns. The views give the pods' trees at most 1.32 to 1.35 ns there.

Steps on the way
----------------

Each measured the same way on a copy of the trial folder:

.. list-table::
   :header-rows: 1

   * - step
     - pod pins ``clk_bit`` / ``clk_core`` (ns)
     - top ``clk_core`` flops (ns)
     - result SRAMs (ns)
   * - trunks at 500 um, stock leaf tree
     - 2.39 / 2.66
     - 2.63 to 4.27
     - 2.74 to 2.75
   * - trunks at 900 um, delay cells matched at the heads
     - 1.88 / 1.91
     - 2.24 to 2.98
     - 1.77 to 2.10
   * - delay at the two leaf roots, after repair
     - 1.88 / 1.89
     - 4.17 to 4.91
     - 3.70 to 4.03
   * - delay ahead of early gates and SRAMs, after repair
     - 1.88 / 1.89
     - 4.30 to 4.94
     - 4.62 to 4.68
   * - flops and gated branches on separate leaf buffers, matched at the pins
     - 1.96 / 1.93
     - 4.29 to 4.66
     - 4.46 to 4.54

The first trunks (500 um) spent eight ``buf_16`` stages and 1.15 ns on the trunk, and
the ``clk_bit`` root mux drove the synchronizer flops about 500 um away (0.182 pF,
0.53 ns). At 900 um
on Metal5 a stage costs 0.16 ns, with about 0.02 ns of wire, and only the divider flops
stay on the root mux. Matching at the trunk heads left 0.04 ns at the pins, because
the ``clk_core`` root mux also drives the leaf buffers and the pods' ``clk_core`` pins
load their last buffer more (0.138 pF against 0.092 pF).

The tree builder clocked the SRAMs 0.3 to 0.6 ns early and the matcher's ``g_copy``
branches (141 flops under each gate) 0.3 to 0.4 ns late. The SRAMs are now delayed at their
pins. The late gated branches hang on their own leaf buffer, which is aligned on its
latest branch, so the rest are delayed up to them.

Timing after repair
-------------------

Worst slack after the step's repair, read in our own sessions with one corner loaded:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - setup TNS (ns)
     - hold (ns)
   * - slow
     - -4.02
     - -35.95
     - +0.03
   * - fast
     - -2.77
     - -6.08
     - +0.02

The flow's own repair (both corners loaded) ended at::

       final |       8 |      98 |       28 |      0 |    11 |    +0.0% |   -4.481 |     -112.0 |      -35.2 |     25 | scan_out[13]
       final |       0 |    1953 |            0 |    +0.2% |   0.044 |   0.000 | s_axil_wready

Hold repair closed with 1,953 buffers, where in the first pass it ran out of buffers
(RSZ-0060). Before repair, the stock tree was at -4.16 ns setup and -2.49 ns hold at
the slow corner. We did not repair it on this trial.

The setup misses left at the slow corner:

- Reset ports into the clock and reset unit's synchronizers and into ``u_pod2`` and
  ``u_pod3`` (-2.11 ns at ``u_clock_reset.u_cfg_request.stage1_q``). The resets' input
  delay counts from the mean ``clk_core`` arrival, now 4.6 ns, and their 5 ns bound
  counts from that too, so they have about 0.4 ns to cross the die. This needs a change to
  the constraints, not to the tree.
- ``scan_out[13]``, ``scan_out[12]``, ``scan_out[9]``, ``scan_out[8]`` (-4.02 ns) and
  ``scan_in`` into ``u_pod2`` and ``u_pod3`` (-1.78 ns), the scan ports with 1 ns outside
  that cross the die. They were missed in the first pass as well.
- 17 paths into the matcher and one into the result FIFO (``clk_core``), -0.50 ns at
  worst, and ``s_axil_rdata[10]`` (-0.02 ns). The worst starts at an AXI4-Lite setting
  (``clk_cfg``) and carries two hold buffers of 0.99 and 0.66 ns (``hold7404``,
  ``hold5873``). In a session with the fast corner alone, that path still has 0.81 ns
  of hold slack, so the buffers answer a miss that only the flow's repair sees, with
  both corners loaded (the kit's tool notes, 'closing', section 'Every kit', on divided
  clocks with several corners). With delay at the leaf roots alone (the third of the
  steps above), the same path met setup by 1.02 ns without hold buffers. The misses
  appeared once the early gated branches were delayed as well.

Global routing
--------------

We ran the global route step (``make decode_engine-do-4_cts decode_engine-do-5_1_grt``)
from the trial's tree in copies of the folder, and read the arrivals again with
global-route parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock layers
     - step
     - pod pins ``clk_bit`` / ``clk_core`` (ns)
     - top sinks (ns)
     - hold (ns)
   * - Metal4 and Metal5
     - stopped in the incremental route after repair (GRT-0116)
     - not read
     - not read
     - not read
   * - Metal4 and Metal5, ``SKIP_INCREMENTAL_REPAIR=1``
     - passed, no overflow
     - 2.04 to 2.05 / 1.99 to 2.00
     - 4.44 to 4.75
     - -0.31 (SRAM ``A_DIN``, not repaired)
   * - Metal3 to Metal5
     - passed
     - 2.40 / 2.32 to 2.34
     - 4.62 to 5.40
     - -0.11
   * - not restricted
     - passed
     - 2.41 to 2.43 / 2.34 to 2.36
     - 4.64 to 5.52
     - -0.23

The first global route had no overflow with the clock nets on Metal4 and Metal5 (Metal4
at 2.1% and Metal5 at 16.8% of their resources). The congestion that stopped the step
came only in the incremental route after its timing repair. The step did not write its
report there, and we did not find the cause. With Metal3 allowed, the trunks take it and
arrive about 0.35 ns later, with ``clk_bit`` 0.07 ns after ``clk_core``. The restriction stays,
and the real run needs ``SKIP_INCREMENTAL_REPAIR=1`` (as in the first pass) until the
incremental route is understood. Hold at the SRAMs' data inputs must then be repaired
after routing. On an earlier step of this trial (delay at the leaf roots and ahead of
early gates), the whole step passed with the restriction.

Not checked
-----------

- Detailed routing and sign-off were not run, and neither was the shift mode SDC. Hold
  after global routing was read at the slow corner only.
- ``POD_CLOCK_LATENCY`` stays at 2.6 ns. The pods' slow views put their ``clk_core``
  tree at 2.07 to 2.65 ns, so the top's sinks are about 0.2 ns late of the pods' mean
  ``clk_core`` flop.
