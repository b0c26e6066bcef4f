# SPI input routing held at both ends, 2026-12-23

The SPI budget of the interface document assumes 0.5 to 4.0 ns of routing from each SPI input buffer to its synchroniser flop (SPI transfers). After the release 1.2 run the SPI pins row of `constraints/crossings.csv` bounded that path at 4.000 ns, but `flow/timing_paths.py` compared only the longest delay of each path with a bound. A route that reached a synchroniser in less than 0.5 ns would have passed, and the spread of the pin paths in the MOSI and order margins would have grown past the budget without any check failing (design review row 47).

The crossing list now takes an optional last column, `min_ns`. For a crossing that has one, the check follows the shortest delay of every start and end pair at the minimum corner, with no hold time, and fails the route on any path under the lower bound. `paths.txt` gains a LOWER BOUNDS section with the fastest path, the bound and the margin. The SPI pins row has 0.500 ns, and no other row has a lower bound.

## Release routes checked again

We ran `flow/timing_paths.py` of this change with the new crossing list on the eight routes of the release 1.2 run of `075d094` (`ldw_top.sdf`, `clocks.csv` and `report.json` of each `build/pnr/speed{7,8}-seed{1,2,3,4}` folder of that run), with the command line of the Makefile's place-and-route rule. Nothing was placed or routed again. Each check took 23 to 32 s, four side by side.

| Route | Fastest SPI input (ns) | Slowest SPI input (ns) | Margin to 0.500 ns | Margin to 4.000 ns | Result |
|---|---|---|---|---|---|
| speed 8, seed 1 | 2.054 (SCK) | 2.726 (MOSI) | 1.554 | 1.274 | PASS |
| speed 8, seed 2 | 1.206 (CS_N) | 2.615 (SCK) | 0.706 | 1.385 | PASS |
| speed 8, seed 3 | 1.704 (SCK) | 3.352 (MOSI) | 1.204 | 0.648 | PASS |
| speed 8, seed 4 | 1.140 (MOSI) | 2.355 (SCK) | 0.640 | 1.645 | PASS |
| speed 7, seed 1 | 1.688 (CS_N) | 2.921 (MOSI) | 1.188 | 1.079 | PASS |
| speed 7, seed 2 | 1.036 (CS_N) | 2.920 (MOSI) | 0.536 | 1.080 | PASS |
| speed 7, seed 3 | 1.952 (SCK) | 3.117 (MOSI) | 1.452 | 0.883 | PASS |
| speed 7, seed 4 | 0.903 (CS_N) | 1.756 (MOSI) | 0.403 | 2.244 | PASS |

The fastest figures are the minimum-corner delays of the release record's SDF table, and the slowest its maximum-corner ones. Apart from the SPI pins row, whose bound and margin change, and the new section, every line of the eight `paths.txt` files equals the run's own. On seed 4 at speed 7:

    LOWER BOUNDS
      Shortest delay of each crossing with a lower bound, minimum corner, no hold time.
      line  crossing                           from        to           paths  fastest ns   min ns   margin  result
        45  SPI pins                           async       clk_ref          3       0.903    0.500    0.403  PASS

    FASTEST PATH OF EACH LOWER BOUND
        45  0.903 ns  spi_cs_n$tr_io.O -> u_host.u_spi.u_pins.meta_TRELLIS_FF_Q_2.M

## Failing case

With the SPI pins lower bound raised to 1.000 ns in a copy of the crossing list, the same eight checks pass on seven routes and fail on seed 4 at speed 7 (exit status 1):

    45  SPI pins                           async       clk_ref          3       0.903    1.000   -0.097  FAIL
    FAIL: SPI pins (async to clk_ref): spi_cs_n$tr_io.O -> u_host.u_spi.u_pins.meta_TRELLIS_FF_Q_2.M takes 0.903 ns, under its lower bound of 1.000 ns

Seed 2 at speed 7 passes that bound by 0.036 ns. In `make timing-paths-selftest` the case under_min_bound fails the small design with a lower bound of 3.000 ns on its host reset crossing, whose pin route takes 2.653 ns, and the base case passes with 1.000 ns there. Four more cases fail on a lower bound that is not a number, one not below the upper bound, a seventh field without the `min_ns` header and a lower bound on a crossing with no path.

| | Before | After |
|---|---|---|
| SPI pins bounds | 4.000 ns | 0.500 to 4.000 ns |
| Route under the lower end of the SPI routing | passes | fails with its path |
| Fastest SPI input in `paths.txt` | not given | 0.903 to 2.054 ns over the eight routes |
| Self-test cases | 16 | 21 |
| Check of seed 4 at speed 7, run beside `make test` | 24.9 s | 22.7 s |

The check of the earlier commit reads the new crossing list as an error (`header must be crossing,from,to,start,end,bound_ns`), so the column cannot be ignored by an older script.

## Not run

- No route was placed and routed with this change, so no `make seeds`, `make seeds7` or `make release`. The next release run checks the lower bound in every route.
- The lower bound is compared with the SDF's minimum-corner routing delay. The board and master figures of the SPI budget are still assumptions.
