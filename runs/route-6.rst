route-6: sharper clock edges, and the nets that the timer holds still
=====================================================================

With the tree's slew aim at 0.12 ns in place of 0.15 ns, the tree came out
shorter and sharper, but sign-off's quick checks failed electrical again:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 16 pins over; worst
        u_line_buffer.u_bank_p1_b0.address_pin[7]$_DFF_N_/RESET_B 1.653 ns (at most 1.5)
        ... u_input_stage.base[9]$_DFF_PN0_/SCE 1.559 ns

Neither net was in the flow's own reports. The ``RESET_B`` pins belong to
registers without a reset, tied high. Their tie cell drove a chain of
twelve buffers and inverters that an earlier setup repair had strung
(``rebuffer1258`` to ``rebuffer1283``), whose last ``sg13g2_buf_1`` drove
0.256 pF over 600 um. The timer gives a net below a tie cell no edge
(0.073 ns in our session), so no repair could see it. The ``SCE`` leaf was a
``sg13g2_inv_1`` driving 0.244 pF: the repair of the test-port nets had run
before setup repair, which then took the buffers out again as useless under
the case analysis.

The repair after the tree now, after setup and hold:

* gives every load of a tie cell that drives buffers or inverters a tie
  cell of its own beside it, with the polarity that the load saw, and
  removes the tree (1,194 tie cells placed, the SRAMs' tied pins among them);
* repairs the test-port nets with their case analysis lifted, and keeps
  their 1,243 buffers with ``set_dont_touch``.

The final stage counts tie cells that drive buffers (0 here).

+---------------------------------------+-------------+-------------+-------------+
| Figure (sign-off)                     | route-5     | route-6     | route-7     |
+=======================================+=============+=============+=============+
| Pins over the 1.5 ns slew limit, slow | 0           | 16          | 0           |
+---------------------------------------+-------------+-------------+-------------+
| Clock slew at typical (ps)            | 142.6       | 115.9       | 114.2       |
+---------------------------------------+-------------+-------------+-------------+
| Setup WNS, slow (ns)                  | +0.633      | +0.754      | +0.691      |
+---------------------------------------+-------------+-------------+-------------+
| Hold WNS, fast (ns)                   | +0.048      | +0.061      | +0.059      |
+---------------------------------------+-------------+-------------+-------------+
| Clock skew, all registers (ns)        | 0.465       | 0.628       | 0.612       |
+---------------------------------------+-------------+-------------+-------------+
| Cell area (um2)                       | 683,143     | 681,115     | 680,640     |
+---------------------------------------+-------------+-------------+-------------+

Whether the same tie chain was on ``route-5`` was not looked at, since its
slews passed there.
