Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner for setup and at the worse of the two corners for hold, in ns.
"Estimated" figures come from placement parasitics, before the clock tree.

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
