# Synthesis stamps and the constant tables, 2026-12-24

Every flow stage keeps a stamp in `build/stamps/` that holds the digest `flow/stamp.py` forms over its input files, options and tool versions. The stamp is rewritten only when the digest changes, and the stage's result is rebuilt from it. The stamps of `make synth` and of the out-of-context synthesis (`ooc-synth-<unit>`) took `rtl/files.f` and its entries. The RTL also loads three tables by `$readmemh` at elaboration, from `TABLE_DIR` (`rtl/tables`):

| Module | Tables |
|---|---|
| vote_engine | heading_tan.hex, heading_edge.hex |
| fitter | heading_tan.hex |
| fit_datapath | irls_weight.hex |

No file list names them, so a changed table left both digests as they were. `make synth` kept the old netlist, and pack, place and route, the seeds, unit growth, the netlist smoke test and the mutation run, which reuses the netlist with its stamp, all followed from it.

## Fix

The Makefile sets `RTL_FILES` to every file under `rtl/`, and both synthesis stamps take these files as well as the file list. A table added anywhere under `rtl/` becomes an input without a change to the Makefile. The top-level testbench binary has them among its prerequisites too. It reads the tables when it starts (Verilator runs an `initial $readmemh` in the simulation, relative to the working folder), so it already ran on a new table, and the prerequisite only keeps one rule for every stage that reads the RTL. Note that the `.ooc.py` clock files are under `rtl/` as well, so editing one now also redoes synthesis.

`tools/check_stamps.py` copies the tree to a scratch folder, takes each stamp's command from `make -n` in the copy and runs it. It then changes every file that the RTL reads in turn and runs the command again. These are `rtl/files.f` (a comment line is added), each of its entries and each file that a `$readmemh` or `$readmemb` call names, found from string literals, parameter defaults and the overrides handed down the instances (`fitter` passes its `TABLE_DIR` to `fit_datapath`). Elsewhere the change is one character of the first line that is not a comment (a hex digit has its lowest bit flipped, so the first weight `ff` becomes `fe`), and the file keeps its date, so only a digest of the content can see it. A file whose change leaves the digest as it was fails the check with its name and the stamp. The check also fails when it cannot run: make missing, no stamp command or more than one in the `make -n` output, a stamp that fails or holds no digest, two runs that disagree, or a `$readmem` file name that it cannot follow. `make check-stamps` runs it on the synthesis stamp and the fitter's out-of-context stamp in 12 s.

## Before and after

The check of `5c63e49` was run on an export of `7db8f2a`, whose Makefile has the old stamps, and on the tree of `5c63e49`:

    $ python3 tools/check_stamps.py --root /tmp/stamp-old --unit fitter
    rtl/files.f and its 55 entries, 3 tables named by $readmemh or $readmemb: rtl/tables/heading_tan.hex rtl/tables/heading_edge.hex rtl/tables/irls_weight.hex
    FAIL: synthesis stamp: a change of rtl/tables/heading_tan.hex leaves its digest as it was
    FAIL: synthesis stamp: a change of rtl/tables/heading_edge.hex leaves its digest as it was
    FAIL: synthesis stamp: a change of rtl/tables/irls_weight.hex leaves its digest as it was
    FAIL: out-of-context synthesis stamp of fitter: a change of rtl/tables/heading_tan.hex leaves its digest as it was
    FAIL: out-of-context synthesis stamp of fitter: a change of rtl/tables/heading_edge.hex leaves its digest as it was
    FAIL: out-of-context synthesis stamp of fitter: a change of rtl/tables/irls_weight.hex leaves its digest as it was
    FAIL: 2 of 2 stamps miss a file that the RTL reads

    $ make check-stamps
    python3 tools/check_stamps.py --unit fitter
    rtl/files.f and its 55 entries, 3 tables named by $readmemh or $readmemb: rtl/tables/heading_tan.hex rtl/tables/heading_edge.hex rtl/tables/irls_weight.hex
    PASS: synthesis stamp: a change of any of the 59 files moves its digest
    PASS: out-of-context synthesis stamp of fitter: a change of any of the 59 files moves its digest
    PASS: 2 stamps

We also repeated the fault itself in two scratch copies, one of `7db8f2a` and one of `5c63e49`. Each had a build folder holding the netlist of this `make test` and a stamp that its own Makefile had just written, with the netlist newer than the stamp. The first weight of `rtl/tables/irls_weight.hex` was then changed from `ff` to `fe` and `make synth` run.

| | `7db8f2a` | `5c63e49` |
|---|---|---|
| Files of the synthesis stamp whose change moves its digest | 56 of 59 | 59 of 59 |
| The same for the fitter's out-of-context stamp | 56 of 59 | 59 of 59 |
| Synthesis stamp after the weight change | unchanged (`20116d74f5a23f28`) | `ee4190a8aa942bf7` to `a85bd668448ed39d` |
| `make synth` after the weight change | nothing run in 1 s, old netlist kept | yosys and its three netlist checks in 131 s |
| Netlist | `f1298c6ac351635f`, unchanged | `90602ad1e97615d0`, 20,154 LUT4 and 7,362 CCU2C instead of 20,156 and 7,356 |
| `tools/check_stamps.py` exit status | 1 | 0 |

## Failing cases

`make check-stamps-selftest` runs the check on three planted cases, and each must fail with its own message:

| Case | Message |
|---|---|
| `tests/cases/stamps/outside_table.sv` added to the copy's file list, reading `tests/cases/stamps/outside_table.hex` | `FAIL: synthesis stamp: a change of tests/cases/stamps/outside_table.hex leaves its digest as it was` |
| `--root tests/cases/stamps`, a tree without a Makefile | `FAIL: cannot check the stamps: no Makefile in tests/cases/stamps` |
| `tests/cases/stamps/unresolved_name.sv` added, whose table is named through a function | `FAIL: cannot check the stamps: tests/cases/stamps/unresolved_name.sv:13: cannot resolve 'table_path("irls_weight")' in the file name of $readmem` |

The first case is the miss that the rule of `rtl/` still allows, a table read from outside `rtl/`. Four more faults were tried by hand on copies and each stopped the check with exit status 1:

- make not on the PATH: `make not found`
- `STAMP` pointed at another script: `make -n gives 0 stamp commands`
- a stamp script that writes text: `holds no digest: 'stamp written'`
- a stamp script that writes a random digest: `two runs on the same files give different digests`

## Stages that read the RTL

- Synthesis (`make synth`) and every stage built from its netlist (check-lpf, pack, place and route, seeds, bitstreams, region and unit usage, unit growth, the pin document check, the netlist smoke test and the mutation run): the synthesis stamp now covers every file under `rtl/`.
- Out-of-context synthesis (`make ooc`, `ooc-all`, the release's unit runs): the `ooc-synth-<unit>` stamp has the same rule, and the unit's place and route takes its netlist.
- Top-level testbench (`tb-test`, `tb-full`, `tb-coverage`): `RTL_FILES` is among the prerequisites of both binaries, which also read the tables at start-up.
- Lint, unit smoke tests, RTL unit tests, formal proof and the four-state run: phony targets whose scripts compile and elaborate afresh on every run, so they read the current tables. The proof of vote_bank reads none.
- Mutation: each copy holds the tracked files and the netlist of the build folder with its stamp, so a copy synthesizes again when its files differ from those of the netlist. In `make test` the baseline copy started from the netlist of the build folder under the new stamp, and the check-lpf of fault M001 took 1.9 s without synthesizing again.
- Model, model tests and accuracy runs: the C++ model reads `rtl/tables` when it runs (`LDW_TABLES_DIR`, `--tables`) and its binaries hold only the path.

## Commands

    python3 tools/check_stamps.py --root /tmp/stamp-old --unit fitter      # export of 7db8f2a, exit 1
    make check-stamps                                                       # exit 0, 12 s
    make check-stamps-selftest                                              # exit 0, 7 s
    make test TEST_JOBS=3 TB_JOBS=3 TB_BUILD_JOBS=3 MUTATION_JOBS=2         # 29 passed, 0 failed, 34 min
    make BUILD=<scratch> synth                                              # in each scratch copy, after the weight change

In `make test` the step list shows `check-stamps (12 s)` and `check-stamps-selftest (7 s)` among the 29, and tb-test passed 49 of 49 scenarios in 1,683 s while other runs shared the machine. `.ci/run` calls `make test`, so both steps run in CI.

## Not run

- `.ci/run` itself was not run, nor any place and route or release run.
- The check follows a file name made of string literals and parameters. A name from a function or a macro stops it with an error, and `` `include `` files are not followed (the RTL has none).
- Only the fitter's out-of-context stamp is checked. The other units take the same rule.
