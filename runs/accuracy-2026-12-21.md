# Accuracy run, 2026-12-21

We rendered every road sequence of `tests/cases/scenes` for both cameras and ran each camera's frames in order through the bit-exact model, so every frame is fitted from the lanes that the previous frame published. The fitted offset at 10 m was compared with the renderer's truth. With the specification as written the bar is missed (83.7 % of marking frames within 10 cm against 95 %), and no register setting closes the gap. One change to the candidate rule brings the figure to 97.8 %, measured on a copy of the model. The change was then made in the specification, the model and the peak engine, and `make accuracy` on commit `d3d5102` gives the same figure, 4,429 of 4,530 marking frames (97.77 %) within 10 cm, bar met:

    time 91.6 s wall on 6 threads, render 422.1 s, model 94.0 s (46.6 ms a frame)
    error at 10 m, mm: median 4.7, 90 % 29.3, 95 % 125.0, 99 % 2322.3, largest 3754.8 (0 markings with no lane)
    judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 4429 of 4530, 97.77 %, frames with every visible marking within 0.10 m 1584 of 1658, 95.54 %
    bar 95.00 % of judged marking frames, at least 400 of them: met

The tree of that run had uncommitted changes to testbenches, the FIFO and the top level, none of which the model or the renderer reads.

The runs were made at commits `a2454b4` and `c0def83` with uncommitted changes in the tree (RTL and testbenches in progress, and `tools/accuracy/` itself). `model/`, `rtl/tables/`, `tests/cases/scenes/` and the specification were clean and are unchanged since `5de8fb8`, so both commits run the same model and scenes.

## Method

- The 15 road cases give 30 camera sequences and 2,016 frames, with 5,202 visible marking frames on 1,874 frames. The five judged kinds hold 4,530 of them on 1,658 frames. The three density cases are not road scenes and are skipped.
- Each camera gets a `Channel` with the homography registers from `fit_registers` for its pose. Every other register keeps its reset value, except CELL_SHIFT (see below).
- For every frame and every marking that the truth flags visible, we take the published lane whose c0 (2^-9 m units) lies nearest the true c0. The error is |c0_fit - c0_true| in metres. A marking frame passes at 0.10 m or less.
- A failure is classed as `no_lane` when the nearest lane is more than 0.5 m away, `coarse` when a lane lies within 0.5 m but was not refined, and `refined_off` otherwise. It is also classed by how far the marking's strongest peak (bin centre within 0.375 m of the truth) got: into the candidate list, dropped as weak by the end-of-scan vote ratio, merged into a stronger peak within six offset bins, or crowded out of a full list.
- The model is linked with its bound checks on. No bound was violated in any run.

We judge the bar on marking frames, because the requirement counts the frames on which a given marking is visible and asks about that marking's offset. The share of frames on which every visible marking passes is stricter and is given alongside. The bar is judged on the five road kinds that the requirement names (straight, curved, dashed, worn, shadowed). The wet cases are reported as well but are not part of the judged set.

CELL_SHIFT is set per camera to the smallest value whose 16 cells cover the Z window up to the centre of the top region row. That gives 11 for every front camera, 10 for the truck rear cameras (which see to about 22 m) and 8 for the car rear cameras (which see to about 10 m). With the reset value of 11 a car rear camera fills only two 4 m cells, so its fit has 128 points from the far rows of each cell. In `narrow_country` rear this left 11 marking frames off by 12 to 26 cm once the weak rule was changed. They all pass with CELL_SHIFT at 8. The rule uses only the camera's own registers.

`make accuracy` runs the judged configuration on six threads, and `make accuracy-smoke` runs 16 frames of `dashed_motorway` front for CI.

## Results

| Configuration | Five kinds, marking frames | Five kinds, frames | Six kinds, marking frames | Lanes published | Lanes with no marking within 0.5 m |
|---|---|---|---|---|---|
| Reset registers | 3,785 of 4,530, 83.55 % | 64.29 % | 80.82 % | 5,202 | 172 |
| CELL_SHIFT in view (`make accuracy`) | 3,791 of 4,530, 83.69 % | 64.66 % | 80.93 % | 5,202 | 170 |
| Weak rule at 16 v < v0, reset registers | 4,415 of 4,530, 97.46 % | 94.69 % | 93.54 % | 6,514 | 333 |
| Weak rule at 16 v < v0, CELL_SHIFT in view | 4,429 of 4,530, 97.77 % | 95.54 % | 93.81 % | 6,514 | 332 |

The last two rows are from a copy of the model with one line changed (below). From the `make accuracy` report:

    time 91.0 s wall on 6 threads, render 423.4 s, model 94.0 s (46.6 ms a frame)
    error at 10 m, mm: median 5.9, 90 % 3578.4, 95 % 3601.1, 99 % 7204.7, largest 10833.3 (0 markings with no lane)
    judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 3791 of 4530, 83.69 %, frames with every visible marking within 0.10 m 1072 of 1658, 64.66 %
    bar 95.00 % of judged marking frames, at least 400 of them: MISSED

By road kind (marking frames within 10 cm):

| Road | Marking frames | As specified | Weak rule at 16 v < v0 |
|---|---|---|---|
| straight | 715 | 82.66 % | 98.88 % |
| curved | 1,470 | 88.37 % | 99.59 % |
| dashed | 1,202 | 83.61 % | 99.17 % |
| worn | 551 | 86.21 % | 99.46 % |
| shadowed | 592 | 71.11 % | 87.50 % |
| wet (not judged) | 672 | 62.35 % | 67.11 % |

By camera and by frame in the sequence, on the five judged kinds:

| Group | Marking frames | As specified | Weak rule at 16 v < v0 |
|---|---|---|---|
| front | 2,916 | 79.46 % | 96.67 % |
| rear | 1,614 | 91.33 % | 99.75 % |
| frame 0 | 64 | 67.19 % | 76.56 % |
| frame 1 | 64 | 82.81 % | 96.88 % |
| frames 2 to 5 | 251 | 81.27 % | 97.21 % |
| frames 6 and later | 4,151 | 84.10 % | 98.15 % |

Failures on the five judged kinds by cause:

| Cause | As specified | Weak rule at 16 v < v0 |
|---|---|---|
| no lane within 0.5 m, peak dropped as weak | 658 | 10 |
| no lane within 0.5 m, peak merged or crowded out | 28 | 25 |
| no lane within 0.5 m, other | 3 | 1 |
| lane within 0.5 m, not refined | 31 | 24 |
| refined, more than 10 cm off | 19 | 41 |
| total | 739 | 101 |

The run takes about 90 s of wall time on six threads. Rendering is 80 % of the CPU time (about 0.21 s a frame), and the model with bound checks takes 41 to 51 ms a frame.

## Causes

**Weak candidates dropped at the end of the scan.** The rule that drops every entry with 4 v < v0 removes 699 of the 992 failing marking frames over all six kinds, 626 of them dashed markings and 548 within 3 m of the camera axis. The votes of a marking follow its painted length in view. A dashed line with 3 m dashes and 9 m gaps has a quarter of the paint of the solid line on the other side of the lane, and perspective favours whichever marking the near rows happen to see. The dropped markings had a median of 1/6.4 of the lead votes, and one in ten had less than 1/11. In `straight_truck` front, frame 30, the dashed line of the ego lane at +1.32 m peaks at 263 votes against 1,787 for the solid line at -2.18 m, so only the two solid lines are published. PEAK_THRESHOLD, ZMIN and ZMAX cannot change the ratio. Raising ZMIN to 6 m or 8 m lowered the figure over all six kinds to 80.4 % and 76.1 %, and the other registers in the sweep below moved it by less than 1 %.

**Camera-fixed streaks on the wet road.** `wet_streaks` has nine bright streaks per camera (luma 175 to 245 against 189 for the wet paint) that run along the road like markings. With the weak rule changed, 161 of its 480 published lanes lie away from every visible marking, on streaks. Of the marking frames that fail there, 112 lost their peak to a stronger streak peak within six offset bins and 49 found the list of four full. No threshold register separates the streaks from the paint, and the four candidates are fixed by the requirement. This keeps the six-kind figure at 93.8 %.

**Markings seen only far away.** In `shadowed_bridge` front the bridge shades the paint near the camera, but the truth counts the marking as visible because shadows do not change visibility. The fit then extrapolates a quadratic from points beyond the shadow (22 m to 40 m on frame 12) back to 10 m and lands 10 to 47 cm off. All 41 refined failures on the judged kinds come from bands whose nearest point lies beyond 15 m (39 in `shadowed_bridge`, 2 in `shadowed_trees`).

**First frames.** Frame 0 has no lane state, so every lane is the centre of its candidate bin. That is up to 12.5 cm off when the peak lies in the marking's own offset bin, and more when the heading or curvature bin is wrong. With the weak rule changed, 13 of the 15 failures at frame 0 are of this kind.

**A lane held at a bad start.** In `straight_car` front the first candidate for the dashed line at -1.76 m has curvature bin 15. Its band catches 64 points from the far rows of one cell, D is not positive and the first pass fails, so the lane keeps its coarse coefficients. The next candidate matches it again within MATCH_DIST, and the same happens on frames 1 to 4.

**Arithmetic.** The arithmetic is not what limits the figure. Refined lanes whose band reaches within 15 m have a median error of 5.1 mm (front) and 3.3 mm (rear), with 90 % below 14.5 mm and 11.7 mm. The signed median per camera sequence lies between -9.3 mm and +7.4 mm over every pose, including the yawed and rolled ones, so the homography register precision and the CORDIC direction at far range give no visible bias. The one exception is `wet_streaks` front at +43 mm, where a streak lies inside the band.

Register sweep over all six kinds with the specification as written (each register alone from its reset value, figure at reset 80.82 %):

| Register | Values tried | Range of the figure |
|---|---|---|
| PEAK_THRESHOLD | 20, 80, 160 | 80.24 % to 80.82 % |
| BAND_HALF | 102, 154, 307, 410 | 80.18 % to 80.62 % |
| WEIGHT_SHIFT | 1, 3 | 80.45 % to 80.62 % |
| MATCH_DIST | 128, 512 | 80.62 % to 80.68 % |
| FIT_MIN_POINTS | 8, 64 | 80.82 % |
| CELL_SHIFT | 10, 12 | 79.85 % to 80.51 % |
| FIT_PASSES | 4 | 80.85 % |
| ZMIN, ZMAX | ZMIN 5 m to 9 m, ZMAX 25 m and 30 m | 72.72 % to 80.97 % |

With the weak rule changed and CELL_SHIFT in view, BAND_HALF, WEIGHT_SHIFT, MATCH_DIST and ZMIN moved the six-kind figure between 93.3 % and 94.1 % with no consistent trend, and PEAK_THRESHOLD at 80 and 160 lowered it to 93.4 % and 90.9 %. We kept the reset values, because gains of a few tenths on the same scenes would be fitted to them.

## Changes

1. Adopted as a fixed rule, without a register field. Drop a candidate at the end of the scan when 16 v < v0 instead of 4 v < v0. In the model this is the comparison in `scan_peaks` (`model/src/peaks.cpp`), and in the peak engine it is the shift of the compare. The judged figure goes from 83.69 % to 97.77 % and the frame figure from 64.66 % to 95.54 %. The cost is more lanes. Lanes with no marking within 0.5 m go from 170 to 332 of 6,514, about half of them on the wet streaks, and pairs of lanes closer than 0.5 m in one frame go from 1 to 14 over 2,016 frames. Without the rule at all the figure is 93.71 % over six kinds (against 93.54 % at 16 v < v0, both with reset registers), but the lanes that lie more than 0.5 m from every marking go from 319 to 606, so the ratio is still worth keeping. A 4-bit shift in the PEAK word, with 4 at reset, would let the host choose.
2. Not adopted. When the first IRLS pass of a matched candidate fails, publish the candidate's coarse lane rather than the previous coefficients, so a bad start is not carried forward. This gained 3 marking frames (97.84 %), all in `straight_car` front, and needs no new state.

Both were first measured on a copy of the model built the same way.

## Not done or not checked

- The figures come from the model. The RTL has not been run on these scenes.
- The wet cases miss 95 % in every configuration (67.11 % at best) because of the streaks, and the six-kind figure stays below the bar even with both changes (93.87 %).
- The shadowed cases depend on the truth rule that shadows leave a marking visible. We did not change it.
- The tuning of CELL_SHIFT and the sweeps above were made on the same scenes that give the figures. No held-out set was used.
