Proof of the moved loop registers
=================================

The loop keeps two register boundaries away from the first stage split of
the plan (Regulus-HT plan and specification, section "The loop"). Both moved
registers reset to zero.

+-----------------------+-----------------------------------------+-------------------------------------------+
| Module                | First split                             | As built                                  |
+=======================+=========================================+===========================================+
| ``rht_distance_unit`` | L2 holds a carry-save pair, and the     | L2 holds ``D_k`` (``distance``, 19 bits)  |
|                       | final add to ``D_k`` follows it in L3   |                                           |
+-----------------------+-----------------------------------------+-------------------------------------------+
| ``rht_select``        | L1 picks the winner's candidate from    | ``winner_candidate`` (54 bits) takes the  |
|                       | the unit candidates with the registered | pick at the end of L3                     |
|                       | one-hot ``winner``                      |                                           |
+-----------------------+-----------------------------------------+-------------------------------------------+

We proved from reset that each gives the same outputs as the first split.
``make proof-retime`` runs the whole proof on at most four threads. It took
5 min 42 s and 5 min 1 s in two runs, and the table below gives the second.

Reference designs
-----------------

The first split is written out in ``proof/`` as its own modules, which are
copies of the RTL except at the moved boundary.

* ``rht_distance_unit_split`` reduces the six squares with three levels of
  3:2 compressors into ``distance_sum`` and ``distance_carry``, registers the
  pair in L2 and adds it after the registers.
* ``rht_select_split`` has no ``winner_candidate`` register. Its L1 ANDs each
  unit's candidate with its ``winner`` bit and ORs the results.

Distance unit
-------------

The equivalence checker compared the two units from reset, with ``rst_n``
asserted for the first clock tick, registers free to differ (148 flip-flops in
the split against 129), and all 127 output bits compared at every tick after
the reset. ``scan_en`` and every other input are free. The checker's claim
names no depth bound, and its certificate was accepted by its own proof
checker.

The checker reads one side as a word-level reference and the other as a gate
netlist. We therefore run it both ways. The split is the reference against a
Yosys elaboration of the built unit (``proc``, ``flatten``, ``techmap``, no
optimization), and then the built unit is the reference against the
elaborated split. Each design is read once by each reader.

The square terms are the same logic on both sides, because the
``difference`` registers pair one to one and feed identical squares. Only the
carry-save tree and its final add differ, so no special miter was needed.

Select
------

The built ``winner_candidate`` equals the split's pick only outside L3. At
the end of L2 the units reload their candidates while ``winner`` still holds
the previous pixel's winner, so the split's pick reads new candidates against
the old winner during L3. The select's ``corrected`` port therefore differs in
every L3 cycle. No unit loads it then (a unit loads ``corrected`` only when
``loop_start`` is high), so the loop's outputs are unchanged. For the same
reason a miter of the select alone with free candidate inputs fails. The
equivalence checker found no relation between the registers of the two sides
and gave no answer (see below).

We prove the select with a boundary miter in the model checker (SymbiYosys,
ABC's PDR engine, unbounded). ``rht_select_boundary`` and
``rht_select_boundary_split`` each hold the select and a stand-in for its
distance units:

* a register bank that loads the candidates from free inputs when
  ``square_load`` is high and resets to zero, as the unit's ``candidate``
  register does
* a register that loads ``corrected`` when ``loop_start`` is high, the
  moment at which every unit takes it
* free inputs for ``differences`` and ``distances``

``rht_select_boundary_check`` compares ``loop_start``, ``square_load``,
``line_last``, ``loop_busy``, the loaded corrected pixel and every lookup
output at each solver step after the first. Each step is half a clock period,
and ``rst_n`` is asserted over the first clock cycle and is free after it. The
select's proof (``proof/select_boundary.sby``) holds ``scan_en`` low at every
step, by an assumption in ``rht_select_boundary_check``, so its pass covers the
functional mode only. The unit proof leaves ``scan_en`` free. The clock gates
use a latch model of the library
cell (``proof/sg13g2_slgcp_1.sv``), transparent while the clock is low, with
the test enable ORed before the latch.

The stand-in is sound for three reasons.

* A built distance unit has only register outputs, reads ``corrected`` only
  when it loads ``difference`` on ``loop_start``, and changes ``candidate``
  only after ``square_load`` while ``scan_en`` is low. The stand-in allows
  every output sequence that a unit can give, and more.
* If the select outputs that drive the units (``loop_start``,
  ``square_load``, ``line_last`` and ``corrected`` when loaded) agree up to a
  cycle, the units of both sides hold the same state and give the same
  outputs in the next cycle. The boundary proof then gives equal select
  outputs in that cycle. By induction from the common reset state, the select
  with ``N_COMB`` built units gives the same outputs whichever select it
  holds.
* The unit proof lets the split units of the reference loop be replaced by
  built ones first. So the first split (split select and split units) equals
  the split select with built units, which equals the loop as built.

A cover point checks that the proof reaches the moved register in use. It
asks for a pixel without ``sof`` that starts L1 with a nonzero
``winner_candidate``, and is reached at step 7, in the fourth cycle after
reset. In that trace the first pixel passes L1 to L3, its winner's candidate
is loaded, and the next pixel takes it.

Results
-------

+-------------------------------------+----------------------+------------+----------+-------------+
| Proof                               | Method               | Depth      | Run time | Result      |
+=====================================+======================+============+==========+=============+
| Distance unit, split as reference   | equivalence checker  | unbounded  | 69 s     | equivalent  |
+-------------------------------------+----------------------+------------+----------+-------------+
| Distance unit, built as reference   | equivalence checker  | unbounded  | 47 s     | equivalent  |
+-------------------------------------+----------------------+------------+----------+-------------+
| Select boundary, ``N_COMB`` = 10,   | PDR                  | unbounded  | 181 s    | pass        |
| ``scan_en`` low                     |                      |            |          |             |
+-------------------------------------+----------------------+------------+----------+-------------+
| Select boundary cover               | SMT, Yices           | step 7     | 1 s      | reached     |
+-------------------------------------+----------------------+------------+----------+-------------+
| Select boundary, ``N_COMB`` = 8     | PDR, run by hand     | unbounded  | 121 s    | pass        |
+-------------------------------------+----------------------+------------+----------+-------------+
| Select boundary, ``N_COMB`` = 12    | PDR, run by hand     | unbounded  | 403 s    | pass        |
+-------------------------------------+----------------------+------------+----------+-------------+

From the model checker's log at ``N_COMB`` = 10::

   engine_0: Property proved.  Time =   179.16 sec
   summary: engine_0 (abc pdr) returned PASS
   summary:   reached cover statement rht_select_boundary_check._witness_.check_1472 at rht_select_boundary_check.sv:137.5-137.97 step 7

Wrong reset values
------------------

Each change was made once in a scratch copy of the repository and run with
``make proof-retime``, except the stale pick, which was run with the model
checker alone. None of them is committed.

+-----------------------------------------+---------------------------------------------------------------+
| Change                                  | Result                                                        |
+=========================================+===============================================================+
| ``distance`` resets to 1                | not equivalent after 1.1 s, ``distance[0]`` differs in a      |
|                                         | three-tick witness, and make stops with an error              |
+-----------------------------------------+---------------------------------------------------------------+
| ``winner_candidate`` resets to 1        | PDR fails after 5 s at step 4. The first pixel after reset    |
|                                         | has no ``sof``, takes 1 into its C feedback, and the loaded   |
|                                         | corrected C value differs. make stops with an error           |
+-----------------------------------------+---------------------------------------------------------------+
| ``winner_candidate`` loaded from        | PDR fails after 54 s at step 12, at the second pixel          |
| ``winner`` instead of ``winner_next``   |                                                               |
+-----------------------------------------+---------------------------------------------------------------+

The wrong candidate reset fails at the first pixel. The stale pick needs a
second pixel, which shows that the proof follows a pixel's feedback into the
next one.

Quiet period in simulation
--------------------------

The select proof rests on a quiet period. The built ``winner_candidate``
differs from the first split's pick only in L3, and no unit loads the
corrected pixel then, because ``loop_start`` is never high in L3. The select
holds this by the ``!select_phase`` term of ``loop_start``, and the input stage
holds it too by never offering a base sum in L3, which makes that term
redundant (sign-off's mutant 109 removes it, and the record "mutants: the five
survivors of sign-off's mutant check" proves the change unobservable).

``tb/rht_select_checks.sv`` binds three assertions into ``rht_select``:

* no ``loop_start`` while ``select_phase`` is high
* no ``base_valid`` while ``select_phase`` is high
* whenever ``loop_start`` is high, ``winner_candidate`` equals the split's
  pick, the AND-OR of the units' ``candidate`` registers with the registered
  ``winner``

They are off in reset and while ``scan_en`` is high, as the proof is. The
bench does not reach inside the design, since sign-off runs it on netlists
too, so the checks are bound in only by ``make select-checks``. That target
runs ``workload``, ``stalls`` with seeds 5 and 23, ``pages``, ``apply`` and
``reset_pix`` with them in the simulator, in four states, and every run passed
in about 7 s together, on commit 86255ee with the bench of the mutant record.

``make broken-copies`` shows that the checks fail. Each copy is patched from
``tests/mutants/`` and runs ``workload``:

+-----------------------------------------+---------------------------------------------------------------+
| Copy                                    | First message                                                 |
+=========================================+===============================================================+
| ``select_stale_pick.patch``: the        | ``R2: the moved candidate register differs from the split's   |
| candidate register loads the pick of    | pick as a pixel starts``, before the bench's first wrong code |
| ``winner`` instead of ``winner_next``   |                                                               |
+-----------------------------------------+---------------------------------------------------------------+
| ``loop_start_in_l3.patch``: no          | ``R2: a pixel started while the one before was in L3`` and    |
| ``!select_phase`` term in               | ``R2: a base sum was offered while a pixel was in L3`` in the |
| ``loop_start``, and ``base_load`` no    | same cycle                                                    |
| longer waits for ``!square_busy``       |                                                               |
+-----------------------------------------+---------------------------------------------------------------+

Runs that gave no answer
------------------------

* The whole loop (the select with ten units, each side its own split) in the
  equivalence checker, from reset: no answer after 22 min 27 s on four
  threads. It found no relation between the registers of the two sides. The
  two wrappers of that run were not kept.
* The select boundary miter in the equivalence checker: no answer after
  16 min 18 s. The 54 bits of ``winner_candidate`` kept no partner.
* The select boundary miter as an SMT bounded check (Yices): step 12, six
  clock cycles, took 7 min, and the run was stopped. PDR replaced it.

Not covered
-----------

* Scan shift in the select proof and in the select checks. Both hold
  ``scan_en`` low. With it high every gate is open and the units reload their
  candidates every cycle, so the two splits can differ. That is expected,
  because shift replaces the register contents through the chains, and it was
  not run. The unit proof leaves ``scan_en`` free.
* ``make proof-retime`` proves the select at ``N_COMB`` = 10 only. The other
  legal values were run once by hand, as listed above.
* The select proof relies on the stand-in argument above. The loop with ten
  units on both sides was not proved in one run.
* The model checker's clock gate is a hand-written model of the library
  cell. The equivalence checker reads the cell from the Liberty file.
* The netlist is not part of this proof. Synthesis and layout are proved
  against the RTL by the design's equivalence run.
