Top level: first pass to global placement
=========================================

We took ``decode_engine`` through synthesis, floorplan and global placement at full size:
four pod instances, the two result SRAMs and ``PREDICATES`` as the RTL sets it (12 in
runs 1 to 3, 16 in run 4, after the RTL changed). The
pod's views did not exist yet, so every run used the stand-in abstract (the pod's real
outline of 1591.20 x 2116.80 um, its pin plan and supply straps, and a Liberty view with
scalar arcs). Slack on paths through pod pins is therefore indicative only.

Commands, from the repository root:

.. code-block:: sh

   make decode_engine-place-gp
   make decode_engine-place
   make decode_engine-check

Slack below comes from a session of our own on the placed database, with parasitics
estimated from placement (``estimate_parasitics -placement``) and both corners loaded.
The check target reads the database without wire parasitics, so its slack is more
optimistic (for example +2.26 ns on ``clk_core`` against -1.68 ns in run 3).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - cells after ABC buffers
     - cells at global placement
     - strip utilization
     - ``clk_bit`` (ns)
     - ``clk_core`` (ns)
     - ``clk_cfg`` (ns)
   * - 1
     - typical library, no scan flops
     - 17,381
     - 22,421
     - 18.9%
     - +1.95 (no parasitics)
     - +1.26 (no parasitics)
     - +2.49 (no parasitics)
   * - 2
     - slow library, scan flops
     - 18,262
     - 23,664
     - 22.7%
     - +1.82
     - -1.78
     - +0.65
   * - 3
     - as run 2, scan ports of 1 ns in functional mode
     - 18,262
     - 23,401
     - 22.3%
     - +1.83
     - -1.68
     - +0.64
   * - 4
     - as run 3, from clean, ``PREDICATES`` = 16
     - 23,057
     - 29,196
     - 27.6%
     - +1.83
     - -0.20
     - +1.58

Slack is the worst setup slack at the slow corner (1.08 V, 125 C) at global placement.
At the fast corner run 4 gave +2.13, +3.08 and +2.70 ns, and shift mode +17.72 ns on
``scan_clk`` (slow corner). After resizing and detailed placement (``3_place``) run 3
gave -1.08 ns on ``clk_core`` and unchanged slack on the other clocks; run 4 stopped at
global placement.

Run 1
-----

The first attempt stalled for 19 minutes in the floorplan's ``check_setup``. The
generated clocks had the divider flops' clock pins as ``-source``, and OpenSTA never
finished tracing them. With the ``clk_bit`` port as source the check takes 2 s.

Synthesis had also dissolved the clock buffers and clock muxes of ``clock_reset_unit``:
ORFS reads the kit's Liberty as white boxes, so the hand-placed cells were flattened and
mapped again, and the SDC's pins disappeared. A canonicalize hook now marks every
hand-placed kit cell to be kept.

Run 1 placed the pods 0.46 um off the site grid and ``u_pod3`` 0.46 um outside the core,
because ``place_macro`` snapped them to the pins' tracks, and the core lost a row to
snapping. The macros had no hard halos and the supply pins were on TopMetal1 as well as
TopMetal2. All of these failed the level check.

Runs 2 and 3
------------

Synthesis now maps at the slow corner, and plain flops become scan flops before the
power grid, as in the pod's flow. The pods are placed with ``-exact`` from the row
extents, the margins are whole rows and sites, every macro has a 10 um hard halo and the
block's supply pins are on TopMetal2 alone.

The level check then passed in both modes with no failure (constraints that match
nothing, ``check_setup``, macros on the grid and inside the core, supplies). The
floorplan check has one miss left: it asks for a soft blockage over some channel, and the
top has no channel that needs one.

In run 2 the scan ports were timed in functional mode with 5 ns outside. ``scan_out`` of
``u_pod3`` crosses 6 mm to the west edge and missed by 1.70 ns. Nothing outside uses the
chains' ends in functional mode, so run 3 leaves 1 ns outside.

Timing
------

In run 3 ``clk_core`` missed by 1.68 ns at global placement, 17% of the period, and
every failing endpoint was in two places:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - from
     - to
   * - -1.68
     - ``u_registers.g_predicate[10].settings_q[3]`` (``clk_cfg``)
     - ``u_matcher.difference_q[49]``
   * - -1.13
     - ``u_registers.g_predicate[11].settings_q[3]`` (``clk_cfg``)
     - ``u_matcher.qualified_q[0]``
   * - -0.95
     - ``u_arbiter.grant_q[0]``
     - ``u_arbiter.out_data[31]``
   * - -0.85 to -0.01
     - ``settings_q[1]`` and ``settings_q[3]`` of predicates 10 and 11
     - 17 more bits of ``u_matcher.difference_q``

The predicate paths start at the byte offset in ``PRED_CONTROL`` (``clk_cfg``) and select
the compared bytes in the matcher. The offset bit fans out to the whole byte select
through seven buffers (4.2 ns) before six gates, two of them weak cells on long wires
(run 2):

.. code-block:: text

     8    0.47    0.47 v u_registers.g_predicate[9].settings_q[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     7    1.52    2.35 v place13842/X (sg13g2_buf_1)
     1    2.51    7.30 ^ _18064_/Y (sg13g2_a221oi_1)
     1    2.22    9.52 v _18065_/Y (sg13g2_a22oi_1)
                 -1.78   slack (VIOLATED)

The arbiter path is the select of the packet mux, whose four inputs come from pods
spread over 4.8 mm:

.. code-block:: text

     5    2.94    3.84 ^ _16229_/Y (sg13g2_nor2_1)
     2    5.05    8.90 v _28508_/Y (sg13g2_a22oi_1)
                 -0.95   slack (VIOLATED)

With the RTL of run 4 (``predicate_matcher`` and ``result_fifo`` changed, 16
predicates) one endpoint is left, 2% of the period, and it is wire again. Both registers
sit near x = 2.1 mm, but an ``or4_2`` on the path is placed at x = 5.2 mm, among the
AXI4-Lite registers, so the path crosses 3 mm of the strip and back. A weak ``nor3_1``
drives the first leg.

.. code-block:: text

     5    0.57    0.57 ^ u_registers.g_predicate[14].settings_q[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1    3.12    5.28 ^ _38722_/Y (sg13g2_nor3_1)
     1    1.18    9.02 ^ place12618/X (sg13g2_buf_16)
                 -0.20   slack (VIOLATED)   u_matcher.qualified_q[1]

Repair after placement should recover this. If it does not, the cure is in the RTL: copy
the predicate settings into ``clk_core`` registers beside the matcher, so that no gate of
the compare is shared with the register file.

Not checked
-----------

- The pod's views are a stand-in, so paths through pod pins and the pods' reset bounds
  are judged against placeholder arcs.
- No clock tree, no repair after placement, no routing and no IR-drop analysis.
- The sign-off tool's early run on run 4's database with the project's configuration
  gives ``SIGNOFF FAIL``: ``exceptions`` and ``constrained`` pass, and ``sdc`` fails on
  every port delay that no ``[[timing.port]]`` entry covers (the phase outputs and the
  scan ports in functional mode, every data port in shift mode). On a scratch copy of the
  configuration with those four entries and the stand-in views it gives
  ``SIGNOFF PARTIAL``, with ``sdc`` (20 of 20), ``constrained`` (19 of 19) and
  ``exceptions`` passed.
