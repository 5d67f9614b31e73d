Mutant survivors on the frozen RTL
==================================

The mutant check passes on the frozen RTL with 28 of 30 mutants caught over
all modules and 18 of 20 in control logic. Each survivor was built and driven
directly to find a port sequence that shows it. A second draw (``--seed 7``)
was run to see whether the bench was tuned to the main draw. The four
survivors of the main draw, and survivor 8 of the second, are proved
equivalent to the frozen RTL at the ports under the rules of the interface
document. Survivor 90 of the second draw changes only how soon a misaligned
write is answered, which the interface document leaves free, and is proved
equivalent at the level of register accesses.

Bench additions
---------------

The seed 7 draw left five survivors, and three of them were real gaps in the
bench. Three runs gained stimulus, with expectations from the reference model.

================ ====================================================================== ========================
Run              Addition                                                               Mutant it catches
================ ====================================================================== ========================
``registers``    every read-write and parse table register read again after the         SA command way
                 first pass, since a read must leave the register unchanged
``sustained``    SA entries in all four ways, and an SA read command every 128          way 2 RAM on the wrong
                 frames, on way 2 and another way in turn, between two lookups          clock edge
``resets``       12 core resets, each in a different cycle around the departure of      lost reset of
                 a hit MACsec frame and a plaintext frame                               ``cry_cipher``
================ ====================================================================== ========================

=================== ============= ============= =============================
Draw                All modules   Control       Survivors
=================== ============= ============= =============================
main                28 of 30      18 of 20      18, 24, 102, 107
seed 7, before      27 of 30      18 of 20      8, 13, 22, 90, 102
seed 7, after       29 of 30      19 of 20      8, 90
=================== ============= ============= =============================

The bench still runs 12 runs, in 3.9 s of simulation together, and the
workload figure is unchanged at 204.02 Gb/s.

Proofs at the ports
-------------------

``tests/formal/mutant_proofs.py`` proves each survivor with SymbiYosys. It
reads the frozen RTL with ``read_slang``, writes a copy of the one source file
that the mutant changes with the mutation applied, and builds a miter whose
inputs are driven only by sequences that the interface document allows. Each
mutation is the one that ``signoff run`` made. Its ``mutants.csv`` names the
source line and the change, and its ``mutated.v`` shows the one cell that the
mutant inverts or ties, which was traced to its expression for each survivor.
The script's ``--draw`` option compares every mutant it proves with a draw's
``mutants.csv``.

============ ============================================================ ==================================================
Survivor     Cell in ``mutated.v``                                        Edit in the proof
============ ============================================================ ==================================================
main 18      ``~pt_sop`` ORed with the select, feeding only ``in_err``    ``~pt_sop`` replaced by ``1'b1``
main 24      the match for ``3'd0`` of ``lower_beat``'s selector ORed     default arm of ``lower_beat`` reads
             with the select, ``upper_beat`` having a match of its own    ``window_low[255:0]``, ``upper_beat`` unchanged
main 102     ``command_issue`` XORed into ``access_way``'s load only      ``if (!command_issue)`` around ``access_way``
main 107     ``start`` XORed into ``acknowledge_error``'s load only       ``acknowledge_error`` loads on ``!start``,
                                                                          ``acknowledge_data`` still on ``start``
seed 7 8     ``!port_eop`` ANDed low in the limit of byte 28 only         ``!port_eop`` replaced by ``1'b0`` for ``k == 28``
seed 7 90    the OR of ``axi_awaddr[1:0]`` ANDed low, feeding only        the misaligned term of ``write_refused`` replaced
             ``write_refused``                                            by ``1'b0``
============ ============================================================ ==================================================

An earlier version of the proof tied ``!port_eop`` low for all 32 bytes of seed 7
8, which is a stronger change than the mutant. It now changes byte 28 alone.

A proof takes one of four forms.

- Design. Two copies of the whole design, the original and the mutant, with
  shared inputs and every output compared in every cycle.
- Shadow. One copy of the design and beside it copies of the named
  instances, the mutated module among them, driven by the design's own
  signals. Every output of the copies is compared with that of the originals
  in every cycle. The mutant differs from the original only inside these
  instances, so equal outputs in every cycle mean equal ports.
- Tail, for main 24. Parse step 2 and everything after it up to the crypto
  engine port (step 3, the key unit, the SA table and the range marker), once
  as frozen and once with the mutated step, on shared free inputs. The ``cry_``
  outputs, the counter events, the SA command result and the SA way pins are
  compared in every cycle (``tests/formal/walk_tail.sv``,
  ``tests/formal/walk_tail_check.sv``).
- Transactions, for seed 7 90. Two copies of the AXI slave and the registers,
  the first frozen and the second with the mutant, driven by one model of the
  AXI master (``tests/formal/register_transactions.sv``). The copies are
  compared access by access, not cycle by cycle.

The SA table and delay buffer macros are cut at their pins. Every pin that
the design drives is compared between the copies, and the read data is a free
value shared by both, which covers any contents of the memories. The proof of
18 keeps bank 4 of the inner delay buffer, which holds the error bit, as the
simulation model in both copies, since the mutant writes a different word
there on idle cycles. Registers and memories start at zero in both copies, as
in the proof of ``signoff run``, and the clock gates become clock enables on
``clk_core``. The script fails when a latch or another clock is left.

The port wrapper (``tests/formal/mutant_ports.sv``) applies these rules from
the interface document.

=============== ========================================================== ===================================
Rule            Meaning at the ports                                        Section of the interface document
=============== ========================================================== ===================================
clocks          ``clk_axi`` rises with every second rising edge of         Clocks and resets
                ``clk_core``, ``clk_transit`` at any ``clk_core`` edge
resets          both resets low from power-up and changed only at          Clocks and resets
                ``clk_core`` edges, a ``rst_core_n`` pulse at least 16
                cycles and a ``rst_axi_n`` pulse at least 8 ``clk_axi``
                cycles when it meets a ``clk_axi`` edge
functional mode ``scan_en`` low                                            Test
pt_frames       a ``pt_`` beat with ``sop`` is never the last of its       Streams, Beat format
                frame, since a frame is at least 33 bytes
mac_beats       a ``mac_`` beat other than the last carries 32 bytes       Streams, Beat format
=============== ========================================================== ===================================

The first three rules apply to every proof. The wrapper also lets through
``rst_axi_n`` pulses of one ``clk_core`` cycle, which the AXI reset
synchronizer may miss. They only add input sequences, so a proof of
equivalence still holds for the legal ones.

Main 24
-------

The mutant changes only what step 2 extracts for a header whose field lies at
byte 96 or beyond, and every such header but a payload takes the window
exception, which ends the walk. A payload header reads no extracted byte. So
the walk states after step 2 differ only in fields that a frame with an
exception no longer uses, and nothing downstream uses them for such a frame.
A proof of the whole design with these facts as lemmas did not finish by
induction in over an hour, and PDR on the whole design did not finish in 20
minutes. The proof now cuts the design after parse step 1 and proves the
facts in layers on the tail.

The tail's free inputs keep three rules, and the ``24-inputs`` proof shows,
on the whole frozen design with the base rules, that the design keeps them at
step 2's inputs.

- A token reaches step 2 at most once in two cycles.
- The walk state into step 2 changes only in the cycle after a token.
- A walk state with an exception has its walk ended.

The lemmas are proved in order on the tail, each with those before it
assumed, since each holds in every reachable state. A field outside a lemma's
mask may differ only in a frame with an exception.

===== ================================================================================ ============ ========
Layer Lemma                                                                            Engine       Time
===== ================================================================================ ============ ========
1     walk state after step 2 agrees outside the extracted fields, and wholly          PDR          27 s
      without an exception
2     step 3's window agrees, and in its decode cycle its extracted fields agree       PDR          156 s
      unless its incoming state has an exception
3     walk state after step 3, as for layer 1                                          k-induction  51 s
4     descriptor and key agree as layer 1 has it, and a frame with an exception        PDR          54 s
      has neither lookup nor security header
5     both range marker stages, as for layer 4                                         PDR          27 s
6     the leaving frame's marks flag agrees, and its mark ranges whenever it is        PDR          1,022 s
      set
7     every compared output and SA way pin, with every other register pair of          k-induction  75 s
      the two chains
===== ================================================================================ ============ ========

Layer 7 also passed by PDR without the register pairs, in 1,257 s, in a
trial run. Layer 6 took 387 s in an earlier trial on the same files, so its
time varies with the machine's load.

Seed 7 90
---------

The mutant ties low the misaligned address term of ``write_refused`` in the
AXI slave. The read path has a term of its own and keeps it. A misaligned
write is then forwarded to the registers instead of being refused in the
slave. The registers decode no register at an address with bits 1:0 set, so
they write nothing and answer with an error, and the slave returns SLVERR as
before, as it does for an aligned unmapped address.

The mutant was driven directly on the ``mutated.v`` of the seed 7 draw, with
``+signoff_mutant=90`` and with no mutant on, by a directed bench that is not
kept, with 34 accesses one at a time.
They were misaligned writes to CONTROL, DEFAULT_INTERFACE, a parse table
match and action word, SA_DATA0, SA_COMMAND and COUNTER_CLEAR, each followed
by a read of what it addressed, a misaligned write with a partial strobe, an
unmapped misaligned write and read, a write offered together with a read, a
misaligned write met by a core reset and one met by an AXI reset.

=================================== ============================ ============================
Access                              Frozen RTL                   Mutant
=================================== ============================ ============================
misaligned write                    SLVERR after 2 cycles        SLVERR after 6 cycles
aligned write to a register         OKAY after 6 cycles          OKAY after 6 cycles
read after each misaligned write    the value before the write   the same
misaligned write, core reset        SLVERR                       SLVERR
misaligned write, AXI reset two     answered before the reset    dropped by the reset
``clk_axi`` cycles after the offer  acts
=================================== ============================ ============================

Cycles count ``clk_core`` cycles from the address handshake to the response
handshake, with ``bready`` held high. Every response code, all read data and
the order of the responses agree, and a misaligned write is answered two
``clk_axi`` cycles later. In the last row the mutant's write is still in
progress when the reset acts, and the slave may drop an access in progress
without a response (interface document, Clocks and resets). The interface
document fixes no response latency, so no test may tell the two apart, and no
proof cycle by cycle can hold.

The transactions form proves that nothing else differs. Its master model
works as follows, with the clock, reset and functional mode rules of the port
wrapper.

- It offers one access at a time, a write or a read, since the slave serves
  one access at a time (interface document, Register interface). Address,
  data and strobe are free, and the write address and write data are raised
  together or either one first. Each copy's valids fall when that copy takes
  them, and each copy's ``bready`` and ``rready`` are free and independent.
- It offers an access to both copies only when both have been quiet for two
  ``clk_axi`` edges, with no request or acknowledge between the slave and the
  registers, no response pending and no SA command open. The design thus
  waits longer than it must after a misaligned write. A master may always
  wait, and meanwhile the registers change only through the lane side, which
  both copies share.
- The lane side of the registers, that is the counter events and the SA
  command's completion and read result, is free in every cycle and shared by
  both copies. The lanes and the SA table answer both copies alike as long as
  the registers' outputs to them agree, which is checked in every cycle.
- An access that an AXI reset meets is not compared, since the slave may drop
  it, and the master waits for both copies to be quiet again.

The checker fails in these cases.

================ ===================================================================
Check            Fails when
================ ===================================================================
responses        the two copies' responses to one access differ in code or read data
stray response   a copy answers with no access of that channel open, or answers twice
lag              one copy has answered and the other not for more than 2 ``clk_axi``
                 edges
lane outputs     the parse table, lookup enable, default interface or any SA command
                 output of the registers differs, in any cycle
================ ===================================================================

The counters and STATUS, which the lanes do not see, are compared through
every later read of them. The proof runs ABC's signal correspondence and then
PDR, as the proofs at the ports do, and ends in a full proof.

The first version of the form declared the free nets as variables. The
flow tied a variable that nothing assigns to zero, so the mutant's
``bready`` never rose, no access was ever compared, and the proof passed in
348 s without meaning. The STATUS control below passed where it must fail,
which showed it. The free nets are now wires, and the script counts their
free values and fails if one is missing.

Results
-------

``python3 tests/formal/mutant_proofs.py -j 2`` ran every proof and control
from an empty build folder, two at a time since only two cores were free,
with ``--draw`` given the ``mutants.csv`` of the main draw and of the
``--seed 7`` draw. The draws are those of ``signoff run
signoff/daqing_prs.toml --only mutants`` on the frozen RTL and the current
bench. It ended ``MUTANT PROOFS PASS``, 25 proofs in 2,123 s of wall time and
4,107 s of processor time, with no process above 1.2 GB. The draw check found
each of the seven mutations that the script names, caught mutant 97 among
them, under its number and change. A proof of equivalence runs ABC's signal correspondence
and then PDR, or k-induction with Yices where a lemma needs a frame's cycles
unrolled. Each ends in a full proof, with no bound.

=========== ======================================================== ====================== =========== ============ ========
Survivor    Change                                                   Form                   Rules       Result       Time
=========== ======================================================== ====================== =========== ============ ========
main 18     ``u_inner_lane.in_err``, ``~pt_sop`` stuck at 1          design                 pt_frames   equivalent   166 s
main 24     step 2 beat select, case match for 0 stuck at 1          tail, with the inputs  base        equivalent   1,038 s
                                                                     proof and 6 lemmas                              together
main 102    ``access_way`` load with ``command_issue`` inverted      shadow of the SA table base        equivalent   40 s
main 107    ``acknowledge_error`` load with ``start`` inverted       shadow of the AXI      base        equivalent   63 s
                                                                     slave and registers
seed 7 8    byte 28's limit, ``!port_eop`` stuck at 0                shadow of the input    mac_beats   equivalent   11 s
                                                                     stage
seed 7 90   ``write_refused``, misaligned address term stuck at 0    transactions           base and    equivalent   1,270 s
                                                                                            the master   per access
=========== ======================================================== ====================== =========== ============ ========

Seed 7 90 is the longest single proof, and a trial of it took 1,267 s, so it
comes first in the list. The script's time limit of 1,800 s leaves it little
room on a loaded machine. The previous record, on three cores, had main 107 at
86 s where a trial took 1,958 s, so the time of PDR varies from run to run.

Each form is seen to fail on a change that its rules do not hide. The
controls run the same wrapper, form and engine as the proof beside them, and
each passes only when the engine gives a trace. The control of 24's ports
compares them by PDR with no lemma assumed, since the lemmas rule out the
frames in which that change shows.

================================ ================================================== ============ ========== ========
Control                          Change                                             Rules        Result     Time
================================ ================================================== ============ ========== ========
18, without the frame rule       the mutant of 18                                   base         differs    208 s
18, stuck at 0                   ``~pt_sop`` stuck at 0, gapped frames lose         pt_frames    differs    206 s
                                 ``cls_err``
24 inputs, three apart           the inputs proof claiming tokens three cycles      base         fails      57 s
                                 apart
24 beat 1, layer 1               case match for 1 stuck at 1, fields in beat 0      base         fails      16 s
                                 read beat 1
24 beat 1                        the same, ports compared with no lemma assumed     base         differs    35 s
102, load never                  ``access_way`` never loaded                        base         differs    55 s
107, load never                  ``acknowledge_error`` never loaded                 base         differs    78 s
caught 97                        main mutant 97, ``page_low`` inverted in           base         differs    150 s
                                 ``write_command``, which the bench catches
seed 7 8, without the beat rule  the mutant of seed 7 8                             base         differs    15 s
seed 7 90, same time             the mutant of seed 7 90, with a lag of no          base and     differs    57 s
                                 ``clk_axi`` edge allowed                           the master
seed 7 90, strobe                the partial strobe term of ``write_refused``       base and     differs    81 s
                                 stuck at 0, a partial write is stored and          the master
                                 answered OKAY
seed 7 90, STATUS kept           an accepted SA command leaves STATUS bit 0 set,    base and     differs    373 s
                                 which only a later read of STATUS shows            the master
================================ ================================================== ============ ========== ========

The same-time control's trace is a write to address 0x0001, which the frozen
RTL answers first. It shows both that the mutant does differ at the ports and
that the proof reaches the misaligned path. The strobe control's trace stores
a partial write into the match word of parse table entry 25 and fails on the
lane outputs. The STATUS control's trace runs six accesses, three of them SA
commands, before the read of STATUS that differs.

The script fails on a result it does not expect. In the previous record, given
the seed 7 ``mutants.csv`` as the main draw, its check of the five main
mutations failed and it exited with 1, and with a time limit of 20 s layer 6
of 24 ended ``TIMEOUT``, which it counts as undecided, and it exited with 1.
The count of free values of the transactions form was seen to fail, with 0 of
5, on a copy of ``register_transactions.sv`` whose free nets are variables.

Why each survivor is equivalent
-------------------------------

- Main 18 differs only on a beat that carries both ``sop`` and ``eop`` after a
  gapped frame. With ``valid`` high that is a frame of 32 bytes or less, which
  the interface document forbids. With ``valid`` low the mutant writes a
  different error bit into the inner delay buffer, but a word read with its
  valid bit clear never reaches ``cls_err``.
- Main 24 changes only the default arm of step 2's beat select, where a field
  at byte 96 or beyond reads beat 0 in place of zeros. Every header that reads
  a field there takes the window exception, and the fields that it then
  captures are not used by the key unit or the range marker for a frame with
  an exception.
- Main 102 loads the SA command's way in every cycle but the one that issues
  the command. The registers hold the way stable while a command is open, so
  the way is the same when the read result is captured two cycles later.
- Main 107 loads the error flag of an access in every cycle but the one that
  starts it. A started access is acknowledged in the next core cycle, which
  ``clk_axi`` does not sample, and by the AXI edge after it the flag holds the
  access's own address.
- Seed 7 8 differs only on a beat other than the last with ``bytes`` of 28 or
  less, which the beat format forbids.
- Seed 7 90 forwards a misaligned write that the frozen slave refuses itself.
  The registers decode no register at such an address, so they change nothing
  and answer with an error, which the slave returns as SLVERR two ``clk_axi``
  cycles later than the frozen RTL does. The registers' acknowledge flag and
  data then hold other values than in the frozen RTL, but every access loads
  them when it starts, before they are used.

Survivor left
-------------

No survivor is left. Seed 7 90 was recorded here as open, on the grounds that
it changes only the latency of the answer to a misaligned write, which the
interface document leaves open, so that no test may require it, and that no
proof applies since the mutant is not equivalent at the ports. The first part
holds, as the simulation in the section on seed 7 90 shows. The second does
not. The mutant differs from the frozen RTL cycle by cycle, but the
transactions proof shows that under the interface document's rules both give
the same responses in the same order and leave the same registers. No bench
run was added, since no response code, register, read data or later access
that the interface document fixes differs.

Run
---

::

    make mutant-proofs
    python3 tests/formal/mutant_proofs.py --draw main=build/signoff/mutants/mutants/mutants.csv

The second form adds the check of each mutation against the ``mutants.csv`` of
a ``make mutants`` run. Names of proofs after the options run only those, and
main 24 is proved only when its inputs proof and all seven layers pass.

The full set took 35 minutes on two cores, and seed 7 90 alone takes about
21 minutes of it. The time on three cores, as ``make mutant-proofs`` runs it,
has not been measured since seed 7 90 was added. A step joins ``make ci`` only
if it takes about 5 minutes or less, so the proofs stay out of it. Run
them after a change to the RTL, the bench or these files. The k-induction
proofs run a base case and an induction side by side, so they briefly take a
fourth core.

Not checked
-----------

- The resets are changed only at ``clk_core`` edges. An asynchronous edge
  between two clock edges reaches the synchronizers as one of the two, so this
  leaves out only metastability.
- ``clk_transit`` is modelled as a gated ``clk_core``. It clocks only the
  transit stages, which no mutant here touches.
- The tail of 24 takes the parse table, the input stage's summary and the
  SA commands as free inputs, with no rule on them. That covers every
  sequence the design drives, and more.
- The proofs hold for the configuration of four parse steps.
- The transactions proof of seed 7 90 has the master offer one access at a
  time and wait until both copies are quiet. A master that offers a read while
  a write is still open gets the two in an order set by the slave's latency,
  which the interface document leaves open. The proof does not cover such a
  master, nor a write and a read offered in the same cycle.
- Its lane side inputs are free, so it covers whatever the lanes and the SA
  table drive, and more. The SA table's own contents are not in the proof, and
  the SA commands reach it only through the register outputs, which agree.
