RTL freeze
==========

The RTL is frozen at commit c4b66cf (tree ``e55ea02`` of ``rtl/``, last changed in
commit 3f20c6f). The second full pass (``runs/second_pass.rst``) laid out exactly this
RTL at both levels. From here, an RTL change needs a reason from a report, a review row
or a failing test, named in its commit.

What the freeze leaves open, each in ``signoff/pending`` with its figure:

- Bit recovery and the frame decoder miss timing in the pod. The routed pod misses
  ``clk_bit`` setup by 2.53 ns at the chunk builder's start-time clock gates, whose
  enables run through about 20 gates, and the lanes' ``done`` and the intake's
  ``step_delta`` by up to 1.9 ns.
- The pod holds 67,438 cells without buffers and ties, against 51,000 at most.
- Review rows T1, T3 and T8 (``timebase_guard_run``, ``restart_marker``,
  ``can_integration``) are not built.

Outline and utilization
-----------------------

From the routed databases of the second pass. Utilization is the area of cells and
macros over the core, with filler cells left out.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - cells
     - utilization
   * - ``decode_pod``
     - 1652.64 x 2199.96
     - 1633.44 x 2184.84
     - 91,290 and 4 SRAMs
     - 64.9%
   * - ``decode_engine``
     - 6706.56 x 2683.80
     - 6671.04 x 2646.00
     - 25,625, 4 pods and 2 SRAMs
     - 86.6% (the pods take 82% of the core)
