Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner for setup and at the worse of the two corners for hold, in ns.
"Estimated" figures come from placement parasitics, before the clock tree.
A "+" after a commit marks stage scripts that were not committed yet at the
time of the run. Rows from ``route-4`` on give sign-off's own figures. Each
run that decided something has a record of its own beside this table, under
its name (``place-1``, ``route-1`` to ``route-4``, ``route-6``,
``signoff-1``, ``signoff-3`` and ``signoff-4``). ``signoff.csv`` is written by ``signoff run
--record`` and holds the figures of ``route-7``, which ``rebuild-1``
reproduced.

+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| Run                   | Commit  | Stage reached        | WNS    | TNS   | Hold   | Overflow | DRC | Cell area   |
|                       |         |                      |        |       |        |          |     | (um2)       |
+=======================+=========+======================+========+=======+========+==========+=====+=============+
| ``synth-n10``         | 89372e7 | synthesis            | -1.277 |       |        |          |     | 535,287     |
|                       |         | (wire-load estimate) |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``place-1``           | 89372e7 | detailed placement   | +1.025 | 0.000 | +0.112 |          |     | 657,940     |
|                       |         | (estimated)          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-0``           | aee70d7+| global route, stopped| +0.425 | 0.000 | +0.061 | 23,868   |     | 699,424     |
|                       |         | (estimated)          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-1``           | aee70d7+| detailed route       | +0.600 | 0.000 | +0.067 | 0        | 8640| 702,117     |
|                       |         | (estimated)          |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-2``           | aee70d7+| final, extracted     | +0.523 | 0.000 | +0.059 | 0        | 0   | 702,144     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-3``           | aee70d7+| final, extracted     | +0.043 | 0.000 | +0.068 | 0        | 0   | 702,537     |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-4``           | aee70d7+| final, quick         | +0.447 | 0.000 | +0.056 | 0        | 0   | 678,899     |
|                       |         | sign-off             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-5``           | aee70d7+| whole sign-off       | +0.633 | 0.000 | +0.048 | 0        | 0   | 683,149     |
|                       |         | (``signoff-1``)      |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-6``           | aee70d7+| final, quick         | +0.754 | 0.000 | +0.061 | 0        | 0   | 681,115     |
|                       |         | sign-off             |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``route-7``           | aee70d7+| whole sign-off       | +0.691 | 0.000 | +0.059 | 0        | 0   | 680,640     |
|                       |         | (``signoff-2``,      |        |       |        |          |     |             |
|                       |         | recorded)            |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``rebuild-1``         | 0451fc9 | whole sign-off       | +0.691 | 0.000 | +0.059 | 0        | 0   | 680,640     |
|                       |         | (``signoff-3``),     |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
| ``signoff-4``         | 0db9856 | ``make signoff`` from| +0.691 | 0.000 | +0.059 | 0        | 0   | 680,640     |
|                       |         | a clean clone,       |        |       |        |          |     |             |
|                       |         | SIGNOFF PASS         |        |       |        |          |     |             |
+-----------------------+---------+----------------------+--------+-------+--------+----------+-----+-------------+
