# Place and route with registered multipliers, 2026-12-21

Commit `a8a6c58` gives every multiplier of the projection, the vote banks and the fitter input and output registers of its own, on top of the floorplan of `runs/pnr-2026-12-21-first.md`. With it the whole design meets every clock at speed 8 on all four seeds. Speed 7 still misses the core clock. The runs were `make -j2 pnr pnr7` and then `make seeds SEED_JOBS=3`, with `--placer static`, on the netlist of that commit.

| Run | clk_core (135.01) | clk_pix (74.25) | clk_ref (27.00) | front_pclk (74.25) | rear_pclk (74.25) | Result |
|---|---|---|---|---|---|---|
| speed 8, seed 1 (committed) | 137.2 | 177.1 | 127.3 | 103.1 | 127.8 | PASS |
| speed 8, seed 2 | 139.8 | 168.0 | 125.6 | 122.9 | 121.6 | PASS |
| speed 8, seed 3 | 140.0 | 190.6 | 122.5 | 122.4 | 123.0 | PASS |
| speed 8, seed 4 | 140.5 | 159.0 | 125.0 | 116.8 | 126.6 | PASS |
| speed 7, seed 1 | 104.4 | 171.4 | 120.3 | 95.3 | 107.6 | FAIL on clk_core |

Before and after the multiplier registers, speed 8, seed 1, floorplan on both:

| | Run D of the first record | This run |
|---|---|---|
| clk_core | 128.88 MHz | 137.23 MHz |
| LUT4 and carry halves | 34,488 | 33,780 |
| Flip-flops | 39,191 | 42,051 |
| EBR / MULT18 | 110 / 100 | 110 / 100 |

Each seed took 12 to 16 minutes on two threads. `make bit` packed the bitstream of seed 1 with ecppack.

## Worst paths

At both grades the worst core path is now the core reset register, which drives the synchronous reset of the fitter solver across half the device:

    speed 8:  rst_core (75,21) -> 4.67 ns net -> LUT chain in u_front_core.fitter.solver -> LSR, 7.29 ns
    speed 7:  rst_core -> u_front_core.fitter.solver.sequence_address LSR, 9.58 ns

The next commit (`bcd7339`) gives each unit of a core channel a registered copy of the reset, all released in the same cycle.

The worst paths of the other clocks at speed 8, seed 1:

    front_pclk  9.70 ns  u_front_channel.u_capture.de -> first_count CE (3.7 ns of it the net from the I/O register)
    clk_ref     7.86 ns  u_host.u_spi.fetch_address -> u_host.u_registers.register_value
    rear_pclk   7.82 ns  u_rear_channel.u_capture.de -> frame_end
    clk_pix     5.65 ns  u_status_marks

## Clock crossings

The largest routed delay between each pair of clocks at speed 8, seed 1, including the reset synchronisers, against the period of the destination clock:

| From | To | Largest delay | Destination period |
|---|---|---|---|
| front_pclk | clk_core | 3.66 ns | 7.41 ns |
| rear_pclk | clk_core | 4.02 ns | 7.41 ns |
| clk_core | front_pclk | 3.98 ns | 13.47 ns |
| clk_core | rear_pclk | 3.66 ns | 13.47 ns |
| clk_core | clk_ref | 2.42 ns | 37.04 ns |
| clk_ref | clk_core | 2.72 ns | 7.41 ns |
| clk_ref | clk_pix | 1.82 ns | 13.47 ns |
| clk_ref | front_pclk | 1.92 ns | 13.47 ns |
| clk_ref | rear_pclk | 1.76 ns | 13.47 ns |
| front_pclk | clk_ref | 1.17 ns | 37.04 ns |
| rear_pclk | clk_ref | 1.89 ns | 37.04 ns |
| asynchronous inputs | any | 3.14 ns | |

Every crossing is bounded by one destination period. nextpnr reports only the largest delay of each pair, so the bound holds for every path of that pair.

## Units

Out of context at speed 8, seed 1 (`make ooc-all` on the same commit), against 180 MHz for core units and 100 MHz for pixel units:

| Unit | Clock | Fmax | Worst path |
|---|---|---|---|
| cam_channel | clk_core / pclk | 190.9 / 120.3 MHz | FIFO EBR output / capture run length to the flush flag |
| projection | clk | 173.1 MHz | operand register -> multiplier -> product register, 5.78 ns |
| vote_engine | clk | 179.0 MHz | z_hold -> multiplier -> product, 5.59 ns |
| peak_engine | clk | 192.4 MHz | row delay EBR output, 5.20 ns |
| fitter | clk | 178.3 MHz | multiplier between two registers, 5.61 ns |
| core_channel | clk | 161.4 MHz | fitter multiplier, 6.20 ns |
| host_unit | clk_core / clk_host | 394.5 / 140.3 MHz | |
| display_timing | clk | 279.4 MHz | |

A multiplier between fabric registers takes about 5.5 ns at speed 8 (3.07 ns inside the block and about 1 ns of net on each side) because Yosys does not use the block's internal registers, which caps the core units near 180 MHz alone. On the full device the core clock has 1.6 % of margin on seed 1 and up to 4 % on the other seeds, short of the third that the units were meant to keep.

Placement of seed 1: `img/pnr-a8a6c58-speed8.png`, coloured as in the first record.

## Not checked

- Hold: nextpnr 0.11 reported no hold violation. Its ECP5 model gives the global clock nets no delay, so hold is checked only against zero skew.
- Speed 7 was run on one seed.
