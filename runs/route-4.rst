route-4: scan enable edges
==========================

Sign-off's quick checks on ``route-4`` failed electrical in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 49 pins over; worst
        u_line_buffer.u_bank_p0_b2.data_pin[0]$_DFF_N_/SCE 1.869 ns (at most 1.5)

Both constraint files hold ``scan_en`` and ``test_mode`` by case analysis.
The timer then gives their nets no wire estimate and no edge, so neither the
repairs nor the flow's reports saw them (``report_net`` on the failing leaf
gave a wire capacitance of 0.00 pF). That leaf, driven by a ``sg13g2_buf_1``,
reached seven scan flops from x = 1,590 to 2,598 um, one of them a register
that ``route-2`` had moved back to its macro pin.

The repair after the tree now lifts the case analysis on ``TEST_PORTS`` for
its ``repair_design`` and reads both constraint files again after it. The
final stage reports the limits once more without the case analysis
(``6_1_limits_unheld.rpt``), which is empty on this layout.

+----------------------------------------+-------------+-------------+
| Figure                                 | route-4     | route-5     |
+========================================+=============+=============+
| Scan-enable pins over 1.5 ns, slow     | 49 (1.869)  | 0           |
+----------------------------------------+-------------+-------------+
| Setup WNS, slow, sign-off (ns)         | +0.447      | +0.633      |
+----------------------------------------+-------------+-------------+
| Hold WNS, fast, sign-off (ns)          | +0.056      | +0.048      |
+----------------------------------------+-------------+-------------+
| Clock slew at typical, sign-off (ps)   | under 150   | 142.6       |
+----------------------------------------+-------------+-------------+
| Standard-cell area (um2)               | 678,899     | 683,143     |
+----------------------------------------+-------------+-------------+

Only slack, electrical and clocks were run on these two layouts.
