Formal verification
===================

Vote bank
---------

The vote bank has no forwarding path. Its read-modify-write loop holds a bin for four cycles, from the EBR read in stage a to the write back in stage d, and the slot schedule brings a curvature row back to a bank only after 16 cycles. We prove on the bank RTL that this is enough, with a harness (``formal/vote_bank/vote_bank_formal.sv``) that drives one ``vote_bank`` as the engine does and checks two properties by k-induction:

- No two operations that write one bin are in stages a to d together.
- The bank behaves as a plain memory of saturating counters. A shadow follows one bin at a free constant address, so the proof holds for every address. Every read of that bin must return the shadow, a bank that is not read must drive zero, and the vote, out-of-range and saturation strobes must match the reference operation.

The reference operation is formed from the bank inputs by the vote rule of the specification, with the offset range test and the bin taken from ``base`` less the bank's own tangent product. The shadow starts equal to the memory contents, whatever they are, so saturation is reached from the first cycle. Further invariants tie the shadow to the memory and to the bin in flight, which makes the induction close at depth 12.

The environment is the one the engine gives the bank.

- Rows run 0 to 15 once per point, one per cycle, and a new point starts after row 15 at the earliest.
- Reads and clears come only eight or more cycles after the last row of a point, and a point starts only eight or more cycles after the last read or clear.
- An address is read or cleared again no sooner than four cycles later.
- ``tan_value`` lies within the heading table (magnitude at most 5,762) and ``base`` within the range that the projection limits give.
- A reset may come in any cycle. It drops the operations in flight, so the shadow is dropped as well and restarts at the next read or clear of the bin.

Running
-------

``formal/vote_bank/run.sh`` runs every task of ``vote_bank.sby`` in sequence with yosys-smtbmc and yices, and takes an output folder as its argument (``build/formal/vote_bank`` by default). It changes to its own folder first, because ``vote_bank.sby`` names the sources relative to it, and exits with an error unless every task gives the status in the table. A task that runs past ``FORMAL_TIMEOUT`` seconds (600 by default), a missing tool and a missing status file count as failures. The whole run takes about 10 s.

=================  ===========================================================  ========  ======
Task               Content                                                      Expected  Time
=================  ===========================================================  ========  ======
prove              both properties under the slot schedule, k-induction         PASS      2 s
margin             a row may return after four cycles (``RESTART_ROW=3``)        PASS      2 s
cover              same bin in back-to-back slots, checked read after votes,    PASS      3 s
                   saturated vote, out-of-range vote, clear after votes
mutant_schedule    a row returns after three cycles (``RESTART_ROW=2``)          FAIL      1 s
mutant_saturation  saturation test of the bank tied to zero                     FAIL      1 s
mutant_clear       sweep clear ignored by the bank                              FAIL      1 s
=================  ===========================================================  ========  ======

The three mutants fail in the base case with a real trace from reset (steps 6, 6 and 2), not only in the induction step. The margin task shows that the bank alone would tolerate a row every four cycles, so the 16-cycle slot leaves a factor of four.

Limits
------

- The tangent product is taken from the bank. A second multiplier in the harness kept yices on the second base-case step for more than ten minutes, so the product and its shift are checked only in simulation against the model.
- The proof covers one bank. The broadcast tree, the heading window, the count totals and the read multiplexer of ``vote_engine`` are not part of it.
- The memory is modelled as an array with one write and one read port. The EBR mapping by synthesis is not covered.
