Regulus-HT interface
====================

This is what is seen at the ports and registers of ``regulus_ht``. The function
behind them is in "Regulus-HT plan and specification".

Revisions A, B and C and the 130 MHz grade have the same ports and registers.
They behave alike at them, except when the host holds ``reg_req`` through a
cfg reset (Register port across a cfg reset).

The derivative D (``regulus_ht_d``) behaves exactly as C at its ports and
registers. Its ports, register map, clocks, modes, resets and pin sides are
C's, and every rule that this description gives for C applies to D
unchanged, the register port across a cfg reset included. D differs from C
only inside the block, where its line buffers use four 1024x64 SRAMs in
place of eight 512x64 ("Regulus-HT plan and specification", Derivative D).

Revision D1 (``regulus_ht_d1``) has D's RTL and layout, and behaves as D at
every port and register.

Ports
-----

+----------------------+-----+------+-------------+-------+--------------------------------------------+
| Port                 | Dir | Bits | Clock       | Edge  | Meaning                                    |
+======================+=====+======+=============+=======+============================================+
| ``pix_clk``          | in  | 1    |             | west  | pixel clock, 8.695 ns (7.692 ns in the     |
|                      |     |      |             |       | 130 MHz grade)                             |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``cfg_clk``          | in  | 1    |             | west  | register port clock, 20 ns, unrelated      |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_rst_n``        | in  | 1    | async       | west  | pixel domain reset, active low             |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``cfg_rst_n``        | in  | 1    | async       | west  | register bridge reset, active low          |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_in_valid``     | in  | 1    | ``pix_clk`` | north | a pixel is offered                         |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_in_ready``     | out | 1    | ``pix_clk`` | north | the pixel is taken in this cycle           |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_in_data``      | in  | 48   | ``pix_clk`` | north | C in 7:0, M, Y, K, LC, LM in 47:40         |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_in_sol``       | in  | 1    | ``pix_clk`` | north | first pixel of a line, as sent             |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_in_eol``       | in  | 1    | ``pix_clk`` | north | last pixel of a line, as sent              |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``pix_in_sof``       | in  | 1    | ``pix_clk`` | north | first pixel of a page                      |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``drop_out_valid``   | out | 1    | ``pix_clk`` | south | a drop code is offered                     |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``drop_out_ready``   | in  | 1    | ``pix_clk`` | south | the code is taken in this cycle            |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``drop_out_code``    | out | 12   | ``pix_clk`` | south | two bits an ink, C in 1:0, LM in 11:10     |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``drop_out_sol``     | out | 1    | ``pix_clk`` | south | first pixel of a line, by the count        |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``drop_out_eol``     | out | 1    | ``pix_clk`` | south | last pixel of a line, by the count         |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``drop_out_sof``     | out | 1    | ``pix_clk`` | south | first pixel of a page                      |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``reg_req``          | in  | 1    | ``cfg_clk`` | west  | access request, held until ``reg_ack``     |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``reg_we``           | in  | 1    | ``cfg_clk`` | west  | 1 for a write                              |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``reg_addr``         | in  | 8    | ``cfg_clk`` | west  | word address                               |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``reg_wdata``        | in  | 32   | ``cfg_clk`` | west  | write data                                 |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``reg_ack``          | out | 1    | ``cfg_clk`` | west  | access done; read data valid for a read    |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``reg_rdata``        | out | 32   | ``cfg_clk`` | west  | read data                                  |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``test_mode``        | in  | 1    | static      | west  | 1 in test, bypasses reset synchronizers    |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``scan_en``          | in  | 1    | shift       | west  | shift enable, also the clock gates' test   |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``scan_in``          | in  | 4    | shift       | west  | chain inputs                               |
+----------------------+-----+------+-------------+-------+--------------------------------------------+
| ``scan_out``         | out | 4    | shift       | west  | chain outputs                              |
+----------------------+-----+------+-------------+-------+--------------------------------------------+

Streams
~~~~~~~

Both streams transfer on a rising ``pix_clk`` edge at which valid and ready
are both high. ``pix_in_ready`` does not depend on ``pix_in_valid`` in the same
cycle, and ``drop_out_valid`` does not depend on ``drop_out_ready``. Once
``drop_out_valid`` is high it stays high, with the same code and flags, until
the code is taken. The sender may change or withdraw an offered pixel at any
time.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``cfg_clk``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It keeps them stable until ``reg_ack`` is high.
2. The block makes the access in the pixel domain, then raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. For a write
   its value is free.
3. The host lowers ``reg_req``. The block then lowers ``reg_ack``, and the next
   request may follow.

At the rated clocks ``reg_ack`` rises seven ``cfg_clk`` cycles after
``reg_req`` rises, and falls one cycle after ``reg_req`` falls. An access that
starts within ten ``cfg_clk`` cycles of the end of a reset can take longer.
``reg_rdata`` is zero while ``reg_ack`` is low. ``reg_ack`` stays low while
``cfg_rst_n`` is low. A pixel reset reaches the bridge through two
synchronizers, so ``reg_ack`` is held low from the third ``cfg_clk`` edge after
``pix_rst_n`` falls until the pixel reset has ended. An acknowledge that rises
in those first two cycles reports an access that the pixel side made before the
reset, and the reset then clears it like any earlier write. An access that a
pixel reset cuts short before the pixel side answers is made again after that
reset ends, as long as the host holds ``reg_req``.

The host may hold ``reg_req`` as long as it likes after ``reg_ack`` rises.
The bridge keeps a wait after each acknowledge, so that an acknowledge that
rises on the first two edges of a pixel reset, and the bridge's abort that
follows it, can't have a held request taken for a new access (Wait after an
acknowledge). The one exception is a request held through a cfg reset that
overlaps a pixel reset (DR38).

The pixel side makes each access exactly once, at one instant between the
rise of ``reg_req`` and the rise of ``reg_ack``. Not every access can be made
twice unseen: an ``APPLY`` made again after its copy would start a second
apply. A pixel reset is the only exception. An access that the reset cuts short
is made again after it, on the reset register file, and an ``APPLY`` made again
that way is refused because the staging copy was reset too. A pixel reset
shorter than three ``cfg_clk`` cycles can end before the abort reaches the
bridge, and the pixel side may then make the held access once on the reset
register file before the bridge makes it again. The second making changes
nothing, because no other access comes between the two. In A, B and the
130 MHz grade a request held through a cfg reset is a second exception, which
is a design fault (DR18, Register port across a cfg reset).

Whatever its length, a pixel reset sorts an access by the ``cfg_clk`` edge on
which ``reg_ack`` rises, counted from the fall of ``pix_rst_n``:

+---------------------------------------+------------------------------------------------------+
| ``reg_ack`` rises                     | Outcome                                              |
+=======================================+======================================================+
| before the fall, or on its first or   | Made before the reset. A write is undone, a read     |
| second ``cfg_clk`` edge               | returns the value from before the reset, and an      |
|                                       | ``APPLY`` is cleared with everything else            |
+---------------------------------------+------------------------------------------------------+
| on a later edge                       | Made after the reset on the reset register file. A   |
|                                       | read returns the reset value, and an ``APPLY`` is    |
|                                       | refused (``APPLY_REFUSED``)                          |
+---------------------------------------+------------------------------------------------------+

A host's driver must therefore take the register file as reset after every
pixel reset and write the configuration again once ``pix_rst_n`` is high,
including any access that was acknowledged up to two ``cfg_clk`` cycles after
the fall. An ``APPLY`` that was pending or held across the reset is not
repeated by the block: the driver stages the table again, clears
``APPLY_REFUSED`` and writes ``APPLY``. The simplest driver lets no access run
while it drives ``pix_rst_n`` low.

Register port across a cfg reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cfg reset clears the bridge and ``reg_ack`` but not the register file. A
host that is reset with ``cfg_rst_n`` drops ``reg_req`` with the reset, and a
host on another reset keeps it high until ``reg_ack``, as the handshake asks.
The host may lower ``reg_req`` before its acknowledge only while ``cfg_rst_n``
is low or until the second ``cfg_clk`` edge after it rises. The block samples
``reg_req`` on rising edges of ``cfg_clk``, so a request counts as lowered
once such an edge has seen it low. A host clocked by ``cfg_clk``, as the port
budgets assume, always gives that edge.

In revision C the pixel side makes every access exactly once, whatever
``reg_req`` does across a cfg reset:

* An access that ``reg_req`` holds up through a cfg reset is made once and
  acknowledged after the reset. This holds wherever the reset falls, from
  before the first ``cfg_clk`` edge that sees the request until ``reg_ack``
  rises. A read returns the register's value at its acknowledge.
* A request raised while ``cfg_rst_n`` is low, or until the second
  ``cfg_clk`` edge after it rises, is a new access. It is made once and
  acknowledged after the reset. The same holds for a 5 ns reset with no
  ``cfg_clk`` edge inside it.
* A request that is lowered before its acknowledge is withdrawn. The pixel
  side makes it at most once, whole or not at all, and never after the
  host's next access. If the host raises ``reg_req`` again, that is a new
  access, which is made again. So a host that repeats a command after a cfg reset has it made a second
  time.
* A pixel reset keeps its rule (Register port), also when it overlaps a cfg
  reset. An access that it cuts short is made again after it, on the reset
  register file, while the host holds ``reg_req``.

C has the ports of A and B, and its access tag and the register file's kept
tag are internal (Regulus-HT plan and specification, Revision C).

In A, B and the 130 MHz grade the bridge leaves a cfg reset with no record of
the access that it had passed to the pixel side, and issues a held request
again as new. An access that the pixel side made before the reset is then
made twice (DR18), and an ``APPLY`` made twice can start a second apply. The
other rules above hold for them as well. Their host must therefore be reset
with ``cfg_rst_n``, or lower ``reg_req`` while ``cfg_rst_n`` is low
("Regulus-HT integration notes", Clocks and resets).

Wait after an acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge keeps a wait after each acknowledge, at every level. The wait is set on
every ``cfg_clk`` edge that sees ``reg_ack`` and ``reg_req`` both high, which
is the first edge at which a host on ``cfg_clk`` can have seen the
acknowledge, and it is cleared on every edge that sees ``reg_req`` low. An
edge during a cfg reset that sees ``reg_req`` low clears it too. No access is
issued to the pixel side while it is set. A pixel reset or a cfg reset alone
leaves it as it is. Only the two resets low at the same instant
clear it, as they do at power-up. A normal access sets the wait while
``reg_ack`` is high and clears it on the edge that lowers ``reg_ack``, so it
costs no cycle.

The port rule follows: once an edge has seen ``reg_ack`` high for an
access, that access is not issued to the pixel side again until an edge has
seen ``reg_req`` low, however long the host holds it and whichever single
reset falls between. An acknowledge that a cfg reset clears before any edge
sees it is taken back: the held request is issued again after the reset, and
in C, D, D1 and D2 the pixel side does not make it a second time (Register
port across a cfg reset). In A, B and the grade it is made again (DR18).

+---------------------------------------+------------------------------------------------------+
| Case                                  | Outcome                                              |
+=======================================+======================================================+
| ``reg_ack`` rises on the first or     | The access is made once, before the reset, which     |
| second edge of a pixel reset, and the | then clears what it wrote. The wait is set on the    |
| host holds ``reg_req``                | next edge, which the abort may share, and the abort  |
|                                       | returns the bridge to IDLE. Nothing is issued and    |
|                                       | ``reg_ack`` stays low until an edge sees ``reg_req`` |
|                                       | low                                                  |
+---------------------------------------+------------------------------------------------------+
| The abort arrives in CONFIRM_SECOND   | The access was made and is not acknowledged. It is   |
|                                       | made again after the reset, on the reset register    |
|                                       | file, while the host holds ``reg_req``               |
+---------------------------------------+------------------------------------------------------+
| ``reg_ack`` rises on the edge on      | ``reg_ack`` is high for one cycle, and the edge that |
| which the abort's synchronizer        | aborts DONE sets the wait. The access is made once,  |
| output rises, so the next edge aborts | before the reset                                     |
| DONE                                  |                                                      |
+---------------------------------------+------------------------------------------------------+
| ``reg_req`` falls during the abort    | The wait clears on the first edge that sees it low.  |
| or the wait                           | A request raised on the next edge is a new access,   |
|                                       | made and acknowledged once the pixel reset and the   |
|                                       | abort's quiet count have ended                       |
+---------------------------------------+------------------------------------------------------+
| A cfg reset during the wait, while    | The cfg reset returns the state to IDLE and keeps    |
| the pixel reset is high               | the wait. The held access is not made again          |
+---------------------------------------+------------------------------------------------------+
| A cfg reset in the cycle after        | No edge has seen ``reg_ack``, so the wait is not     |
| ``reg_ack`` rises                     | set, and the held request is issued again after the  |
|                                       | reset. In C, D, D1 and D2 the pixel side takes it as |
|                                       | a repeat and does not make it, unless a pixel reset  |
|                                       | has fallen since the making, when it is made on the  |
|                                       | reset register file as the pixel reset's table says. |
|                                       | In A, B and the grade it is made again (DR18).       |
|                                       | ``reg_ack`` then rises for it                        |
+---------------------------------------+------------------------------------------------------+
| A pixel reset overlapping a cfg reset | The wait is cleared as at power-up. A request still  |
| (both low at one instant, each        | held after both is a new access and is made on the   |
| counted until the second ``cfg_clk``  | reset register file                                  |
| edge after its pin rises)             |                                                      |
+---------------------------------------+------------------------------------------------------+
| Power-up                              | Both resets are low, so the wait is clear when they  |
|                                       | rise, and the first request is made as any other     |
+---------------------------------------+------------------------------------------------------+

``reg_ack`` never rises from the third ``cfg_clk`` edge of a pixel reset until
the abort has cleared, nor while ``cfg_rst_n`` is low. On the first two edges
of a pixel reset it may rise, for an access that the pixel side made before
the reset (runs ``reset_race`` and ``short_reset`` of the testbench).

A host that holds ``reg_req`` across two overlapping resets therefore still
has its access made twice (DR38). For that case alone the host lowers
``reg_req`` within seven edges, counted from the first edge that sees
``reg_ack`` high, or does not let a cfg reset overlap a pixel reset while it
holds an acknowledged request.

Revision D2
~~~~~~~~~~~

D2's ports, registers, reset values and register port behave exactly as
D1's, the wait and its one exception included (DR38).
D2 gates the clocks of the register file's staging and working copies and
of its read-data hold, which a host can't observe at the ports.

Resets
~~~~~~

Both resets take effect as they fall, with no clock edge, so a clock may be
stopped while its reset is low and start after it, at power-up as well as
later. Each reset must stay low for at least 5 ns at its pin, with a
transition of at most 1 ns. Outside test mode only the flops of the reset
synchronizers see the pin, and the library asks 2.1 ns of them at a 1.26 ns transition at the slow
corner. A pixel reset shorter than one ``pix_clk`` cycle is allowed and has
the outcome of a longer one, because the synchronized reset lasts until the
second rising edge after the pin rises. ``pix_in_ready`` and ``drop_out_valid`` are low from the fall of
``pix_rst_n``, and ``reg_ack`` from the fall of ``cfg_rst_n``.

The pixel domain leaves reset on the second rising edge of ``pix_clk`` after
``pix_rst_n`` rises. An access that the bridge already holds then crosses in two
more edges and is made on the sixth, so a write that sets ``ENABLE`` raises
``pix_in_ready`` on the seventh rising edge.

Registers
---------

Word addresses. Bits not listed read as zero and ignore writes. The staging
registers are the line length, the entry enables, the limits and the entries.

+-----------+-------------------+--------+--------------------------------------------------------+------------+
| Address   | Name              | Access | Fields                                                 | Reset      |
+===========+===================+========+========================================================+============+
| 0x00      | ``CTRL``          | RW     | bit 0 ``ENABLE``                                       | 0          |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x01      | ``APPLY``         | W      | write bit 0 = 1 to apply the staging copy; reads 0     | 0          |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x02      | ``STATUS``        | R/W1C  | bit 0 ``APPLY_PENDING`` (R), bit 1 ``APPLY_REFUSED``,  | 0 and      |
|           |                   |        | bit 2 ``FLAG_ERROR``, bit 3 ``STAGING_LOCKED`` (these  | ``N_COMB`` |
|           |                   |        | three sticky, cleared by writing 1), bit 4             |            |
|           |                   |        | ``DROPPING`` (R), bits 11:8 ``N_COMB`` (R).            |            |
|           |                   |        | ``FLAG_ERROR`` is set by the time the pixel's drop     |            |
|           |                   |        | code is offered. ``DROPPING`` is cleared only by an    |            |
|           |                   |        | accepted ``sof`` or a pixel reset                      |            |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x04      | ``LINE_LENGTH``   | RW     | bits 11:0, pixels a line, legal 1 to 2,048             | 2,048      |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x05      | ``ENTRY_ENABLE``  | RW     | bit ``k`` enables entry ``k``; bits at and above       | 0          |
|           |                   |        | ``N_COMB`` read 0                                      |            |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x06      | ``LOW_CMYK``      | RW     | lower limits, C 7:0, M 15:8, Y 23:16, K 31:24          | 0          |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x07      | ``LOW_LIGHT``     | RW     | lower limits, LC 7:0, LM 15:8                          | 0          |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x08      | ``HIGH_CMYK``     | RW     | upper limits, C 7:0, M 15:8, Y 23:16, K 31:24          | 0xFFFFFFFF |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x09      | ``HIGH_LIGHT``    | RW     | upper limits, LC 7:0, LM 15:8                          | 0x0000FFFF |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x10+2k   | ``ENTRY_k_CMYK``  | RW     | colorant values of entry ``k``, C 7:0 to K 31:24       | 0          |
+-----------+-------------------+--------+--------------------------------------------------------+------------+
| 0x11+2k   | ``ENTRY_k_LIGHT`` | RW     | LC 7:0, LM 15:8, drop code 27:16                       | 0          |
+-----------+-------------------+--------+--------------------------------------------------------+------------+

Entries run from ``k = 0`` to 11 (0x10 to 0x27). Entry words at and above
``N_COMB`` read as zero and ignore writes. Addresses 0x03, 0x0A to 0x0F and
0x28 to 0xFF read as zero and ignore writes. Reads of staging registers return
the staging copy. The working copy is not readable. It resets to the same
values.

Requests that meet
------------------

+---------------------------------------------+-----------------------------------------------------------+
| Case                                        | Outcome                                                   |
+=============================================+===========================================================+
| Staging write while ``APPLY_PENDING``       | Ignored, ``STAGING_LOCKED`` set, the access completes.    |
|                                             | Entry words at and above ``N_COMB`` are not staging       |
|                                             | registers and set nothing                                 |
+---------------------------------------------+-----------------------------------------------------------+
| ``APPLY`` while ``APPLY_PENDING``           | No effect                                                 |
+---------------------------------------------+-----------------------------------------------------------+
| ``APPLY`` with no page running              | Copied on the ``pix_clk`` cycle after it is made, once    |
|                                             | the pipeline is empty                                     |
+---------------------------------------------+-----------------------------------------------------------+
| ``APPLY`` during a page                     | Copied when the next ``sof`` pixel reaches the loop, with |
|                                             | every earlier pixel gone; that ``sof`` page uses it whole |
+---------------------------------------------+-----------------------------------------------------------+
| ``APPLY`` while a ``sof`` pixel arrives     | The ``sof`` page uses the old table and the apply waits   |
|                                             | for the next ``sof``, or it uses the new table and the    |
|                                             | apply is done. An apply is copied once                    |
+---------------------------------------------+-----------------------------------------------------------+
| ``ENABLE`` cleared during a page            | Input stops, accepted pixels are sent, the page ends;     |
|                                             | a pending apply is then copied. A pixel taken on the      |
|                                             | ``pix_clk`` edge after the write belongs to the page and  |
|                                             | is coded with its table before the copy                   |
+---------------------------------------------+-----------------------------------------------------------+
| ``ENABLE`` set again                        | Accepted pixels are dropped until the next ``sof``        |
+---------------------------------------------+-----------------------------------------------------------+
| ``FLAG_ERROR`` write-one in the same cycle  | The new error wins; the bit stays set                     |
| as a new flag error                         |                                                           |
+---------------------------------------------+-----------------------------------------------------------+
| Input flags against the count               | The count wins, ``FLAG_ERROR`` is set                     |
+---------------------------------------------+-----------------------------------------------------------+
| Access during a pixel reset                 | Not acknowledged; made after the reset ends               |
+---------------------------------------------+-----------------------------------------------------------+
| Access during a cfg reset                   | Not acknowledged; a transfer already passed to the pixel  |
|                                             | side is done whole or not at all                          |
+---------------------------------------------+-----------------------------------------------------------+
| Access held through a cfg reset, in A       | Issued again as new when the bridge leaves the reset, so  |
|                                             | an access that the pixel side made before the reset is    |
|                                             | made twice (DR18). Acknowledged after the reset           |
+---------------------------------------------+-----------------------------------------------------------+
| Access held through a cfg reset, in B       | As in A (DR18)                                            |
+---------------------------------------------+-----------------------------------------------------------+
| Access held through a cfg reset, in the     | As in A (DR18)                                            |
| 130 MHz grade                               |                                                           |
+---------------------------------------------+-----------------------------------------------------------+
| Access held through a cfg reset, in C       | Made once and acknowledged after the reset, wherever the  |
|                                             | reset falls                                               |
+---------------------------------------------+-----------------------------------------------------------+
| Request raised during a cfg reset or until  | A new access, made once and acknowledged after the reset  |
| the second ``cfg_clk`` edge after it rises  |                                                           |
+---------------------------------------------+-----------------------------------------------------------+
| Request lowered in a cfg reset before its   | The withdrawn access is made at most once, and the new    |
| acknowledge, then raised again              | one once                                                  |
+---------------------------------------------+-----------------------------------------------------------+
| Pixel reset in mid-traffic                  | Codes in flight are lost; ``drop_out_valid`` and          |
|                                             | ``pix_in_ready`` fall with the reset                      |
+---------------------------------------------+-----------------------------------------------------------+
