Port buffers
============

Sign-off wants a buffer at every port that switches, so placement now puts one on each input
and output before global placement. The run used the RTL of the first placement.

With the smallest buffer at the ports, setup slack fell from +0.690 ns to +0.113 ns. The
worst path was still the scan enable, now through a ``sg13g2_buf_1`` at the port that drove
the whole enable tree. Starting the ports at ``sg13g2_buf_4`` let repair size them as their
loads need (the scan enable's became ``sg13g2_buf_16``), and the slack came back.

.. list-table::
   :header-rows: 1

   * - port buffer
     - setup WNS (ns)
     - worst path
   * - none
     - +0.690
     - ``scan_en`` to ``u_line_buffer.u_bank0.center_north[39]`` (SCE)
   * - ``sg13g2_buf_1``
     - +0.113
     - ``scan_en`` to ``u_line_buffer.u_bank3.center_south[59]`` (SCE)
   * - ``sg13g2_buf_4``
     - +0.673
     - ``scan_en`` to ``u_line_buffer.u_bank3.center_south[10]`` (SCE)

Between registers the worst path is still the SRAM read into a capture register, +0.796 ns
from ``u_line_buffer.u_bank2.u_south.u_sram`` to ``center_south[9]``. Utilization after
placement is 53.3%. The placed-design checks, the floorplan check, both equivalence proofs
and the early sign-off run passed. Clock tree, hold and routing were not run.
