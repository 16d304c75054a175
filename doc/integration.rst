Integration notes
=================

The decode engine is handed over as a hardened block: GDS, LEF, the final netlist,
Liberty views at the slow, typical and fast corners, SPEF, the SDC of each mode and the
clock report. ``make views`` writes them under ``build/handoff/``, with a folder for the
block (``decode_engine``) and one for the pod (``decode_pod``), whose netlist and wires
are needed to time through the hierarchy. These notes say what the chip around it must
provide.

Hand-off files
--------------

Every file is written from the level's final database. In the names below, ``LEVEL`` is
``decode_engine`` or ``decode_pod``, ``MODE`` is ``func`` or ``shift``, and ``CORNER`` is
``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) or ``fast`` (1.32 V, -40 C, with the SRAMs
at -55 C).

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff/LEVEL/``
     - contents
   * - ``LEVEL.gds``
     - layout. The block's contains the pods.
   * - ``LEVEL.lef``
     - abstract with the pins, obstructed over the whole outline on Metal1 to TopMetal1
   * - ``LEVEL.v``
     - netlist without fill and tap cells. The block's instantiates ``decode_pod`` four
       times.
   * - ``LEVEL_CORNER.spef``
     - wires extracted by OpenRCX, with the capacitance scaled by 1.12 at the slow
       corner and by 0.88 at the fast one
   * - ``LEVEL_MODE_CORNER.sdc``
     - the mode's sign-off constraints as timed at that corner
   * - ``LEVEL_MODE_CORNER.lib``
     - timing view of the mode at that corner
   * - ``clock_report.txt`` (block only)
     - insertion and skew per pod, domain and corner, and the trunk mismatch at the pod
       pins

We extract the wires ourselves rather than take them from a sign-off run, because a run
keeps its extraction only until the next run empties its folder. The extraction rules
and the capacitance factors are those of the sign-off's corners. The via resistance is
the technology LEF's, where the sign-off takes the kit's, so the SPEF can differ from
the sign-off's extraction on via-heavy nets.

Each SDC is written for one corner because port budgets count from the mean clock
arrival at the block's registers, and the sign-off names a reference register for it
(``-reference_pin``) in every corner's session. The register differs between corners,
so each file belongs in the scenario of its mode and corner. No SDC reads another
file.

The timing views are written without the ``set_driving_cell`` of the sign-off SDC,
because ``write_timing_model`` would otherwise count a ``sg13g2_buf_4`` at every input,
the clock ports included, into each arc, and the chip's driver would then be counted
twice. The ``func`` views hold ``scan_en`` at 0, so ``scan_out`` has no arc there, and
the chains are timed by the ``shift`` views. The block's views time the pods by the pod's
views of the same mode and corner.

Note that the clock report is handed over with the verdict that it gives, which fails
where the design misses a limit.

Before a folder counts as written, every SDC in it is loaded in a fresh OpenSTA session
that holds only the folder's netlist, views and wires and the kit's Liberty. It must load
without a warning and give the same worst setup and hold slack, total negative slack
and worst slack of each path group, within 0.1 ps, as the session that wrote it.
``make views-check-fails`` shows the check failing on three bad copies of the pod's
``func`` SDC: a port name that the netlist lacks, the sign-off SDC itself, which sources
the sign-off command's helper, and a changed clock uncertainty.

Clocks
------

- ``clk_bit`` (200 MHz) and ``scan_clk`` (25 MHz) enter at the middle of the north edge.
  The chip's tree lands there. Insertion from the ``clk_bit`` port to every flop and
  SRAM clock pin inside the block, divided domains included, is at most 5.1 ns at the
  slow corner; the front end and host blocks are balanced to that figure. The clock
  report gives the figure per pod, per domain and per corner.
- ``clk_core`` and ``clk_cfg`` are made inside the block. A neighbour on a ``clk_core``
  or ``clk_cfg`` port takes the phase from ``core_phase`` or ``cfg_phase``: the
  ``clk_bit`` edge that ends a cycle in which the signal is high is a rising edge of the
  divided clock. The divided clocks start a fixed number of ``clk_bit`` cycles after
  ``rst_n`` rises.
- ``scan_clk`` must be held low outside scan shift, and ``test_mode`` must not change
  while any clock runs.

Front end contract
------------------

- One record per ``clk_core`` cycle at most, timestamps never decreasing, a channel
  changing at most once per record.
- A time mark (a record with no change flag) whenever the front end's queue becomes
  empty, stamped with the time at which it emptied. Without marks a frame's end waits
  for the channel's next edge.
- After a time mark the front end's latency from an edge to its record must be fixed to
  within the timebase guard (``POD_CONTROL``), which covers any jitter.

Resets
------

Every reset port must be held low for at least 64 ``clk_bit`` cycles with ``clk_bit``
running. ``rst_n`` is the power-up reset. The single-domain resets may be used while the
rest of the block runs; the specification's Resets section gives what each does to the
traffic.

Physical
--------

- Signals use Metal1 to Metal5. Supplies ``VDD`` and ``VSS`` are TopMetal2 straps over
  the whole block; the chip's grid joins them from above.
- The static IR-drop budget is 3% of the supply in all, shared as 1% at the block level
  and 2% inside each pod. The chip's own drop comes on top.
- Port timing is signed off against the block's own mean clock arrival at its port
  registers (``at_mean_arrival``), with the budgets in the specification's Clocks
  section.
