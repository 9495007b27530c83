access-checks: the pixel side's makings of each register access
================================================================

The bench judges a register access by what it leaves in the registers, so it
cannot see an access that the pixel side made twice. ``tb/rht_access_checks.sv``
is bound into ``regulus_ht`` and counts, for every host access, how often the
register file performed it. ``make access-checks`` runs every bench run of
``design.json`` with it at both pixel clock periods in the simulator.

What the checker counts
-----------------------

An access is identified at the bridge. It opens on the first ``cfg_clk`` edge
on which the bridge sees ``reg_req`` high, and it ends when ``reg_ack`` rises,
or when ``reg_req`` falls in a cfg reset before that (withdrawn). A making is a
rising ``pix_clk`` edge at which ``u_regs.access`` is high with the pixel
domain out of reset, which is the edge on which the register file performs
the write, the read or the ``APPLY``. The checker also counts the bridge's
requests (``u_reg_bridge.issue``) within each access, and it splits an access
into epochs at every fall of ``pix_rst_n``.

The rules come from "Regulus-HT interface" (Register port), which says that
the pixel side makes each access exactly once and that a pixel reset is the
only exception:

+-----------------------------------------+------------------------------------------------------+
| Rule                                    | Reason                                               |
+=========================================+======================================================+
| Every making performs the open access   | The bridge holds the host's command, so a making of  |
| (same ``reg_we`` and ``reg_addr``, and  | another command means an access was lost or mixed    |
| the same data for a write), answers a   | up. Nothing may be made before the bridge asks for   |
| request of the bridge, and comes before | it or after ``reg_ack`` rose.                        |
| ``reg_ack``                             |                                                      |
+-----------------------------------------+------------------------------------------------------+
| With no pixel reset, exactly one making | The interface's rule itself.                         |
+-----------------------------------------+------------------------------------------------------+
| At most one making in each epoch        | A making before the reset is undone by it, and the   |
|                                         | access cut short is made again after it on the reset |
|                                         | register file, so two makings across a reset are     |
|                                         | allowed, one on each side.                           |
+-----------------------------------------+------------------------------------------------------+
| Two makings in the epoch after a pixel  | The reset can end before the abort reaches the       |
| reset shorter than three ``cfg_clk``    | bridge on its third edge, and the pixel side then    |
| cycles, only if the first answers the   | makes the held request on the reset file before the  |
| request held through the reset and the  | bridge asks again. No other access comes between the |
| second the bridge's very next request   | two, so the second changes nothing.                  |
+-----------------------------------------+------------------------------------------------------+
| The making that ``reg_ack`` reports     | The outcome table of the interface: an acknowledge   |
| exists. If ``reg_ack`` rose on the      | on the first two edges reports a making before the   |
| first or second ``cfg_clk`` edge of a   | reset, and any later one a making after it.          |
| pixel reset, the epoch before the reset |                                                      |
| holds a making and the epoch after it   |                                                      |
| none; otherwise the last epoch holds    |                                                      |
| one                                     |                                                      |
+-----------------------------------------+------------------------------------------------------+
| A withdrawn access is made at most once | "Access during a cfg reset" in the interface: a      |
|                                         | transfer already passed on is done whole or not at   |
|                                         | all.                                                 |
+-----------------------------------------+------------------------------------------------------+

Because the abort acts only on the third ``cfg_clk`` edge of a pixel reset,
the checker treats the bridge's first two edges of a reset as before it. A
request issued on one of them counts as held through the reset, and an access
that opens on one of them counts as crossing the reset. Access 18 of
``short_reset`` shows why: its 20 ns reset fell 5.75 ns before the bridge saw
``reg_req``, the bridge issued the request on the reset's first edge, the
pixel side left reset and made it, and the bridge made it again after the
abort. A reset counts as short when ``pix_rst_n`` was low for less than three
``cfg_clk`` periods as the checker measured them.

A run fails on any broken rule, on an unknown ``reg_req``, ``reg_ack``,
bridge state, request or access strobe while its reset is released, on a
bridge state outside the five of ``rht_reg_bridge``, on an access still open
at the end, and on a run with no access. It ends with a summary line, for
example:

.. code-block:: text

   ACCESS CHECKS PASS: 1445 accesses, 291 across a pixel reset, 0 withdrawn by a cfg reset, largest count 3 (made 0, 1, 2, 3 or more times: 0, 1281, 151, 13), 90 repeated after a short pixel reset, 0 errors

"Across a pixel reset" counts the accesses during which ``pix_rst_n`` was
low, or which opened on the first two edges of a pixel reset.

Runs
----

Both runs were made on commit 8f13999 with the checker, the make include and
the patch of this record not yet committed, as ``make -f Makefile -f
tools/access_checks.mk access-checks`` with ``SIM_THREADS=4``.

* ``access-1`` ran the committed bench (blob c14db22) and the eleven runs of
  the committed ``design.json``, through ``ACCESS_CHECK_BENCH`` and
  ``ACCESS_CHECK_RUNS``.
* ``access-2`` ran the bench with its reset placement corrected, not yet
  committed at the time (sha256 78cbf08a...), and the twelve runs of the
  ``design.json`` beside it, which adds ``reset_cfg`` with 5 ns cfg resets.

``access-1`` passed 21 of 22 runs. The one failure is the bench's own, not the
checker's:

.. code-block:: text

   FAIL 7.692 ns test=short_reset: ACCESS CHECKS PASS: 1445 accesses, 291 across a pixel reset, ...
   ERROR at 258548.4 ns: a reset changed in the same time step as a pix_clk edge
   BENCH FAIL
   access-checks: 21 of 22 runs passed

``access-2`` passed 24 of 24 runs. The checker gave the same figures in both
runs wherever both ran, so the table holds for both. The figures at 8.695 ns
come first and those at 7.692 ns follow where they differ.

+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| Run                              | Accesses | Across a     | Withdrawn | Largest | Made 0/1/2/3 | Repeated      |
|                                  |          | pixel reset  |           | count   | times        | after a short |
|                                  |          |              |           |         |              | reset         |
+==================================+==========+==============+===========+=========+==============+===============+
| ``workload``                     | 36       | 0            | 0         | 1       | 0/36/0/0     | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``stalls`` (seed 5 and seed 23)  | 92 each  | 0            | 0         | 1       | 0/92/0/0     | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``reset_pix``                    | 221      | 1            | 0         | 1       | 0/221/0/0    | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``reset_cfg``                    | 114      | 0            | 7         | 1       | 1/113/0/0,   | 0             |
|                                  |          |              |           |         | 2/112/0/0    |               |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``regs``                         | 1199     | 0            | 0         | 1       | 0/1199/0/0   | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``pages``                        | 36       | 0            | 0         | 1       | 0/36/0/0     | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``apply``                        | 343      | 0            | 0         | 1       | 0/343/0/0    | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``reset_race``                   | 517      | 140          | 0         | 2       | 0/466/51/0,  | 0             |
|                                  |          |              |           |         | 0/463/54/0   |               |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``flags``                        | 70       | 0            | 0         | 1       | 0/70/0/0     | 0             |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``short_reset``                  | 1445     | 291          | 0         | 3       | 0/1281/151/13| 90, 96        |
|                                  |          |              |           |         | 0/1274/152/19|               |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+
| ``reset_cfg`` with 5 ns cfg      | 183      | 0            | 24        | 1       | 4/179/0/0,   | 0             |
| resets (``access-2`` only)       |          |              |           |         | 3/180/0/0    |               |
+----------------------------------+----------+--------------+-----------+---------+--------------+---------------+

In ``reset_race`` every reset is 97.1 ns long, so no making was repeated within
an epoch. The 51 and 54 accesses made twice were made before the reset, which
undid them, and once after it.

In ``short_reset`` the repeats within an epoch came only after the 5 ns and
20 ns resets at 8.695 ns, and also after four of the 40 ns resets at 7.692 ns,
where the pixel domain leaves reset sooner. None came after a 60 ns reset.
The largest count of 3 is a making before the reset, the held request made
on the reset file and the bridge's next request. We traced the committed
bench's ``short_reset`` with a copy of the checker that prints every event.
Access 30 at 8.695 ns, in ns:

+------------+----------------------------------------------------------+
| Time       | Event                                                    |
+============+==========================================================+
| 10,013.100 | the bridge sees ``reg_req`` and issues its request       |
+------------+----------------------------------------------------------+
| 10,040.532 | first making                                             |
+------------+----------------------------------------------------------+
| 10,049.350 | ``pix_rst_n`` falls with the request still held          |
+------------+----------------------------------------------------------+
| 10,069.350 | ``pix_rst_n`` rises (20 ns)                              |
+------------+----------------------------------------------------------+
| 10,118.796 | second making, the held request on the reset file        |
+------------+----------------------------------------------------------+
| 10,233.100 | the bridge issues again after the abort (edge 10)        |
+------------+----------------------------------------------------------+
| 10,266.628 | third making                                             |
+------------+----------------------------------------------------------+
| 10,353.100 | ``reg_ack`` rises (edge 16)                              |
+------------+----------------------------------------------------------+

The same trace gives the repeats by reset length:

+--------------------+------------------------------+------------------------------+
| Reset length       | Repeats at 8.695 ns          | Repeats at 7.692 ns          |
+====================+==============================+==============================+
| 5 ns               | 57                           | 58                           |
+--------------------+------------------------------+------------------------------+
| 20 ns              | 33                           | 34                           |
+--------------------+------------------------------+------------------------------+
| 40 ns              | 0                            | 4                            |
+--------------------+------------------------------+------------------------------+
| 60 ns              | 0                            | 0                            |
+--------------------+------------------------------+------------------------------+

Neither the bench nor the checker found an access made twice outside these
allowances on the RTL.

Broken copy and idle runs
-------------------------

``tests/mutants/regs_double_access.patch`` drops ``!access`` from the register
file's ``start``, so every access starts again in the cycle after it starts
and is made twice with no reset between. The bench passed all twelve runs of
``access-2``'s ``design.json`` on this copy at 8.695 ns. ``make -f Makefile -f
tools/access_checks.mk access-checks-broken`` runs ``regs`` on it with the
checker, and then an idle top that makes no access and, in a second run,
drives ``reg_req`` unknown. All three failed, and the target passed:

.. code-block:: text

   BENCH PASS
   ACCESS CHECKS FAIL: 1199 accesses, 0 across a pixel reset, 0 withdrawn by a cfg reset, largest count 2 (made 0, 1, 2, 3 or more times: 0, 0, 1199, 0), 0 repeated after a short pixel reset, 1199 errors
   ERROR: tb/rht_access_checks.sv:88: ACCESS: at 335.796 ns: access 1 (read 02, requested at 153.100 ns): made 2 times with no pixel reset between
   ERROR: tb/rht_access_checks.sv:88: ACCESS: at 1113.700 ns: no host access was seen
   ERROR: tb/rht_access_checks.sv:88: ACCESS: at 630.000 ns: reg_req or reg_ack unknown

Not checked
-----------

* Gate-level runs. The checker reads ``u_regs.access``, the command registers
  and the bridge's state and request by name, and a netlist has none of them.
* Verilator. The checker runs only in the project's simulator, and sign-off
  does not see it.
* A making that changes the registers without ``u_regs.access``. The checker
  counts the strobe, not its effect.
* A host that keeps ``reg_req`` high through a cfg reset. The bench's host is
  cleared by ``cfg_rst_n``, so no bench run does this. It is a listed miss of
  its own, below.

* A pixel reset and a cfg reset during the same access, and ``test_mode``,
  which bypasses the reset synchronizers. No bench run drives either.

A design fault: ``reg_req`` held through a cfg reset
----------------------------------------------------

``make access-cfg-hold`` runs ``tests/access/cfg_hold_tb.sv`` with the
checker bound in. Its host is not reset with the bridge and holds a write to
0x10 through a 5 ns cfg reset placed 10.3, 50.3 and 90.3 ns after the
request. The write already passed to the pixel side is made, as the
interface's table allows ("done whole or not at all"), but the bridge leaves
its reset with ``reg_req`` still high and issues the write again, so it is
made twice with no pixel reset between. The target fails at every offset::

  cfg reset 10.3 ns after the request: ACCESS CHECKS FAIL: 1 accesses, ... largest count 2 ...
  ERROR: ... ACCESS: at 543.500 ns: access 1 (write 10, requested at 333.100 ns): made 2 times with no pixel reset between
  ERROR: ... ACCESS: at 586.980 ns: access 1 (write 10, requested at 333.100 ns): made 2 times with no pixel reset between
  ERROR: ... ACCESS: at 621.764 ns: access 1 (write 10, requested at 333.100 ns): made 2 times with no pixel reset between

The interface states one making for every access, with a pixel reset as the
only exception, and says nothing of a host that keeps its request through a
cfg reset. A write or a read made twice leaves the same state, but an
``APPLY`` made twice can start a second apply. The RTL is frozen in this
release, so the fault stays open in the design review (DR18), and the
integration notes ask the chip to reset the register port's host with
``cfg_rst_n`` or have it drop ``reg_req`` while ``cfg_rst_n`` is low, as the
bench's host does. The target stays out of CI as a listed miss.
