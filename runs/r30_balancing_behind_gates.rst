r30: gate balancing buffers behind the gates
============================================

Run: as run r29, with the gate balancing buffers inserted between each
early gate and its branch (``insert_buffer -net`` on the gate's output) in
place of ahead of its clock pin. The rest of the tree is that of run r29.

Cause: in run r29 the trunk held 101 BUFx4 balancing buffers, each switching
in every cycle at 1.9 uW of internal power, to delay the early gates'
registers. Behind the gate a buffer delays the same registers and switches
only while the gate is open. The gate's own clock then arrives up to 320 ps
earlier than its registers, which its enable, one flop away, has room for.

.. list-table:: Clock-tree stage, before (r24), r29 and after
   :header-rows: 1

   * - figure
     - r24
     - r29
     - r30
   * - full rate, standard cells (mW)
     - 22.973
     - 22.091
     - 21.945
   * - quarter rate (mW)
     - 9.254
     - 8.847
     - 8.648
   * - idle (mW)
     - 2.799
     - 2.612
     - 2.387
   * - quarter rate against full rate
     - 40.3%
     - 40.0%
     - 39.4%
   * - clock trunk (mW)
     - 0.761
     - 0.754
     - 0.530
   * - gated branches at full rate (mW)
     - 3.586
     - 2.859
     - 2.939
   * - setup WNS at SS after repair (ps)
     - +1.67
     - +1.74
     - -5.00
   * - hold WNS (ps)
     - +6.38
     - +7.60
     - +6.86

Idle fell by 0.23 mW and quarter rate by 0.20 mW, and the gated branches
took 0.08 mW more at full rate. The worst setup path after the tree stage's
repair is ``m_axi_rvalid`` to ``u_front.u_reader.beat_data[96]_reg``
(-5.0 ps), an input path that global routing's repair takes up again. The
AXI read master's beat gate now sees its enable 430 ps after its own clock
(setup skew 430.6 ps), and that path still meets setup.

What remains of idle's 2.387 mW: the trunk's 47 BUFx8 delay buffers of the
tree builder (0.34 mW with their nets), the free-running branches
(0.774 mW, 0.52 mW of it the switching of the leaf and SRAM clock nets), the
pass-through flops (0.748 mW) and the own free-running flops (0.118 mW).

Kept: taken into the release candidate with run r29's tree. Run r31 tries
the delay buffers.
