Checks of our own on the placed and routed layouts
===================================================

Sign-off does not trace the scan chains, look for unknown outputs after reset,
count hold buffers, estimate the B ECO or report utilization on the plan's
basis, so ``scripts/checks.mk`` and ``tools/sim.mk`` give five targets for
them, and a sixth holds the sign-off configuration's power sources to the
layout. ``make checks`` runs all six. Each takes its netlist or DEF as a variable, and ``CHECK_LAYOUT`` (a path
without its suffix, ``build/flow/6_final`` by default) sets them all.

+-----------------+--------------------------------------------------------------+-------------------------------+
| Target          | What it does                                                 | Fails when                    |
+=================+==============================================================+===============================+
| ``scan-sim``    | Shifts zeros, a walking one and a pseudo-random word through | a bit comes out wrong, late,  |
|                 | all four chains of the netlist at once, in shift mode, with  | early or unknown              |
|                 | the kit's cell models, and compares every bit at             |                               |
|                 | ``scan_out``. Chain lengths come from the scan stage's log   |                               |
|                 | and must add up to the netlist's scan flops.                 |                               |
+-----------------+--------------------------------------------------------------+-------------------------------+
| ``xcheck``      | Four-state RTL simulation from both resets, then each reset  | a one-bit output is X or Z    |
|                 | alone. Every one-bit output is sampled on each clock's       | after the first reset         |
|                 | falling edge, and unknown data outputs are noted.            |                               |
+-----------------+--------------------------------------------------------------+-------------------------------+
| ``hold-share``  | Area of hold repair over standard-cell area (fill and decap  | the share is above 8%         |
|                 | aside). Hold cells are the instances named ``hold<N>``,      |                               |
|                 | which is how the resizer names them, and every               |                               |
|                 | ``sg13g2_dlygate*`` cell, since synthesis uses none.         |                               |
+-----------------+--------------------------------------------------------------+-------------------------------+
| ``b-readiness`` | One timing session per mode (func and shift) at the slow and | the estimate is above 1,000   |
|                 | fast corners. It counts hold endpoints below 20 ps of slack  | cells, or parasitics are      |
|                 | and nets whose worst transition at slow lies between 1.0 and | missing                       |
|                 | 1.5 ns. The estimate is one cell for each endpoint, counted  |                               |
|                 | once over corners and modes, and one for each net.           |                               |
+-----------------+--------------------------------------------------------------+-------------------------------+
| ``utilization`` | The plan's figure on the global-placement DEF, held to 53%   | the plan's figure misses      |
|                 | within 2 points by the floorplan check's own code, and the   | 53 +- 2%                      |
|                 | figure of the final layout, which sign-off reports.          |                               |
+-----------------+--------------------------------------------------------------+-------------------------------+
| ``power-check`` | Writes the crossings of the chip's assumed TopMetal2 straps  | the configuration's points    |
|                 | with the block's TopMetal1 straps from the final DEF, as     | differ from the DEF's         |
|                 | ``scripts/power_sources.py`` does for ``power-sources``, and |                               |
|                 | compares them with the sign-off configuration's [power]      |                               |
|                 | sources.                                                     |                               |
+-----------------+--------------------------------------------------------------+-------------------------------+

We include B's shift mode in the readiness count because B raises hold
uncertainty in every mode, and scan paths are the shortest in the design. Each
mode's counts are printed on their own line, so the functional figure alone
can still be read.

Results on rebuild-2
--------------------

``rebuild-2`` is the layout of commit 72ccaa4 (DEF sha256 e54eca16...), whose
clock tree balances the gated branches (Runs, clock-skew). ``make checks``
ran on it in 1 min 56 s with the scripts of that commit, which are those of
``rebuild-1``, and ``b-readiness`` ran a second time with sign-off's
parasitics of that DEF (the SPEF files in ``build/eco/a_signoff``, which the
B ECO read)::

  O="-o build/synth/regulus_ht.v -o build/flow/6_final.odb -o build/flow_b/6_final.odb"
  make checks $O CHECKS_DIR=build/h8/checks_a
  make b-readiness $O CHECKS_DIR=build/h8/checks_a_signoff \
    READINESS_PARASITICS="build/eco/a_signoff/parasitics/slow_1p08V_125C.spef build/eco/a_signoff/parasitics/fast_1p32V_m40C.spef"

All six targets passed.

+-----------------+-------------------------------------------+-------------------------------------------+
| Target          | ``rebuild-1``                             | ``rebuild-2``                             |
+=================+===========================================+===========================================+
| ``scan-sim``    | chains of 1,282, 1,282, 1,282 and 1,280   | the same                                  |
|                 | flops, 0 bits wrong                       |                                           |
+-----------------+-------------------------------------------+-------------------------------------------+
| ``xcheck``      | 6 control outputs known (RTL)             | the same                                  |
+-----------------+-------------------------------------------+-------------------------------------------+
| ``hold-share``  | 0.23%: 160 cells, 1,591 of 680,640 um2    | 0.05%: 45 cells, 327 of 679,968 um2       |
+-----------------+-------------------------------------------+-------------------------------------------+
| ``b-readiness``,| 0 hold endpoints, 20 nets, estimate 20    | 0 hold endpoints, 31 nets, estimate 31    |
| flow's          | cells                                     | cells                                     |
| parasitics      |                                           |                                           |
+-----------------+-------------------------------------------+-------------------------------------------+
| ``b-readiness``,| 0 hold endpoints, 27 nets, estimate 27    | 0 hold endpoints, 31 nets, estimate 31    |
| sign-off's      | cells (``signoff-3``)                     | cells                                     |
| parasitics      |                                           |                                           |
+-----------------+-------------------------------------------+-------------------------------------------+
| ``utilization`` | 53.6% on the plan's basis, 54.7% final    | 53.6% on the plan's basis, 54.7% final    |
|                 | (680,640 um2 of cells)                    | (679,968 um2, 6.1% more cell area)        |
+-----------------+-------------------------------------------+-------------------------------------------+
| ``power-check`` | 891 sources match                         | 891 sources match                         |
+-----------------+-------------------------------------------+-------------------------------------------+

From the runs on ``rebuild-2``::

  SCAN chain 0: 1282 flops, walking one out after 1281 strobes (expected 1281), 0 of 3879 bits wrong
  SCAN chain 3: 1280 flops, walking one out after 1279 strobes (expected 1279), 0 of 3881 bits wrong
  hold cells: 45, 326.6 um2 of 679968.2 um2 standard-cell area
  regulus_ht_func: hold endpoints below 20 ps, 0 at slow and 0 at fast; nets between 1.0 and 1.5 ns, 31
  FIGURE readiness_eco_cells 31

The hold cells are 45 ``sg13g2_buf_1``. With the balanced tree, A's own hold
repair needed far fewer cells than on ``rebuild-1``. Of the 31 nets between
the two transition limits (sign-off's parasitics), 9 drive ``SCE`` pins of
the ``scan_en`` tree, 6 of them nothing else. The worst is ``net7995`` at
1.366 ns, from the port buffer of ``pix_in_data[44]`` to the input stage.
The rest are driven by buffers and inverters of the repairs, by gates in the
distance units and the select, and by one distance-unit flop. The flow's
extraction lists a 32nd net at 1.000 ns, which the count leaves out, so both
sets of parasitics give 31, against 20 and 27 on ``rebuild-1``. The
estimate stays far below the 1,000 cells that would send A's margins back.
The B ECO on this layout (``eco-b-3``) changed 230 cells, and the record
"eco-b" compares the two.

The targets' bad inputs were not run again, since their scripts did not
change. ``b-limits`` (record "Checks of B against A") failed as it should on
``rebuild-2`` with sign-off's parasitics: 31 nets above 1.0 ns, exit 1.

Results on rebuild-1
--------------------

The layout is the one rebuilt from commit 0451fc9 (``rebuild-1`` in the run
table, whose final DEF is also that of commit 77d05dd), and the RTL is that of
commit 3fe500e. ``make checks`` ran on it in 1 min 44 s. ``b-readiness`` was
run a second time with the parasitics that the whole sign-off run
``signoff-3`` extracted, which is the basis that DR7 names.

+-----------------+------------------------------------+-------------------------------------------+--------+
| Target          | Input                              | Figures                                   | Result |
+=================+====================================+===========================================+========+
| ``scan-sim``    | final netlist                      | chains of 1,282, 1,282, 1,282 and 1,280   | pass   |
|                 |                                    | flops, 0 of 3,879 to 3,881 bits wrong     |        |
|                 |                                    | each, 5,160 shift cycles                  |        |
+-----------------+------------------------------------+-------------------------------------------+--------+
| ``xcheck``      | RTL                                | 6 control outputs known from the first    | pass   |
|                 |                                    | reset on, no data output unknown          |        |
+-----------------+------------------------------------+-------------------------------------------+--------+
| ``hold-share``  | final DEF                          | 0.23%: 160 cells, 1,591 of 680,640 um2    | pass   |
+-----------------+------------------------------------+-------------------------------------------+--------+
| ``b-readiness`` | final DEF, the flow's extracted    | 0 hold endpoints in either mode or        | pass   |
|                 | parasitics                         | corner, 20 nets between 1.0 and 1.5 ns,   |        |
|                 |                                    | estimate 20 cells                         |        |
+-----------------+------------------------------------+-------------------------------------------+--------+
| ``b-readiness`` | final DEF, parasitics of           | 0 hold endpoints, 27 nets between 1.0 and | pass   |
|                 | ``signoff-3``                      | 1.5 ns, estimate 27 cells                 |        |
+-----------------+------------------------------------+-------------------------------------------+--------+
| ``utilization`` | global placement and final DEF     | 53.6% on the plan's basis (641,080 um2 of | pass   |
|                 |                                    | cells), 54.7% final (680,640 um2, 6.2%    |        |
|                 |                                    | more cell area)                           |        |
+-----------------+------------------------------------+-------------------------------------------+--------+
| ``power-check`` | final DEF and the sign-off         | 891 sources (441 VDD, 450 VSS) match      | pass   |
|                 | configuration                      |                                           |        |
+-----------------+------------------------------------+-------------------------------------------+--------+

From the runs on the final layout::

  SCAN chain 0: 1282 flops, walking one out after 1281 strobes (expected 1281), 0 of 3879 bits wrong
  SCAN chain 3: 1280 flops, walking one out after 1279 strobes (expected 1279), 0 of 3881 bits wrong
  hold cells: 160, 1591.2 um2 of 680639.5 um2 standard-cell area
  regulus_ht_func: hold endpoints below 20 ps, 0 at slow and 0 at fast; nets between 1.0 and 1.5 ns, 27
  FIGURE readiness_eco_cells 27

A chain headed by falling-edge flops gives its walking one out one strobe
before its length, because those flops take ``scan_in`` in the same tester
cycle. All four chains are headed so, and the bench expects it.

The hold cells are 109 buffers and 51 delay cells. The repair keeps 60 ps of
hold margin, which is why no endpoint reads below 20 ps. Of the nets between
the two transition limits, 6 of the 20 (7 of the 27 with the sign-off
parasitics) are leaves of the ``scan_en`` tree on ``SCE`` pins, the worst
at 1.298 ns on one bank register; the rest are driven by buffers of setup
repair and by gates in the select and the distance units. The estimate of 27
cells is far below the 1,000 that would send A's margins back. The sign-off
parasitics read 7 more nets than the flow's, which scale one nominal
extraction by 12% for each corner.

On an earlier routed layout, made while the stage scripts were not yet
committed, the same checks passed with 470 hold cells (0.80%) and 13 nets
between the limits.

Bad inputs
----------

Each target was run once on an input made to fail, in ``build/``, and failed as
expected.

+-----------------+-----------------------------------------------------------+-------------------------------------------+
| Target          | Bad input                                                 | Outcome                                   |
+=================+===========================================================+===========================================+
| ``scan-sim``    | placed netlist with the scan input of one flop of chain 1 | chain 1 gives no walking one out and 645  |
|                 | tied to 0                                                 | bits wrong, exit 1                        |
+-----------------+-----------------------------------------------------------+-------------------------------------------+
| ``scan-sim``    | placed netlist with the ``scan_out[0]`` and               | chains 0 and 3 wrong by two cycles and in |
|                 | ``scan_out[3]`` drivers swapped                           | 559 and 561 bits, exit 1                  |
+-----------------+-----------------------------------------------------------+-------------------------------------------+
| ``xcheck``      | RTL copy whose output stage no longer resets its head     | ``drop_out_sol``, ``eol`` and ``sof``     |
|                 | entry                                                     | unknown from the first sample, exit 1     |
+-----------------+-----------------------------------------------------------+-------------------------------------------+
| ``hold-share``  | placed layout after a hold repair with 1 ns of margin     | 28.41% (16,587 cells), exit 1             |
+-----------------+-----------------------------------------------------------+-------------------------------------------+
| ``b-readiness`` | placed layout with shift constraints whose hold           | 2,747 endpoints at fast, estimate 2,773   |
|                 | uncertainty is 0.25 ns                                    | cells, exit 1                             |
+-----------------+-----------------------------------------------------------+-------------------------------------------+
| ``utilization`` | the layout of the 1 ns hold repair given as the plan's    | 61.7% against 53 +- 2%, exit 1            |
|                 | basis                                                     |                                           |
+-----------------+-----------------------------------------------------------+-------------------------------------------+

``power-check`` was run once on a copy of the configuration with one VDD
point moved from y = 50.0 to 51.0 um, and failed as expected ("the [power]
sources ... differ", exit 1).

Not yet run
-----------

* ``xcheck`` on a netlist is possible (``XCHECK_FILES``) and passed on the
  repair stage's netlist of an earlier layout, but the target runs on the RTL
  by default.
