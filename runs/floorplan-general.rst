Floorplan scripts for any number of columns
===========================================

The macro placement, the floorplan check, the grid's macro straps and the
loop fence assumed A's eight 512x64 SRAMs in four columns. D has four
1024x64 SRAMs in two columns, so the scripts now take what they need from
D's or A's own settings (design review, DR27):

- the macro placement and the floorplan check read the number of columns
  (``MACRO_COLUMNS``) and find the banks by name in the macro list; the
  western half of the columns stands flush with the west core edge and the
  eastern half with the east one, and the check derives the gaps, the
  channel and the blockages from the same split;
- the grid's macro pattern follows ``MACRO_MASTER``;
- the loop fence spans the band between the strips (``LOOP_SPAN = band``,
  A) or the whole height of the channel (``channel``, D);
- the north and south pins can be held to the middle of a wide channel
  (``PIN_SPAN``, unset for A);
- the cells that launch the half-cycle bank inputs can get a region of
  their own at the core's middle across the band (``CONTROLLER_CLUSTER``
  and ``CONTROLLER_DENSITY``, unset for A), which the loop's region then
  leaves out.

Rebuild ``fp-general-1`` (commit of this record, before any run of D was
judged): A's flow from its macro stage and the grade's from its floorplan
were run again with the new scripts, then B's and C's ECOs on them. The
final DEFs came out byte for byte as released:

+-----------+--------------------------+
| Level     | ``6_final.def`` sha256   |
+===========+==========================+
| A         | ``e54eca160c16bcf3...``  |
+-----------+--------------------------+
| B         | ``0f943ec6751e9f4c...``  |
+-----------+--------------------------+
| C         | ``07e316c1a0914af2...``  |
+-----------+--------------------------+
| 130 MHz   | ``a45cb30230c94a71...``  |
+-----------+--------------------------+

B's and C's ECO stages rerun on the content of their inputs, and since A's
database came out unchanged they only wrote their GDS again. The floorplan
check still passes on A and on the grade. It was seen to fail on bad
settings: on D's placed layout with ``MACRO_COLUMNS = 4`` (four macros
found, eight expected, and the missing gap blockages) and with a pin span
of 100 um (70 misses, the pixel pins outside it). The macro placement, run
by mistake on A with ``MACRO_COLUMNS = 2``, stopped on the first macro whose
bank lies beyond two columns.

Rebuild ``fp-general-2`` (after the controller's region was added for D's
second pass, ``d-2``): A's and the grade's flows from global placement, and
B's and C's ECOs on them, gave the same four hashes again. The same four hashes came out once more after the
two regions' code was folded into one procedure, and D's placed DEF stayed
as it was.
