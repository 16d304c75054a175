Pod level check against seeded faults
=====================================

The level check (``decode_pod-check``) must fail on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply. We seeded
each fault into a copy of the first run's databases or constraints, in a scratch work
folder, and ran the check once for each with a single mode (the functional SDC unless
stated).

.. list-table::
   :header-rows: 1

   * - fault
     - how it was made
     - exit
     - what the check printed
   * - none (the copied databases as placed)
     -
     - 0
     - ``check_level decode_pod.func: 0 failures``, ``check_floorplan decode_pod: 0 misses``
   * - constraint that matches nothing
     - ``set_false_path -from [get_ports no_such_port]`` added to the functional SDC
     - 2
     - ``CHECK FAIL: get_ports no_such_port matches nothing``
   * - unconstrained endpoints
     - the output delays of ``pkt_tdata``, ``pkt_tlast`` and ``pkt_tvalid`` left out
     - 2
     - ``34 output ports missing set_output_delay``, ``34 unconstrained endpoints``
   * - illegal macro
     - the context SRAM turned to ``R90``, unfixed and moved to (100.003, 300.001)
     - 2
     - turned by 90 degrees, not fixed, off the site and row grid, overlaps both ingest
       SRAMs, both grids open, and the floorplan check's own miss for ``R90``
   * - unconnected supply
     - the connection rule for ``VDDARRAY!`` deleted and the packet buffer's
       ``VDDARRAY!`` disconnected
     - 2
     - ``u_packet_writer.u_buffer.u_macro/VDDARRAY! has no POWER net``, and
       ``check_power_grid`` failed on both nets

The make target returns 2 on any failure (make's own status for a failed recipe). The
floorplan check alone was also run on ``tests/cases/floorplan_bad/floorplan.json``
(16 misses, exit 1), on a missing file and on a report without its keys (exit 2 for
both).

Not seen: why ``check_power_grid`` also failed on ``VSS`` in the supply case, where only
a ``VDD`` pin was opened. The session log was overwritten by the next case before we
read it.
