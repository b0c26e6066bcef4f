Planted faults
==============

We check the checks by planting faults in copies of the design and running the
check that should catch each one. The faults sit in a committed table,
``tests/mutation/faults.csv``. ``tools/mutation.py`` draws them and runs them,
and ``make mutation`` runs every active row. The target fails unless every
active fault is caught.

Fault table
-----------

Each row is one fault on one source line.

===============  ==============================================================
Column           Contents
===============  ==============================================================
``id``           ``M`` and a serial number, never reused
``seed``         seed of the draw that added the row
``file``         file of the line, relative to the checkout
``anchor``       the original line, stripped of leading and trailing blanks
``context``      hash of the nearest non-blank lines above and below
``operator``     one of the operators below
``original``     the token that is replaced
``occurrence``   which instance of that token on the line (1 is the first)
``replacement``  the text that takes its place
``check``        shell command, run from the top of the copy, that must fail
``status``       ``active``, ``equivalent: <reason>`` or ``removed: <reason>``
===============  ==============================================================

Operators
---------

The list is fixed. A line takes part in a draw only if at least one operator
applies to it.

===============  =========================  ==================================================
Operator         Files                      Fault
===============  =========================  ==================================================
``relational``   SystemVerilog, C++         ``<`` and ``<=``, ``>`` and ``>=``, ``==`` and ``!=`` swapped
``arithmetic``   SystemVerilog, C++         ``+`` and ``-`` swapped, also ``+=`` and ``-=``
``constant``     SystemVerilog, C++         an integer literal N becomes N+1 in the same base and width
``negation``     SystemVerilog, C++         the condition of an ``if`` becomes ``!(...)``
``bit-select``   SystemVerilog, C++         a constant index ``[k]`` becomes ``[k+1]``
``frequency``    LPF                        a FREQUENCY value divided by ten
``locate-swap``  LPF                        the sites of two LOCATE lines exchanged
``io-type``      LPF                        IO_TYPE LVCMOS18 and LVCMOS33 swapped, other levels moved to one of them
``flow-option``  Makefile                   ``--85k`` to ``--25k``, ``--package CABGA381`` to ``CABGA256``
===============  =========================  ==================================================

An operator token must have blanks on both sides, which keeps template
brackets, shifts and ``->`` out. In SystemVerilog a ``<=`` outside any
parentheses is a nonblocking assignment and is left alone, and ranges inside
declarations are not touched. Comments, strings, compiler directives, lines
with system tasks or assertions, and C++ lines with ``LDW_CHECK``, ``assert``
or ``[[maybe_unused]]`` are never drawn, because the checks are compiled out
of the model library that the unit tests link. The ``locate-swap`` partner is
drawn from the other LOCATE lines of the same file.

Drawing
-------

::

  python3 tools/mutation.py draw --seed 5 --count 1 --files model/src/fitter.cpp

The seeded generator picks a line from the eligible lines of the named files,
then an operator that applies to it, then one of its sites. The mutated file is
compiled (``iverilog -g2012`` against ``rtl/files.f`` for SystemVerilog,
``g++ -fsyntax-only`` for C++). A fault that does not compile is discarded and
another line is drawn. A line that already has a row, or that cannot be told
apart from an identical line with the same neighbours, is not drawn. Rows are
only ever appended.

``--lines FIRST-LAST`` keeps the draw to those lines of a single file, for a
fault in one block of logic such as the result CRC of ``core_channel.sv``.

The check comes from the file, unless ``--check`` names another.

============================================  ==================================
Files                                         Check
============================================  ==================================
``constraints/*.lpf``                         ``make check-lpf``
``Makefile``                                  ``make check-lpf pack``
``rtl/host/*.sv``                             ``bash tb/host_smoke/run.sh``
``rtl/core/projection.sv``, ``proj_*.sv``     ``bash tb/core_smoke/run.sh``
``rtl/camera/*.sv``                           ``bash tb/camera_smoke/run.sh``
``model/src/*.cpp``                           ``make model-tests``
``model/src/ldw_model.cpp``, ``model_smoke``  ``make model-smoke``
============================================  ==================================

Running
-------

``make mutation`` calls ``tools/mutation.py run``. It refuses a table that is
not committed or has local changes, so the table in the history always
predates the results. The run then goes as follows:

- The tracked files (``git ls-files``) are copied into ``build/mutation/baseline``
  and every check named by an active row is run there once. With
  ``--untracked`` the files that git neither tracks nor ignores come along,
  for a run on a working tree. A check that fails
  on the unmutated copy fails all of its rows, because its failures would prove
  nothing.
- Each active row gets its own copy in ``build/mutation/<id>``. The line is
  found, its file is compiled before and after the fault, and the check runs
  with a time limit.
- Rows run two at a time (``MUTATION_JOBS``).

Only the synthesis result is carried into the copies, together with its stamp,
so make resynthesizes whenever the fault reaches any synthesis input. Every
other result is built afresh in each copy. The baseline itself starts from the
netlist in ``build/`` when its stamp matches, so ``make mutation`` should run
after ``make synth``. The variables ``BUILD``, ``RTL`` and make's own
``MAKEFLAGS`` family are removed from the checks' environment to keep them
inside the copy.

The line is found in this order:

1. The file holds exactly one line equal to the anchor, or several of which
   exactly one has the recorded neighbours.
2. No line equals the anchor, and exactly one line has the recorded neighbours
   and still contains the original token for the operator. This covers a line
   that was edited, for example a renamed signal.
3. The file is gone or has no such line, and exactly one file of the same kind
   holds the anchor (with the recorded neighbours where there are several).

Anything else stops the row with NOT FOUND.

==================  ==============================================  =======
Result              Meaning                                         Counted
==================  ==============================================  =======
``caught``          the check failed on the mutated copy            passed
``MISSED``          the check passed on the mutated copy            failed
``TIMEOUT``         the check gave no verdict within the limit      failed
``NO BUILD``        the mutated file does not compile               failed
``NOT FOUND``       the line cannot be found unambiguously          failed
``NOT APPLIED``     the line is found but the token is not on it    failed
``BASELINE FAILS``  the check or the compile fails without a fault  failed
==================  ==============================================  =======

A time-out is not a catch. The testbenches carry their own ``timeout`` on the
simulator, so a fault that hangs a simulation is caught there. The outer limit
(``MUTATION_TIMEOUT``, 600 s) only fires when a check gives no answer at all,
and then we cannot tell a catch from a broken check. The run ends with a
``N passed, N failed`` line, with ``N skipped`` for rows that are not active,
and exits non-zero when anything failed.

Keeping the table
-----------------

- The table is committed before it is run. A draw appends rows and never
  rewrites existing ones.
- A row stays with its line. When an edit defeats the automatic search,
  ``tools/mutation.py follow --id M003 --line 180`` moves the anchor to the
  new line, keeping the operator and tokens.
- A missed fault is either a hole in its check, which is fixed in the check,
  or equivalent. An equivalent row stays in the table, marked with the reason
  (``tools/mutation.py mark --id M003 --status "equivalent: ..."``), and a new
  row is drawn in its place.
- A row is marked ``removed: <reason>`` only when its line no longer builds or
  its logic has been deleted.

Current rows
------------

=====  ===========================  ===========  ===================================  ===========================
Row    Line                         Operator     Fault                                Check
=====  ===========================  ===========  ===================================  ===========================
M001   ``constraints/ldw.lpf``      io-type      ``front_d[5]`` LVCMOS18 to LVCMOS33  ``make check-lpf``
M002   ``camera_monitor.sv``        arithmetic   ``quarters + QUARTERS_PER_CYCLE``    host smoke test
M003   ``projection.sv``            constant     ``x_shifter`` WIDTH 44 to 45         core smoke test
M004   ``cam_capture.sv``           constant     ``take_second_sync`` default 1       camera smoke test
M005   ``model/src/fitter.cpp``     bit-select   ``t[1]`` to ``t[2]`` in ``pass.d2``  ``make model-tests``
=====  ===========================  ===========  ===================================  ===========================

On the first run M002, M003 and M005 were caught and M004 was missed. The
checkout did not synthesize at the time, so M001 was run on a copy whose
``rtl/files.f`` also listed the ``fit_*`` files, and it was caught there. The
whole run took 218 s with a fresh synthesis and 81 s when the netlist was
reused. M004 is not equivalent. With the default at 1, a pending second sync abort is
cleared without its marker whenever the writer is busy with a point or a
higher marker in the cycle after it is raised. The camera smoke test has no
frame that raises a second sync error in that window, so the row stays active
until the test covers it.
