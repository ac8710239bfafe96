r06: the flow's own checks seen to fail
=======================================

Each of the project's own checks in ``make ci`` was run once on a broken copy
of the placed database or the constraints, outside the repository, to see it
fail. The unchanged database passed each one. The runs used the stitched
database of the first placement (commit d9b26f2's flow).

``flow/flow_checks.tcl`` (one OpenROAD session per mode):

.. list-table::
   :header-rows: 1

   * - broken input
     - what it printed
   * - output delays of ``noc_out`` removed
     - ``There are 290 unconstrained endpoints.`` and
       ``CHECK FAIL: func: check_setup reports unconstrained endpoints``
   * - a constraint on ``noc_inp*``
     - ``STA-366 port 'noc_inp*' not found.`` and
       ``CHECK FAIL: func: 4 constraint objects ... match nothing``
   * - one tile SRAM moved 5 nm off the grid onto its neighbour
     - ``... is off the placement grid``, ``... overlaps ...`` and
       ``CHECK FAIL: 2 macro placement faults``
   * - the weight SRAM's VDD pin disconnected
     - ``u_weights.u_ram.u_macro/VDD is not on a POWER net`` and
       ``CHECK FAIL: 1 supply pins are not connected to a supply net``

Note that ``check_power_grid -floorplanning`` alone did not catch the
disconnected supply pin; the per-pin check did.

``flow/check_floorplan.py``, on a copy with one tile half turned to R0, the
queue SRAM moved by 10 nm, an ``m_axi`` pin on the west edge and one scan
input disconnected::

    FAIL u_front.u_buffers.g_tile\[1\].u_low.u_macro R0 faces u_front.u_buffers.g_tile\[1\].u_high.u_macro R0
    FAIL u_front.u_queue.u_queue_ram.u_macro on the placement grid
    FAIL every port on its interface's edge: m_axi_arvalid on west, expected east
    FAIL 24 chains, ... : scan_in[19] chain forks or breaks after 174 flops (0 next stages)
    FAIL every scan flop is on a chain (175 left out)
    check_floorplan: 8 failures

Not run: a broken copy for the shift mode alone. In shift, OpenSTA passes no
clock through a clock gate whose test enable is held at 1, so the check
session moves that case analysis from ``scan_en`` to the scan flops' SE pins;
the SDC itself is unchanged.
