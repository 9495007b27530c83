route-3: estimates against extraction, and the wire-length limit
=================================================================

After the registers went back to their pins, the flow's own extraction
(the kit's rules, capacitance 12 % up at the slow corner) gave +0.043 ns of
setup, while the estimates at global route had given +0.52 ns. The worst
path was a half-cycle path from the center to a bank at the west end:

.. code-block:: text

   u_line_buffer.bank_request[0]/Q  (sg13g2_sdfrbpq_1)  0.84
   rebuffer1616/Y                   (sg13g2_inv_1, 0.09 pF)  0.78
   max_length12133/X ... enable_pin/D                 slack 0.04

Two settings were at fault. The estimates went by the platform's wire
values, which read these long Metal3 and Metal5 nets as lighter than the
extraction does, so repairs left weak cells on them. And the wire-length
limit of 500 um cut 2,387 nets with small buffers, which the resizer itself
flags as slower than no cut (RSZ-0065: below about 3 mm it adds delay).

The stages from the tree on now estimate wires by the kit's extraction
rules (``set_extraction_rules_file``). With those estimates, trial repairs
after the tree gave:

+-----------------------+-------------+---------------+----------------+
| ``MAX_WIRE_LENGTH``   | Slew margin | Buffers added | Setup WNS      |
|                       |             |               | (estimated)    |
+=======================+=============+===============+================+
| 500 um                | none        | 2,990         | -0.714         |
+-----------------------+-------------+---------------+----------------+
| 700 um                | none        | 1,276         | +0.297         |
+-----------------------+-------------+---------------+----------------+
| 1,000 um              | none        | 281           | +0.685         |
+-----------------------+-------------+---------------+----------------+
| 1,000 um              | 33 %        | 247           | +0.895         |
+-----------------------+-------------+---------------+----------------+

We keep 1,000 um and a slew margin of 33 % of the 1.5 ns limit, which holds
edges under the B stepping's 1.0 ns while the length limit still breaks up
the longest transport nets.

+------------------------------------+-----------+-----------+
| Figure (extracted)                 | route-3   | route-4   |
+====================================+===========+===========+
| Setup WNS, slow (ns)               | +0.043    | +0.444    |
+------------------------------------+-----------+-----------+
| Hold WNS, fast (ns)                | +0.068    | +0.065    |
+------------------------------------+-----------+-----------+
| Nets with edges over 1.0 ns, slow  | 5         | 19        |
+------------------------------------+-----------+-----------+
| Standard-cell area (um2)           | 702,537   | 678,899   |
+------------------------------------+-----------+-----------+

Routed with the 500 um limit and the new estimates, the layout read -0.519 ns
of setup after extraction, so the limit, not the estimates, had to move.
The 700 um setting was not routed.
