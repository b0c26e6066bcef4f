# inuvik-ldw

FPGA image of a two-camera lane detector for an LFE5U-85F (CABGA381, speed grade 8, with grade 7 to follow) in SystemVerilog. A front and a rear camera send 1280x720 at 60 frames. In the lower 360 rows of each frame the design finds lane marking points, projects them to the road plane through a host-loaded homography, votes them into Hough accumulators over offset, heading and curvature, keeps up to four candidates per camera, refines each by IRLS to a quadratic and publishes the lanes as SPI registers within 3 ms of frame end. The front lanes are drawn on a 720p RGB output.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, SPI, registers), pins and clocks, design review, model notes |
| `rtl/` | SystemVerilog: `platform/` (clocks, resets, I/O cells, display timing), `camera/`, `core/`, `host/`, `common/`, `top/`, generated constant tables in `tables/` |
| `model/` | bit-exact C++ model (`include/`, `src/`), its unit tests (`tests/`) and the scene renderer (`scene/`) |
| `tb/` | testbenches: top level (Verilator with the model as scoreboard) and unit tests |
| `formal/` | proofs (SymbiYosys) |
| `constraints/` | LPF, pin, bank and clock plans |
| `flow/`, `tools/` | synthesis, place-and-route, report and check scripts, table generator |
| `tests/cases/` | test inputs written for the project (scene descriptions, LPF faults, model cases) |
| `runs/` | records of runs that decided something, with report excerpts |

## Build and test

The tools are Yosys with read_slang, nextpnr-ecp5, ecppack and the Trellis database, Verilator 5, Icarus Verilog 13, SymbiYosys with Yices, g++ and Python 3.

    make test

runs every CI check and ends with a line `N passed, N failed`. `.ci/run` installs the Debian packages it needs and calls it. Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator, slang and Icarus on the whole RTL |
| `make synth`, `make pack` | synthesis of the whole design, pack with the LPF and the I/O register check |
| `make pnr`, `make pnr7`, `make seeds`, `make bit` | place and route at speed 8 and 7, four seeds, bitstream |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit alone out of context |
| `make release` | every full-size run, from a clean checkout |
| `make rebuild-all` | removes and rebuilds every flow result from committed files |

`build/` holds every result and is never committed.

## Status

Figures are from commit `(pending)`.

## Known issues

