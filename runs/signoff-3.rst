signoff-3: whole sign-off on the layout rebuilt from committed files
======================================================================

The build folder of the earlier runs was lost with the machine, so the layout
was built again from a clean ``build/`` with ``make gds`` (8 threads), from the
flow scripts of commit 0451fc9. Synthesis through GDS took 72 s. The final DEF
is byte for byte the one that the same flow writes with the outline fixed at
RTL freeze (commit 77d05dd), and its figures equal those of ``route-7``, the
layout on which the earlier whole run ``signoff-2`` passed and wrote
``runs/signoff.csv`` with ``--record``. That run's report went with the lost
build folder; only the record file and its figures remain.

The whole run, ``signoff run signoff/regulus_ht.toml -j 8``, took 33.8
minutes, 2,022 s of it in DRC with the extra rules. Its verdict:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS regulus_ht: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed against the committed ``runs/signoff.csv``: every recorded
figure of this run is equal to that file's. Excerpts of the items:

.. code-block:: text

   setup/func/slow_1p08V_125C   0.69117 ns, u_line_buffer.write_address[2]$_DFFE_PN0P_/Q
                                to u_line_buffer.u_bank_p1_b0.address_pin[2]$_DFF_N_/D
   hold/func/fast_1p32V_m40C    0.05938 ns, g_unit[5].u_distance_unit.candidate[44]$_DFF_PN0_/Q
                                to g_unit[3].u_distance_unit.cand...
   setup/shift/slow_1p08V_125C  9.3681 ns, scan_in[1] to u_line_buffer.u_bank_p0_b1.data_pin[20]$_DFF_N_/SCD
   hold/shift/fast_1p32V_m40C   0.059381 ns (same path as func)
   slew/func/typ_1p20V_25C      114.24 ps (at most 150), 0 of 5127 clock pins over
   port_skew/func/slow/pix_clk  0.14442 ns (at most 0.5), 0 of 143 port registers over
   slew/func/slow_1p08V_125C    0 pins over; worst u_line_buffer.u_bank_p0_b0.address_pin[8]$_DFF_N_/SCE 1.31 ns
   drop/VDD                     0.22033 % (at most 3), 2.64 mV
   drop/VSS                     0.10375 % (at most 3), 1.25 mV
   total (power)                29.44 mW on the run test=workload, mode func, corner typ_1p20V_25C
   opens                        0 of 44059 signal nets open; rules 0 violations; shorts 0
   antenna                      0 nets break an antenna rule
   deck (drc)                   ran 862 KLayout rules, no marker
   lvs                          0 faults; equiv 5134 of 5134 registers' next states proved
   coverage                     lines 100 % (495 of 495), branches 100 % (219 of 219)
   mutants                      all 28 of 30 caught, control 17 of 20 caught
   gatesim                      20 of 20 items passed

+--------------------------------------+------------------------------+
| Figure                               | signoff-3                    |
+======================================+==============================+
| Setup WNS, slow, func (ns)           | +0.691                       |
+--------------------------------------+------------------------------+
| Hold WNS, fast, func and shift (ns)  | +0.059                       |
+--------------------------------------+------------------------------+
| Setup WNS, slow, shift (ns)          | +9.368                       |
+--------------------------------------+------------------------------+
| Clock slew at typical (ps)           | 114.2 (limit 150)            |
+--------------------------------------+------------------------------+
| Port-register skew, pix_clk (ns)     | 0.144 (limit 0.5)            |
+--------------------------------------+------------------------------+
| Static IR drop, VDD / VSS            | 0.220 % / 0.104 % (limit 3)  |
+--------------------------------------+------------------------------+
| Power, workload at typical (mW)      | 29.4, clock 7.6, SRAMs 1.2   |
+--------------------------------------+------------------------------+
| DRC markers, router violations       | 0, 0                         |
+--------------------------------------+------------------------------+
| Antenna violations, LVS faults       | 0, 0                         |
+--------------------------------------+------------------------------+
| Cell area (um2), die (um2)           | 680,640, 3,543,580           |
+--------------------------------------+------------------------------+
| Wire length (um), vias               | 3,872,887, 355,290           |
+--------------------------------------+------------------------------+

What the run's notes leave out, as it printed them:

* Density rules were not checked (``[decks] density`` is not set). The
  block carries no metal fill; fill and density are left to the chip.
* The ``rtl`` check's comparison is not a full proof: 150 of 17,708 compare
  points (bits of ``distance`` in the distance units) rest on 20,000 random
  cycles. The project's own equivalence proof, ``make equiv
  EQUIV_NETLIST=build/flow/6_final.v``, was run on the final netlist of this
  layout and proved it equal to the RTL with ``scan_en`` at 0, from reset
  (exit 0, 8 s), which covers those points.
* The IR figure is static, with ideal supplies at the 891 crossing points of
  the assumed chip straps; the chip's own drop down to them comes on top.
* Power comes from activity without cell delays, so glitch power is left out.
* The SRAMs are black boxes to DRC and LVS.
* Mutant survivors 22, 29, 94, 95 and 109 stand as listed in the verification
  notes.
