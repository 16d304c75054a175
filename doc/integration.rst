Integration notes
=================

The decode engine is handed over as a hardened block: GDS, LEF, the final netlist,
Liberty views at the slow, typical and fast corners, SPEF, the SDC of each mode and the
clock report. ``make views`` writes them under ``build/handoff/``. These notes say what
the chip around it must provide.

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
