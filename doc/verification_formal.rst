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

Assumption checks
-----------------

The proof holds only in the environment of its harness, so we check that environment in simulation where the engine drives the banks. ``rtl/core/vote_bank_checker.sv`` has one immediate assertion per assumption, named after it. ``vote_engine`` places one checker per bank at the end of its body and connects it by hierarchical names to the ports of ``u_bank``, so the checks see exactly what the bank sees. The checkers are left out when ``SYNTHESIS`` is defined, and ``make lint`` reads them with Verilator, Icarus and (without the ``SYNTHESIS`` define, on ``vote_engine``) slang.

The bank ports show a slot only through its votes. A vote on row k shows that its slot began k cycles earlier, and the checker keeps the age of the latest slot seen and of the latest read or clear. A slot in which a bank casts no vote is invisible to that bank's checker. Nothing is lost by this, because without a vote the bank ignores ``row`` and ``base``, so it behaves exactly as in a harness run without that slot. For the same reason ``base`` is checked only with a vote. ``tan_value`` must hold in every cycle. It is a table constant, and it is checked in reset and whenever it changes so that a bad entry is reported once.

==================  ==================================================  ============================================================
Assertion           Assumption of the harness                           Rule at the bank ports
==================  ==================================================  ============================================================
slot_schedule       rows 0 to 15 once per point, a new point after row  a vote on row k comes exactly k cycles after row 0 of the
                    15 at the earliest                                  latest slot, or k + 16 cycles or more after it
access_after_slot   reads and clears only once the vote age has         a read or clear comes 24 or more cycles after row 0 of the
                    reached 8                                           latest slot, which is 9 after its row 15
slot_after_access   a point starts only once the access age has         row 0 of a slot first seen after a read or clear comes 10 or
                    reached 8                                           more cycles after it
address_reuse       an address is read or cleared again after four      no read or clear has the address of one in the three cycles
                    cycles at the earliest                              before
tan_range           ``tan_value`` magnitude at most 5,762               same, in reset and when ``tan_value`` changes
base_range          ``base`` within 65,536 +/- (16 x 32,767 + 15 x      same, with every vote
                    1,023)
==================  ==================================================  ============================================================

A read or clear too close to a slot fires exactly one of the two middle checks. It is access_after_slot when the bank had seen a vote of that slot before the access, and slot_after_access when the first vote of the slot comes after it.

The checks run in three places:

- Every top-level scenario (``make tb-test``, ``tb-full`` and ``tb-coverage``). The testbench is built with ``--assert``. A failing check prints its name, the bank instance and the time, and Verilator stops the scenario with a non-zero exit, which ``run_scenarios.py`` reports as a failure with that message.
- The vote engine unit test in ``tb/unit/vote_engine``.
- The planted-fault test in ``tb/unit/vote_checks``, run by ``make unit-tests``.

Planted faults
~~~~~~~~~~~~~~

The planted-fault test drives the vote and peak engines in the core channel's frame order. It waits for the same engine outputs as the core channel (``idle``, ``sweep_busy`` and the peak engine's ``done``) but takes each step in the first cycle they allow, and it offers a new point in every cycle. It copies the RTL into the build folder, applies one fault and runs Icarus. It passes only when the clean copy fires nothing and each fault fires its own check and no other.

==================  ==============================================================  ==================
Fault               Edit                                                            Fires
==================  ==============================================================  ==================
restart_early       ``spacing`` reloads with 14, so a point is taken after 15       slot_schedule
                    cycles and the slot restarts after row 14
read_in_quiet       ``idle`` leaves out the drain count, so the peak scan reads     access_after_slot
                    bank 0 five cycles after row 15
slot_in_quiet       ``root_busy`` leaves out the sweep and ``clear_flight`` stays   slot_after_access
                    zero, so row 0 comes eight cycles after the last clear
address_again       bit 1 of the peak read address tied to zero, so an address is   address_reuse
                    read again after two cycles
tan_beyond          TAN[31] is 5,763 in the table copy                              tan_range
base_beyond         X_u is scaled by 32 instead of 16 in ``prep_x``                 base_range
==================  ==============================================================  ==================

slot_in_quiet needs two edits because the engine guards this order twice. The drain count also runs after a sweep, and the clear shift register holds ``idle`` and ``sweep_busy`` until the last clear has reached the banks. Either edit alone still leaves 14 or more cycles from the last clear to row 0. In the clean copy the closest access comes 30 cycles after row 0 of a slot (the limit is 24), and the closest row 0 comes 18 cycles after a clear (the limit is 10).

Limits of the checks
~~~~~~~~~~~~~~~~~~~~

- They cover only the traffic that simulation produces. The top-level scenarios use short frames, and the full-density runs are outside CI.
- No fault is planted in ``core_channel``. The test stands in for its frame control and acts earlier than it does, and the extra distance that ``core_channel`` keeps (its quiet count before the peak scan, the FIFO read and the projection after a sweep) is checked only through the top-level scenarios.
- The planted-fault test runs in Icarus and the top-level scenarios in Verilator. Both report the same named checks.
