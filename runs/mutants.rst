Mutant survivors on the frozen RTL
==================================

The mutant check passes on the frozen RTL with 28 of 30 mutants caught over
all modules and 18 of 20 in control logic. Each survivor was built and driven
directly to find a port sequence that shows it. A second draw (``--seed 7``)
was run to see whether the bench was tuned to the main draw.

Bench additions
---------------

The seed 7 draw left five survivors, and three of them were real gaps in the
bench. Three runs gained stimulus, with expectations from the reference model.

================ ==================================================================== ========================
Run              Addition                                                             Mutant it catches
================ ==================================================================== ========================
``registers``    every read-write and parse table register read again after the      SA command way
                 first pass, since a read must leave the register unchanged
``sustained``    SA entries in all four ways, and an SA read command every 128        way 2 RAM on the wrong
                 frames, on way 2 and another way in turn, between two lookups        clock edge
``resets``       12 core resets, each in a different cycle around the departure of   lost reset of
                 a hit MACsec frame and a plaintext frame                             ``cry_cipher``
================ ==================================================================== ========================

=================== ============= ============= =============================
Draw                All modules   Control       Survivors
=================== ============= ============= =============================
main                28 of 30      18 of 20      18, 24, 102, 107
seed 7, before      27 of 30      18 of 20      8, 13, 22, 90, 102
seed 7, after       29 of 30      19 of 20      8, 90
=================== ============= ============= =============================

The bench still runs 12 runs, in 3.9 s of simulation together, and the
workload figure is unchanged at 204.02 Gb/s.

Survivors left
--------------

No test within the interface document shows these six, and none is proved
equivalent. Each is listed as a weakness of the bench.

- Main 18, ``prs_inner_lane`` ``in_err`` with ``~pt_sop`` stuck at 1. It
  differs only on a beat that carries both ``sop`` and ``eop`` after a gapped
  frame, which is a frame of 32 bytes or less. The interface document sets the
  minimum frame at 33 bytes. A 32-byte probe frame showed the mutant on
  ``cls_err``, and 33- and 64-byte frames did not.
- Main 24, step 2's beat select with the case item for 0 stuck at 1. It
  changes only the default arm, where a field at byte 96 or beyond reads beat 0
  in place of zeros. Every header whose field lies there already takes the
  window exception, and its extracted bytes reach nothing that leaves the
  block.
- Main 102, the SA table's ``access_way`` load with its condition inverted.
  The way register changes only when the registers issue a command, which
  needs ``sa_command_valid`` low, while the SA table issues only with it high.
  The original and the mutant therefore load the same way.
- Main 107, ``acknowledge_error`` with ``start`` inverted. It differs only in
  the first cycle after ``start``, which ``clk_axi`` never samples, since an
  access starts one core cycle after an AXI edge.
- Seed 7 8, the input stage's byte limit. It differs only on a beat other than
  the last with ``bytes`` below 32, which the beat format forbids.
- Seed 7 90, the refusal of a misaligned write. The write is refused with
  SLVERR either way, and only the response's latency changes, which the
  interface document leaves open.
