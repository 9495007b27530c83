route-2: read data over the SRAM's load limit
==============================================

The first clean route (no overflow, no router marker) passed sign-off's
slack and clocks checks, and failed electrical on ten read-data nets:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
        u_line_buffer.u_bank_p0_b2.u_sram/A_DOUT[1] 81.8 fF (at most 64)

Sign-off reads the SRAM's limit as 0.064 pF, as the kit's own Liberty states
it. The flow's copy of the view gives ``6.4e-14`` pF, which is why
placement keeps these nets untouched, and which the flow's reports still
show on all 480 read-data pins. So no ``[[timing.macro_pin]]`` entry is
needed: the limit can be met.

The ten nets belong to the low bits of banks ``p0_b2``, ``p1_b2`` and one of
``p0_b1``, beside the center channel. Their capture registers stood 250 to
457 um from their pins. The loop cluster's fence spans x = 1,178 to 2,586 um,
over the pin edges of those banks, and the legalizer keeps cells that are
not members out of it, so the registers of those pins were pushed past its
east and west ends.

The clock-tree stage now first takes every register on a macro pin that
lies more than 100 um (``PIN_EDGE_REACH``) from that pin back to the pin
edge, and lets it join the fence where it lands. That moved 275 registers
(capture, write data and address), before the tree is built.

+------------------------------------+-----------------+-----------------+
| Figure                             | route-2         | route-3         |
+====================================+=================+=================+
| Read-data pins over 64 fF, slow    | 10 (81.8 fF)    | 0               |
+------------------------------------+-----------------+-----------------+
| Setup WNS, slow, extracted (ns)    | +0.523          | +0.043          |
+------------------------------------+-----------------+-----------------+
| Hold WNS, fast, extracted (ns)     | +0.059          | +0.068          |
+------------------------------------+-----------------+-----------------+

The setup loss came from the half-cycle paths to the far banks, which
``route-3`` takes up.
