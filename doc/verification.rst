Verification
============

The top-level testbench (``tb/regulus_ht_tb.sv``) drives the ports of
``regulus_ht`` from command files and checks every drop code and its flags
against vectors that the reference model writes (``model/gen_cases.py`` into
``tests/cases/``). The model follows the specification bit for bit, and
``model/test_model.py`` holds it to the worked example and to hand-computed
rounding, clamp, tie and apply cases. The bench was written from the
specification, not from the RTL.

Runs
----

Each run is one entry of the bench's ``plusargs`` in ``design.json``. All ten
take about two seconds together in Verilator.

+-----------------------+--------------------------------------------------------------+-------------------+
| Run                   | What it drives and checks                                    | Review cases      |
+=======================+==============================================================+===================+
| ``workload``          | four full 2,048-pixel lines and a page start, input always   |                   |
|                       | valid and output always ready; prints                        |                   |
|                       | ``FIGURE cycles_per_pixel`` (3.000)                          |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``stalls`` (2 seeds)  | random back-pressure on both streams, lines of 1, 2, 3, 5,   |                   |
|                       | 37, 600 and 2,048 pixels, odd and even line counts, a        |                   |
|                       | ``sof`` in mid-line                                          |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_pix``         | a pixel reset in mid-line, one with a held ``sof`` pixel and | DR3               |
|                       | the output stalled, one idle; an access in the first cycle   |                   |
|                       | after each; dropping until ``sof``                           |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_cfg``         | cfg resets in mid-traffic and mid-access; halftoning goes on |                   |
|                       | unchanged; an access in the first cycle after each           |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``regs``              | every register, reset values, write-one-to-clear bits,       | DR5               |
|                       | ``N_COMB``, entries above ``N_COMB``, every refused apply    |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``pages``             | back-to-back pages with odd and even line counts and extreme | DR1               |
|                       | errors, a ``sof`` in mid-line                                |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``apply``             | table and line length (2,048 to 1 and back) changed between  | DR2, DR11, DR12   |
|                       | back-to-back pages, the staging lock, an apply while         |                   |
|                       | disabled after a job, dropping after a new enable            |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``reset_race``        | a pixel reset swept in 1 ns steps over a whole register      | DR4, DR10         |
|                       | write; ``reg_ack`` may rise only on the first two            |                   |
|                       | ``cfg_clk`` edges of the reset, and the write must be made   |                   |
|                       | again whenever it was not acknowledged before the reset      |                   |
+-----------------------+--------------------------------------------------------------+-------------------+
| ``flags``             | input flags against the count, ``FLAG_ERROR``                |                   |
+-----------------------+--------------------------------------------------------------+-------------------+

Every run also checks the stream rules (``drop_out_valid`` held with stable
data until taken, nothing accepted or offered in a pixel reset or before the
block is enabled), ``reg_ack`` against both resets, and ``reg_rdata`` at zero
while ``reg_ack`` is low.

Results
-------

Sign-off's function checks, run on commit c2f4669 with the bench as it is now:

+-------------------------+--------------------------------------------+
| Check                   | Result                                     |
+=========================+============================================+
| bench                   | 10 of 10 runs pass                         |
+-------------------------+--------------------------------------------+
| coverage                | 100% of 495 lines, 100% of 219 branches    |
+-------------------------+--------------------------------------------+
| mutants, all modules    | 28 of 30 caught (1 proved equivalent,      |
|                         | 3 set aside)                               |
+-------------------------+--------------------------------------------+
| mutants, control logic  | 17 of 20 caught                            |
+-------------------------+--------------------------------------------+

The surviving mutants were each worked through by hand, looking for a test
that would show them. None was found, for the reasons below, and no run was
made to confirm these arguments.

* ``u_input_stage.skid_count`` never reset. Every other register of the input
  stage is held in reset while the count still steps, and the pixel reset
  lasts at least two clock edges after its release. The head of a reset skid
  is always loaded into the loop on each of those edges, so the count has
  drained to zero when the reset ends.
* ``!ack`` stuck at 1 in ``u_regs.start``. The register file then repeats an
  access while the synchronized request stays high, for about 60 ns. Every
  repeat falls before ``reg_ack`` rises, inside the access window where the
  interface leaves the order free, and every access is idempotent.
* A bank's ``enable_pin`` never reset. The register loads the bank request,
  which is held low by the reset, on the first falling edge of the reset.
* ``u_pix_reset_sync.stage1`` never reset. The pixel domain then leaves reset
  one clock earlier. No access or pixel reaches it that early, because the
  block must first be enabled through the register port.
* ``!select_phase`` stuck at 1 in ``loop_start``. The base sum of the next
  pixel is never ready while the previous one is in L3, so the term is
  redundant.

Known weaknesses
----------------

* The bench cannot see the copy instant or the held ``sof`` pixel inside the
  design, and judges both through the codes and flags alone.
* Not checked: that ``pix_in_ready`` does not depend on ``pix_in_valid``, the
  length of an access, a flag error in the same cycle as its write-one clear,
  and ``scan_out`` (the chains are checked by the scan shift simulation).
* The reset race sweeps only writes, to one register.
* An acknowledge that rises on the first two ``cfg_clk`` edges of a pixel
  reset reports a write that the reset then clears. The interface states this
  window. It cannot be closed while every bridge output changes on
  ``cfg_clk`` (DR10).
* The vectors are written for every ``N_COMB`` from 8 to 12 and take 2.9 MB.
