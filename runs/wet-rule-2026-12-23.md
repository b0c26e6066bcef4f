# Camera-foot rule against trusted reflections, 2026-12-23

A lane that the controller trusts steers the vehicle, and on wet roads release 1.2 trusted lanes that lie on reflections: 26 of 651 wet trusted lanes on the first road set and 45 of 2,141 on the third (`runs/accuracy-2026-12-22-trusted-lanes.md`). 39 of the third set's 45 are on `wet_night_traffic` rear. Each lies on the road reflection of a headlight of the car following in the ego lane, a clipped streak about 0.2 m wide that passes the stripe test, leads the candidate list and is matched and refined like paint (`runs/wet-night-traffic-strays-2026-12-23.md`). The reflection of a point light lies in the vertical plane through the camera and the light, so on the road it is a straight line from the camera's foot to the light's foot. Every one of the 39 passes within 0.15 m of the camera's foot.

Distrusting every lane that passes near the foot would also distrust a marking in a lane change, when the vehicle drives over it. A marking gets there only by moving across from a lane that was trusted away from the foot, while a reflection is at the foot from its first frame on. The rule therefore sits in the lane state, inside one camera channel.

## Rule

Each slot of the lane state holds a bit HELD. When the fit of a matched lane i in slot s ends, the fitter forms the lane's offset at the camera's foot from its published coefficients, F = p(-80) = c0 + ((-80 c1) >>> 10) + ((6400 c2) >>> 21) in units of 2^-9 m. With r = 32 FOOT_RADIUS:

- the lane is near the foot when abs(F) < r;
- HELD_i = HELD_s or (refined_i and abs(F) >= r and abs(c0) >= r), and an unmatched lane has HELD clear;
- FOOT_i = refined_i and abs(F) < r and not HELD_s goes to STATUS bit 31;
- the controller and the display trust a lane when valid, matched and refined are set and FOOT is clear.

FOOT_RADIUS is FIT bits 31:28 in units of 1/16 m. It is 0 at reset, which turns the rule off and leaves every STATUS word as in release 1.2, so the RTL, which does not have the rule yet, still equals the model in every testbench scenario. The accuracy runs use 4 (0.25 m). The rule changes no coefficient, band or vote, so every run publishes the lanes of release 1.2 and only the trust of some of them changes.

The first version (`7dfe0b2`) gained HELD from abs(F) alone. On `wet_dusk_lamps` rear a puddle edge bends the lane on a street lamp's reflection 0.47 m and 0.75 m away from the foot in frames 47 and 48, so its slot gained HELD and the lane of frame 49, 0.10 m from the foot, stayed trusted. The reflection of a distant light also lies near the camera at 10 m (c0 of -0.09 m to -0.11 m there), and the compare on c0 in `cb363fb` keeps such frames from giving the slot HELD.

The definition is in the specification (Fitter, Camera-foot rule) and the interface document (Settings block, Result block, Lanes to trust).

The RTL cost was estimated and not built. F takes three adders for the two products (31 and 37 bits) and two for the sum (25 bits), and the two tests take four compares against plus and minus r, about 250 LUT4 in the fitter. Its 4,107 LUT4 of release 1.2 leave about 500 below the limit of a tenth over release 1.0. HELD and FOOT take 12 flip-flops there, FOOT_RADIUS 4 flip-flops in each settings copy, STATUS bit 31 one field of the core channel's word select, and the display snapshot one bit a lane in each of its three copies. No EBR or multiplier is added. The coefficients are final in the estimate registers when a candidate is stored, and the STATUS word of lane 0 is the ninth word of the publication, so F registered over two stages adds no cycle.

## Results

Each set ran with the rule (`make accuracy`, `make accuracy-second` and `make accuracy-third` at `cb363fb`) and with the release 1.2 model (`716c438`, the same tool options without `--foot-radius`). The release 1.2 runs gave exactly the figures of the trusted-lanes record.

    first:  stray lanes (farther than 0.50 m from every marking), every road: 128 of 6442 lanes, 34 of 5947 trusted lanes
    third:  stray lanes (farther than 0.50 m from every marking), every road: 90 of 7849 lanes, 4 of 7610 trusted lanes
    third:  trust rule matched, refined, foot clear, judged roads: marking frames with a trusted lane within 0.10 m 4845 of 5016, 96.59 %, 59 lost to the rule

| Figure | First set | Second set | Third set | Aim |
|---|---|---|---|---|
| Judged kinds, trusted lane within 10 cm | 97.59 %, 4,421 of 4,530 (1.2: same) | 98.24 %, 5,868 of 5,973 (same) | 96.59 %, 4,845 of 5,016 (same) | 95 %, met |
| Judged kinds, any lane within 10 cm | 98.79 % (same) | 99.38 % (same) | 97.77 % (same) | 95 %, met |
| Judged kinds, trusted strays | 15 of 5,303, 0.28 % (1.2: 15 of 5,304) | 4 of 7,071, 0.06 % (same) | 0 of 5,510 (same) | 0.5 %, met |
| Wet roads, trusted lane within 10 cm | 84.82 %, 570 of 672 (same) | no wet road | 96.98 %, 1,668 of 1,720 (same) | 95 %, missed on the first set |
| Wet roads, trusted strays | 19 of 644, 2.95 % (1.2: 26 of 651, 3.99 %) | no wet road | 4 of 2,100, 0.19 % (1.2: 45 of 2,141, 2.10 %) | 0.5 %, missed on the first set |

By kind, from the tool's `trust by road` tables. Only the trusted lanes of first-set dashed and of the wet roads change.

| Set | Kind | Marking frames | Trusted within 10 cm | Any lane within 10 cm | Trusted lanes | Trusted strays |
|---|---|---|---|---|---|---|
| First | straight | 715 | 693 (96.92 %) | 707 | 829 | 0 |
| First | curved | 1,470 | 1,448 (98.50 %) | 1,464 | 1,692 | 0 |
| First | dashed | 1,202 | 1,177 (97.92 %) | 1,186 | 1,458 (1.2: 1,459) | 0 |
| First | worn | 551 | 540 (98.00 %) | 548 | 550 | 1 |
| First | shadowed | 592 | 563 (95.10 %) | 570 | 774 | 14 |
| First | wet | 672 | 570 (84.82 %) | 582 | 644 (1.2: 651) | 19 (1.2: 26) |
| Second | straight | 785 | 772 (98.34 %) | 781 | 909 | 1 |
| Second | curved | 1,730 | 1,703 (98.44 %) | 1,721 | 2,009 | 1 |
| Second | dashed | 1,645 | 1,628 (98.97 %) | 1,642 | 1,997 | 1 |
| Second | worn | 594 | 580 (97.64 %) | 591 | 718 | 0 |
| Second | shadowed | 1,219 | 1,185 (97.21 %) | 1,201 | 1,438 | 1 |
| Third | straight | 1,090 | 1,071 (98.26 %) | 1,088 | 1,180 | 0 |
| Third | curved | 1,172 | 1,154 (98.46 %) | 1,169 | 1,276 | 0 |
| Third | dashed | 1,243 | 1,149 (92.44 %) | 1,160 | 1,314 | 0 |
| Third | worn | 715 | 703 (98.32 %) | 711 | 826 | 0 |
| Third | shadowed | 796 | 768 (96.48 %) | 776 | 914 | 0 |
| Third | wet | 1,720 | 1,668 (96.98 %) | 1,696 | 2,100 (1.2: 2,141) | 4 (1.2: 45) |

Third-set dashed stays below 95 % on its own because the rear camera of `dashed_three_lane` publishes no lane in 72 marking frames, as in release 1.2. The bar is judged over the five kinds together.

FOOT is set on 41 lanes of the third set (39 on `wet_night_traffic` rear, and frames 46 and 49 of `wet_dusk_lamps` rear), 8 of the first (7 on `wet_streaks` rear, 1 on `dashed_lane_change` rear) and none of the second. The lane of `dashed_lane_change` rear is a new lane near a hidden marking in frame 112. It is refined clear of the camera in frame 113 and trusted from there, and no marking frame depends on it.

Lane changes, the frames in which the vehicle moves sideways. The changes of `dashed_long` and `dashed_overtake` run past the end of their sequences, and in both the marking has crossed the camera's foot by then.

| Sequence | Frames | Camera | Marking frames | Trusted within 10 cm, 1.2 | With the rule |
|---|---|---|---|---|---|
| `dashed_lane_change` (first) | 18 to 168 | front | 568 | 554 | 554 |
| | | rear | 141 | 141 | 141 |
| `dashed_long` (second) | 24 to 149 | front | 455 | 455 | 455 |
| | | rear | 504 | 504 | 504 |
| `dashed_overtake` (third) | 30 to 119 | front | 321 | 321 | 321 |
| | | rear | 140 | 136 | 136 |

## What is left

**Third set.** Four wet strays are left, none of them near the camera's foot. Two are the lanes of `wet_dusk_lamps` rear in frames 47 and 48, whose fit a puddle edge bends 0.47 m and 0.75 m away from the foot, so they are trusted as lanes away from it. The trace of `make accuracy-stray-sources` on that sequence at `7dfe0b2` lists them with the lane of frame 49, which `cb363fb` flags (the trace's `trusted` is that of the slot in the frame before):

    stray frame 47 lane 2 bin (15 15 31) votes 182 lead 1361 c0 -0.094 c1 0.0175 c2 -2.02e-03 previous c0 -0.064 trusted 0 n 257 passes 8 z_near 10.50 fit 10.50 to 14.88 marking 1.60 fit 0/187/0/70/0/0 voters 0/182/0/0/0/0 light lamp -0.54 95.50 peak 7 across 0.007
    stray frame 48 lane 2 bin (15 15 31) votes 154 lead 1366 c0 -0.113 c1 0.0268 c2 -3.65e-03 previous c0 -0.094 trusted 1 n 254 passes 8 z_near 10.75 fit 10.75 to 15.25 marking 1.62 fit 0/179/0/75/0/0 voters 0/154/0/0/0/0 light lamp -0.58 95.85 peak 7 across -0.009

The other two are the lanes of `wet_day_traffic` rear in frames 27 and 28, which a puddle edge in the band bends 0.52 m and 0.63 m off a real marking, 1.5 m and 2.0 m from the foot (`runs/wet-third-set-other-strays-2026-12-23.md`). No rule on the foot reaches these four.

**First set.** The aim is missed by 10.18 points of marking frames (570 of 672 against the 639 that 95 % needs) and by 2.45 points of trusted strays (19 of 644 against at most 3). All of it is on `wet_streaks`, whose camera-fixed streaks the scene document calls not physical. A streak is a bright band at a fixed camera X, so it runs parallel to the lanes and passes near the foot only when it lies near X = 0. `tools/accuracy/causes.py` on a run of the first set with `--diagnose` at `7dfe0b2` puts all 19 strays on a streak, 14 of them after a trusted stray lane in the same slot. The rule flags the seven lanes of frames 29 to 35 on the rear camera's streak near -0.4 m (abs(F) 0.14 m to 0.23 m), and not those of frames 1 and 2 on the same streak (0.32 m and 0.33 m). The other 17 lie 0.6 m to 4.8 m from the foot: -1.21 m at 10 m on the front camera in frames 1 to 10, and near -0.5 m, -3.4 m and -3.6 m on the rear camera.

86 of the 102 missed marking frames are the dashed line at -2.0 m in front (39) and at -1.6 m behind (47). The same script sorts the wet misses by cause:

    | peak merged into a stronger streak peak within 1.75 m | 20 |
    | list of four full, at least one entry on a streak | 5 |
    | no peak within 0.375 m | 23 |
    | refined, a streak within 0.25 m of the marking pulls the fit | 29 |
    Streak lanes in those merged and crowded frames: 32, streak width 10 % / median / 90 % 0.25 / 0.375 / 1.12 m, 13 narrower than 0.3 m

A streak beside the line merges its peak, takes its candidate place or pulls its fit, or the line gives no peak at all. These are the causes that the causes record found before STRIPE_ALL, and a rule on the lane state cannot recover a marking that has no candidate.

## Rules tried and dropped

The figures of this section come from the `lanes.csv` and `markings.csv` of the release 1.2 runs, with a short script that applies a rule to the published lanes of each camera in frame order. Because the rule changes no lane, this gives the model's figures exactly: it reproduced the counts of the runs of both `7dfe0b2` and `cb363fb` on all three sets, and of the runs with FOOT_RADIUS 2 and 8 on the first and third sets. The script was not kept.

| Rule | First: judged within, wet strays, lane change front | Second: judged within, lane change front / rear | Third: judged within, wet strays, lane change front |
|---|---|---|---|
| Release 1.2 | 4,421, 26, 554 | 5,868, 455 / 504 | 4,845, 45, 321 |
| FOOT as adopted, FOOT_RADIUS 4 | 4,421, 19, 554 | 5,868, 455 / 504 | 4,845, 4, 321 |
| First version, HELD from abs(F) alone (`7dfe0b2`, run) | 4,421, 19, 554 | 5,868, 455 / 504 | 4,845, 5, 321 |
| Distrust every refined lane with abs(F) < 0.15 m, no HELD | 4,413, 25, 546 | 5,852, 447 / 496 | 4,837, 5, 313 |
| The same with abs(F) < 0.25 m | 4,409, 19, 542 | 5,842, 441 / 492 | 4,832, 4, 308 |
| First version, HELD kept only through trusted frames | 4,421, 19, 554 | 5,868, 455 / 504 | 4,845, 5, 321 |
| First version, HELD gained only at abs(F) >= 0.75 m or 1.0 m | 4,421, 19, 554 | 5,868, 455 / 504 | 4,845, 4, 321 |
| FOOT_RADIUS 2 (0.125 m) | 4,421, 26, 554 | 5,868, 455 / 504 | 4,845, 9, 321 |
| FOOT_RADIUS 3 (0.1875 m) | 4,421, 26, 554 | 5,868, 455 / 504 | 4,845, 4, 321 |
| FOOT_RADIUS 6 (0.375 m) | 4,421, 17, 554 | 5,868, 455 / 504 | 4,845, 4, 321 |
| FOOT_RADIUS 8 (0.5 m) | 4,421, 17, 554 | 5,868, 455 / 504 | 4,845, 3, 321 |

- **Without HELD.** The plain distance rule of the night-traffic record loses 8 to 14 marking frames in each lane change and 16 to 26 judged frames on the second set.
- **HELD only through trusted frames.** It gives the same figures on every set. We keep HELD through unrefined matched frames, because a failed pass keeps the slot's coefficients and the lane does not move.
- **A wider threshold for gaining HELD.** It removes the same lamp lane as the compare on c0, but five lanes on markings of the first set lose their trust (5,303 to 5,298 trusted lanes, no marking frame lost), where the compare on c0 costs none.
- **A limit on the change of F from frame to frame.** It would keep a reflection from taking over a slot with HELD. The marking lanes near the foot in the lane changes move by up to 108 units (0.21 m) a frame on the rear cameras, so a limit that keeps them does little, and no such take-over was seen.
- **Radius.** At 2, some of the night lanes lie beyond the radius (0.125 m to 0.15 m from the foot). From 3 up the third set keeps four or fewer strays. At 6 and 8 two more strays on the first set's streaks are flagged, and at 8 one more lane on a marking loses its trust (5,303 to 5,302 trusted lanes) without a marking frame lost. We keep 4, which covers the 0.15 m of the night reflections with a margin and keeps a marking that is near the foot when it first comes into view untrusted over a short span.

## Runs

- `make accuracy`, `make accuracy-second` and `make accuracy-third` at `cb363fb` in the worktree's build folder, on a machine shared with heavy jobs of other work (1,102 s, 1,118 s and 1,165 s wall on 6 threads, three runs side by side). The tree held uncommitted document changes only, so the tool's commit line reads `cb363fb...+changes`.
- The first and third sets at `cb363fb` with `--foot-radius 2` and `--foot-radius 8` (127 s to 180 s each on 5 threads). Their wet strays are 26 and 17 on the first set and 9 and 3 on the third, as in the table above.
- The same at `7dfe0b2`, the first version (170.9 s, 162.3 s and 232.6 s wall on 6 threads).
- The release 1.2 model: the accuracy tool built at `716c438` with `--cells-in-view --judge straight,curved,dashed,worn,shadowed --stray-bar 0.005 --stripe-all --stripe-width 0.225`, on the three sets (109.4 s, 111.2 s and 151.4 s).
- The third set again at `7dfe0b2` with 4 threads instead of 6 (1,287 s). Its `lanes.csv`, `markings.csv` and summary figures are byte for byte those of the first run.
- `make accuracy-stray-sources ACCURACY_STRAY_SCENE=tests/cases/scenes_third/wet_dusk_lamps.txt ACCURACY_STRAY_CAMERA=rear` at `7dfe0b2`, which now passes `--foot-radius 4`. Its trace listed the lanes of frames 47 to 49. The run was stopped in its second step, the sequence with one feature left out, which this record does not use.
- The accuracy tool on the first set at `7dfe0b2` with `--diagnose`, then `python3 tools/accuracy/causes.py --set first` on it.
- `make model-tests model-smoke accuracy-smoke` pass at `cb363fb` (140 unit tests, 39 smoke checks and the smoke bar). The new unit tests check F at its bounds and its floor shifts, the strict compare, the compare on c0, a lane that appears at the foot and stays flagged, a marking that moves from 0.94 m to the foot at 6.25 cm a frame and stays trusted, a stripe through the camera at 10 m that turns onto the foot and never holds, the loss of HELD with a lost frame, and the display snapshot's bit. Each failed on a planted fault in the model (FOOT without HELD, HELD never gained, the compare taken as <=, HELD gained without the compare on c0, the display trusting a lane with FOOT set).
- `make tb-test` at `cb363fb` with the RTL of release 1.2: 41 of 41 top-level scenarios pass, every result and display frame equal to the model, since every scenario leaves FOOT_RADIUS at 0. An earlier run passed as well, but its binary may have been linked while a planted display fault was in the tree, so it was built and run again.

## Not checked

- The fourth road set was not run. The radius and the compare on c0 were chosen on the three sets above, the compare on c0 after tracing a third-set stray, so none of them is held out for the rule.
- The RTL does not have the rule. A top-level scenario with FOOT_RADIUS above 0 would fail until it has.
- Whether a real wet road gives reflections as narrow and as close to the foot as the renderer's was not checked. A camera mounted off the vehicle axis still sees each reflection through its own foot, because Z = 0 in each camera's road frame is the point below that camera.
- A reflection that joins a held marking lane and takes its slot over would keep HELD. No such case occurred in the three sets.
- A lost frame, a core reset or an unmatched frame during a lane change clears HELD, and the marking is then not trusted until it is refined clear of the camera. No lane change in the three sets had one.

## Revision after the design review

The review of the rule (design review, Review of the camera-foot rule, rows 57 to 63) worked seven cases by hand and found that the rule as first written could be defeated in three ways. HELD was gained while FOOT_RADIUS was 0, so a controller that committed the radius after its first homography kept a following car's reflection trusted for good. The lane state and HELD outlived a camera reset or a stopped pixel clock between two frames, so after an outage a reflection could be matched to a held slot at the foot. One frame in which a puddle edge bent a reflection's fit off the foot gave the slot HELD whenever abs(c0) was above the radius, which holds for a following car's headlights (0.31 m to 0.40 m). The other four findings were false sentences in the interface and the drawing rule, an origin of the homography that the rule needs but nobody required, an RTL cost estimate that missed the binding deadline, and a name clash.

The rule is now (specification, Fitter):

- CLEAR_i = min(CLEAR_s + 1, 3) when the lane is refined and clear of the camera, 0 otherwise, and HELD_i = HELD_s or CLEAR_i = 3, so a slot gains HELD in the third refined frame in a row clear of the camera;
- no lane is clear while FOOT_RADIUS is 0;
- HELD and CLEAR of every slot are cleared, with the lanes kept, at an abort marker or FIFO reset with no frame open, at a start-of-frame whose frame count is not the previous plus one, and at a start-of-frame whose set has another FOOT_RADIUS than the frame before;
- FOOT_i = refined_i and near_i and not HELD_s, as before, with the offset at the foot named F_FOOT.

The lanes themselves never change with these events, so with FOOT_RADIUS at 0 the results are those of release 1.2, as the RTL still gives them. The interface asks for FOOT_RADIUS in the commit of the first homography, requires X = 0, Z = 0 at the point below each camera, and lists in Lanes to trust every event that takes HELD away.

### Figures

`make accuracy`, `make accuracy-second` and `make accuracy-third` ran with the revised model (`483f208`, the merge of main, with the model changes of `a44dda5` uncommitted, so the tool's commit line reads `483f208...+changes`). To put the first version beside it with the same tool, the model of `cb363fb` was built with the accuracy tool of `483f208` and run on the three sets with the same options. The release 1.2 figures with this tool are those of the fourth-set record, whose runs of the first three sets repeated every earlier figure.

    first:  lane change under way, every road: marking frames with a trusted lane within 0.10 m 688 of 702, 98.01 %, trusted lanes farther than 0.50 m from every marking 0 of 821
    third:  wet roads: marking frames with a trusted lane within 0.10 m 1668 of 1720, 96.98 %, trusted lanes farther than 0.50 m from every marking 4 of 2100, 0.19 %

| Figure | Set | Release 1.2 | First version, `cb363fb` | Revised |
|---|---|---|---|---|
| Judged kinds, trusted lane within 10 cm | first | 4,421 of 4,530, 97.59 % | same | same |
| | second | 5,868 of 5,973, 98.24 % | same | same |
| | third | 4,845 of 5,016, 96.59 % | same | same |
| Judged kinds, trusted strays | first | 15 of 5,304 | 15 of 5,303 | 15 of 5,303 |
| | second | 4 of 7,071 | same | same |
| | third | 0 of 5,510 | same | same |
| Wet roads, trusted lane within 10 cm | first | 570 of 672, 84.82 % | same | same |
| | third | 1,668 of 1,720, 96.98 % | same | same |
| Wet roads, trusted strays | first | 26 of 651, 3.99 % | 19 of 644, 2.95 % | 19 of 644, 2.95 % |
| | third | 45 of 2,141, 2.10 % | 4 of 2,100, 0.19 % | 4 of 2,100, 0.19 % |
| Lane change, trusted lane within 10 cm | first | 688 of 702, 98.01 % | same | same |
| | second | 951 of 951, 100.00 % | same | same |
| | third | 452 of 456, 99.12 % | same | same |
| Lane change, trusted strays | first | 0 of 822 | 0 of 821 | 0 of 821 |
| | second | 0 of 972 | same | same |
| | third | 0 of 572 | same | same |

The second set has no wet road. The `lanes.csv` and `markings.csv` of the revised model are byte for byte those of `cb363fb` on all three sets, with FOOT on the same 8, 0 and 41 lanes. None of the three sets has a bend of a reflection away from the foot with abs(c0) above the radius, a break between frames or a change of the radius, and every marking that reaches the foot was clear of the camera for many frames before, so the count of three costs nothing here. The revision closes cases that the sets do not contain, and its cover is the model unit tests below. The wet aim stays missed on the first set, for the causes in What is left.

### RTL cost, recomputed

The binding deadline is the lane state of candidate 3. In `rtl/core/fitter.sv` the last accepted pass loads `estimate_c*` from `solve_c*` at the end of ADOPT, STORE copies them to `result_c*` and raises `publish`, and FINISH loads `state_c*`. HELD and CLEAR of slot 3 must therefore be ready in FINISH, two cycles after the estimate is final, and not at the ninth word of the publication as the first estimate assumed. F_FOOT starts from `solve_c*`, which are steady in ADOPT:

| Cycle | Work | Flip-flops |
|---|---|---|
| ADOPT | (-(64 c1 + 16 c1)) >>> 10 and (4096 c2 + 2048 c2 + 256 c2) >>> 21, c0 kept | 21 + 16 + 24 |
| STORE | F_FOOT, 25 bits, and abs(c0) against r | 25 + 1 |
| FINISH | abs(F_FOOT) against r, CLEAR, HELD and FOOT from the matched slot, into the lane results and, for candidate 3, straight into the lane state | 16 in the lane results, 12 in the lane state |

The registers of the first stage load only in ADOPT, so an unrefined candidate sees the F_FOOT of an earlier one, which does not matter because near and clear are taken with refined. Candidates 0 to 2 have at least 12 MATCH cycles after their STORE. In the core channel the SEEK state clears HELD and CLEAR on an abort marker or `fifo_in_reset`, and the opening of a frame compares its count with the last plus one and its FOOT_RADIUS with the last.

| Unit | Added | Release 1.2 | Limit, a tenth over release 1.0 |
|---|---|---|---|
| Fitter (front, rear) | about 275 LUT4 (adders of 27, 29, 29, 25 and 25 bits, four 25-bit compares, the slot logic), 115 flip-flops | 4,107 and 4,088 LUT4, 4,865 flip-flops | 4,615 and 4,642 LUT4, 5,448 flip-flops |
| Core channel control (front, rear) | about 35 LUT4, 24 flip-flops (last frame count 16, last FOOT_RADIUS 4, the frame's FOOT_RADIUS 4) | 1,480 and 1,494 LUT4, 988 and 987 flip-flops | 1,674 and 1,661 LUT4, 1,047 flip-flops |
| Host unit | FOOT_RADIUS in the shadow and both sets, 24 flip-flops, FIT [31:28] in the read mux | | |
| Display overlay | FOOT a lane in the holder, the transfer register and the snapshot, 12 flip-flops, one more input to the drawn test | 4,367 LUT4, 6,350 flip-flops | 4,794 LUT4, 6,949 flip-flops |

The tightest margin is the flip-flops of the core channel control, 59 and 60 to spare against 24 added. No EBR and no multiplier is added. The wiring also needs `set0_foot_radius` and `set1_foot_radius` through `camera_settings`, `host_unit`, `ldw_top` and `core_channel`, the field in the lists of `core_settings_checker`, and rows in `constraints/crossings.csv`. The core settings rows match `u_host.u_front_settings.set0*`, but Yosys named STRIPE_ALL after its top-level wire and the release run of `bb878a3` failed on it (`f828f51`), so the rows must also match `front_set0_foot_radius*`, `front_set1_foot_radius*` and the rear ones unless the route shows otherwise. The FINISH path, a 25-bit compare and about three LUT levels into the lane state, is as deep as the distance compares already in the fitter, and it was not timed.

### Tests

`make model-tests` runs 145 unit tests (140 before). The new or changed ones:

- `foot_value` checks `foot_offset` and that no lane is clear with FOOT_RADIUS 0;
- `foot_trust` checks CLEAR and HELD over four clear frames, the restart of the count on a near or unrefined frame, and FOOT_RADIUS 0;
- `foot_rule_radius_change` runs a stripe at the foot for five frames under 0 and expects FOOT from the first frame under 4, then a stripe 0.3 m off for five frames under 4 and expects FOOT under 8;
- `foot_rule_break_between_frames` brings a marking to the foot with HELD, then a FIFO reset, an abort marker or a skipped frame count between frames, and expects the lane kept and FOOT set, and no FOOT without the break;
- `foot_rule_bent_frames` runs the reflection X = 0.0365 Z, bent to F_FOOT = 0.47 m at c0 0.365 m for one, two and three frames, and expects FOOT after one or two and none after three;
- `foot_rule_lane_change_break` cuts the lane change with an empty frame or a core reset 0.5 m from the foot and expects no FOOT, the marking holding HELD again before it comes within the radius;
- `foot_rule_lane_change` expects HELD from the fourth frame instead of the second.

Each new test failed on a planted fault in the model, the fault taken out again: HELD gained with FOOT_RADIUS 0 (`foot_value`, `foot_trust`, `foot_rule_radius_change`), the radius compare left out (`foot_rule_radius_change`), no clear between frames (`foot_rule_radius_change`, `foot_rule_break_between_frames`), HELD after one clear frame (`foot_rule_lane_change`, `foot_rule_bent_frames`), and HELD dropped at every start-of-frame (`foot_rule_lane_change_break` with four others). `make model-smoke accuracy-smoke` passed (39 smoke checks, the smoke bar met).

### What failed or was not checked

- The first run of `foot_rule_break_between_frames` failed on the test itself, which expected HELD gone before the start-of-frame with the skipped count had been read. The count is only known at that marker.
- The RTL still does not have the rule. `make tb-test` with the release 1.2 RTL and the model of `a44dda5` passed 41 of 41 scenarios (1,558 s wall with 12 jobs beside the accuracy runs, no time-out), every scenario keeping FOOT_RADIUS at 0. The top-level cases of the review (a camera reset in state WRITE, a clock stop just after the end-of-frame, a fitter smoke test with candidate 3 refined at the foot) wait for the RTL.
- No accuracy scene has a camera mounted off the vehicle axis, and none of the three sets has a reflection bent off the foot for three frames or more, which still gains HELD.
- Keeping the lane state through one lost frame, which the review offered for lane-change assist, was not taken up. A marking straddled at the foot after a break stays flagged.
- The fourth road set was not run.
- The runs took 431 s to 586 s on 6 threads for the revised model and 624 s to 709 s on 4 threads for `cb363fb`, all six side by side beside other jobs.
