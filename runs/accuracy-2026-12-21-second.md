# Accuracy run on a second set of roads, 2026-12-21

After the first accuracy run three things were open: the shadowed roads reached only 87.5 %, the controller had no rule for which lanes to trust, and the settings had been chosen on the scenes that give the figure. We looked for the cause of the shadowed failures, chose a trust rule, froze both with the register rule of the first run, and then wrote a second set of fifteen road sequences and ran it once. The bar is met on both sets:

| Set | Marking frames within 10 cm, five kinds | Shadowed | Stray lanes | Stray lanes passing the trust rule |
|---|---|---|---|---|
| First, `tests/cases/scenes` (`make accuracy`) | 4,429 of 4,530, 97.77 % | 87.50 % | 317 of 6,514 | 213 of 6,211 |
| Second, `tests/cases/scenes_second` (`make accuracy-second`) | 5,882 of 5,973, 98.48 % | 94.42 % | 250 of 7,673 | 113 of 7,340 |

No change was made to the specification, the model or the RTL. The shadowed failures come from paint that the marking-point test cannot see in a shadow. A fix for that needs a new point test, which we measured on a copy of the model and describe below for a decision.

The runs were made at commit `bba2860` with uncommitted changes in the tree. Those were this work (`tools/accuracy/`, `tests/cases/scenes_second/` and documents) and other work in progress on the RTL, the testbenches and the display part of the model. The frame path of the model (`gradient`, `fifo`, `projection`, `vote`, `peaks`, `fitter`, `core`, `settings` and `Channel::process`), `rtl/tables/`, `model/scene/` and `tests/cases/scenes/` were as committed. The first set gives the same figures as in the first run. From `build/acc/accuracy/full/summary.txt` and `build/acc/accuracy/second/summary.txt`:

    first:  judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 4429 of 4530, 97.77 %, frames with every visible marking within 0.10 m 1584 of 1658, 95.54 %
            stray lanes (farther than 0.50 m from every marking), every road: 317 of 6514 lanes, 213 of 6211 trusted lanes
            trust rule matched, refined, judged roads: marking frames with a trusted lane within 0.10 m 4374 of 4530, 96.56 %, 55 lost to the rule
    second: judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 5882 of 5973, 98.48 %, frames with every visible marking within 0.10 m 2038 of 2112, 96.50 %
            stray lanes (farther than 0.50 m from every marking), every road: 250 of 7673 lanes, 113 of 7340 trusted lanes
            trust rule matched, refined, judged roads: marking frames with a trusted lane within 0.10 m 5817 of 5973, 97.39 %, 65 lost to the rule

## Method

- Both sets run as in the first record. Each camera gets the homography registers of its pose and CELL_SHIFT from the rule in view, and every other register keeps its reset value. The model is linked with its bound checks, and no bound was violated.
- A marking frame passes when the published lane nearest the true c0 lies within 10 cm at 10 m. The failure classes are those of the first record.
- A lane is stray when it lies more than 0.5 m from every marking at 10 m, visible or not. The first record counted 332 such lanes, but that count took every lane that was not the nearest lane of some marking, so a second lane on one marking counted as stray. By distance alone the first set has 317. The tool prints both.
- The tool now also reports the trust rule (below) for every run, with a `--trust` option for other rules, and adds the trust fields and the distance of every lane to `lanes.csv`.

## Shadowed roads

The 74 failing marking frames of the first set's shadowed roads fall into three groups:

- 41 refined lanes more than 10 cm off (39 in `shadowed_bridge` front, 2 in `shadowed_trees` front). Every one was fitted to a band whose nearest point lies beyond 15 m, so the quadratic is extrapolated back to 10 m.
- 26 markings with no lane within 0.5 m. In `shadowed_bridge` front, 19 dashed markings lost their peak to a stronger peak within six offset bins or found the list full (side lobes of the solid lines take the places). In `shadowed_trees` front, the dashed line of frames 0 to 6 was crowded out and then dropped as weak.
- 7 unrefined lanes, 3 of them at frame 0 of `shadowed_trees` rear.

Extrapolation is therefore only part of it. All three groups come from one cause, which is that the marking-point test loses paint in a shadow. With the same seeds and the shadow factor set to 1.0, the two sequences give 589 of 592 (99.49 %), and the 3 left are the frame 0 lanes.

The luma test is what loses the paint, not the magnitude test. A shadow factor of 0.35 takes paint from 215 to 75 and asphalt from 95 to 33. The step of 42 still gives a CORDIC magnitude well above MAG_MIN, but the 3x3 luma maximum stays below LUMA_MIN. Frame 12 of `shadowed_bridge` front, rows 420 to 520 (under the bridge), through the model's gradient stage:

    rows 420-520: 2040 pixels with m >= 200, 2040 of them with luma max < 128 (m 200..324, luma max 71..80)

In the lit road the same luma test is what rejects shadow edges, because a shadow edge on asphalt has a larger magnitude than shaded paint (a step of 62) and differs from it only in its brightest luma. Locally both are steps between two levels, and which one is paint depends on the shadow factor and the paint contrast, so a test on the 3x3 neighbourhood cannot keep the one and drop the other in general.

No register setting gives a fix. We tried the point thresholds for all scenes at once, and two changes of the fit on a copy of the model:

| Change (first set) | Shadowed | Five kinds | Worn |
|---|---|---|---|
| as specified | 87.50 % | 97.77 % | 99.46 % |
| LUMA_MIN 96 | 72.97 % | 95.50 % | 96.91 % |
| LUMA_MIN 64 | 89.53 % | 97.66 % | 96.73 % |
| MAG_MIN 140 | 88.51 % | 97.99 % | 99.64 % |
| LUMA_MIN 64, MAG_MIN 140 | 88.85 % | 96.51 % | 88.02 % |
| c2 held at the previous lane's value when no band point lies nearer than 10 m (model copy) | 86.15 % | 90.02 % | 92.20 % |
| the same with 15 m | 86.15 % | 97.48 % | 99.46 % |
| stripe test (model copy, below) | 95.95 % | 98.87 % | 99.46 % |

A lower LUMA_MIN lets the shaded paint in, but also every shadow edge, and the bands of dashed lines then fit the shadow edges (54 to 99 refined lanes off in the shadowed roads). A controller cannot set the thresholds per region, and a shadowed frame always holds lit road as well. Holding c2 when the points are far does not help either. The previous c2 comes from the same far points. The outer lines of a wide road enter the image only at 10 m to 12 m, so the 10 m rule freezes their c2 at the coarse bin and drops the curved roads to 84.7 %. We kept the registers and the fit as they are.

### Proposed stripe test

What separates paint from a shadow edge is width: paint is a bright run a few tenths of a metre wide, and the lit side of a shadow edge goes on. We measured this test on a copy of the model. A region pixel with m >= MAG_MIN whose 3x3 luma maximum is below LUMA_MIN is still a point when gx is not zero and

    2 Y(u + s (R + 1), v) <= Y(u + s, v) + Y(u - s, v),   s = sign(gx),   R = max(2, (STRIPE_SLOPE y + STRIPE_BASE) >> 8)

with Y the luma of row v and columns clamped to the image. The luma one reach beyond the bright side must fall back at least halfway to the dark side. R is 0.3 m in pixels on the row, linear in y, from two new settings that the controller computes from its homography: STRIPE_BASE = round(256 x 0.3 x P(0)) and STRIPE_SLOPE = round(256 x 0.3 x (P(H/2 - 1) - P(0)) / (H/2 - 1)), where P(y) is the lateral pixels per metre at x = 0 (P = 512 S3^2 / (2^e1 abs(h11 S3 - h31 S1))). Pixels with luma maximum at or above LUMA_MIN are tested as today.

| Stripe test | First set, five kinds | First set, shadowed | Second set, five kinds | Second set, shadowed | Stray lanes (first, second) |
|---|---|---|---|---|---|
| as specified | 97.77 % | 87.50 % | 98.48 % | 94.42 % | 317, 250 |
| with the stripe test | 98.87 % | 95.95 % | 99.36 % | 98.77 % | 291, 214 |

The test was fixed before the second set was written, with 0.3 m (the widest marking, 0.2 m, and a margin) and the halfway rule chosen in advance. A first try with R from the exact P(y) in floating point gave 96.45 % shadowed on the first set, and nothing else was tried. The other road kinds do not move, wet goes from 67.11 % to 66.67 %, and the median point count of a frame rises from 5,685 to 5,970. The test encodes a guess at what paint looks like, and it has only been run on this renderer's roads.

It would touch `rtl/camera/gradient.sv` (a third copy of the row buffer, read at u + R + 1 and u - R - 1, with the row neighbours and the sign of gx carried in the tag), `rtl/camera/marking_points.sv` (the compare), `rtl/camera/camera_pkg.sv`, `rtl/camera/cam_channel.sv` and the host settings (`rtl/host/camera_settings.sv`, a new settings word of two fields), the model (`marking_points` and `Settings`), the specification (Marking points, Settings block) and one EBR per camera. R reaches about 150 pixels on the near rows of a car's rear camera, so the row copy must be read anywhere within about ±150 columns. The density scenes use a 118 luma level that fails LUMA_MIN on purpose. A narrow 118 stripe on black could pass the stripe test, so their levels or widths would have to be planned again. We made none of these changes.

## Trust rule

The controller is told to trust a lane when STATUS has valid, matched and refined set (Result block in the interface document). Only the per-block fields were considered. Rules on the first set, as computed from the tool's `lanes.csv` (stray lanes over all six kinds, marking frames over the five judged kinds):

| Rule | Trusted lanes | Stray lanes trusted | Of them on judged roads | Marking frames within 10 cm on trusted lanes | Lost to the rule |
|---|---|---|---|---|---|
| every lane | 6,514 | 317 | 138 | 97.77 % | 0 |
| matched and refined | 6,211 | 213 | 56 | 96.56 % | 55 |
| refined, n >= 128 | 6,157 | 211 | 54 | 96.23 % | 70 |
| refined, n >= 256 | 5,056 | 172 | 16 | 83.05 % | 667 |
| refined, votes >= 100 | 5,936 | 197 | 44 | 95.85 % | 87 |
| refined, votes >= 200 | 5,422 | 165 | 21 | 91.37 % | 290 |
| refined, 8 votes >= votes of lane 0 | 5,813 | 174 | 30 | 92.74 % | 228 |
| refined, 4 votes >= votes of lane 0 | 5,047 | 143 | 27 | 83.25 % | 658 |
| refined in this and the previous result, through the matched slot | 5,978 | 146 | 4 | 95.10 % | 121 |

The row for 8 votes was also run through the tool (`--trust refined,ratio=8`) and gives the same figures. A floor on votes or on n removes dashed lines before it removes stray lanes, because a near dashed line has a sixth of the votes of the solid line beside it. Matched and refined costs 55 marking frames, 52 of them at frames 0 and 1 where the lane is new, and keeps 96.56 %. Of the 213 stray lanes that pass it, 157 are on the wet roads, most of them on the streaks, which look like markings to every stage. The two-frame rule removes nearly every stray lane on the judged roads, but it leaves the figure only 0.1 % above the bar, so we give it only as an option for a controller that tracks lanes itself.

| Set | Lanes | Stray | Trusted | Stray and trusted | Marking frames within 10 cm, trusted lanes only | Lost to the rule | Trusted lanes within 10 cm of a marking |
|---|---|---|---|---|---|---|---|
| First | 6,514 | 317 | 6,211 | 213 | 4,374 of 4,530, 96.56 % | 55 | 5,808, 93.51 % |
| Second | 7,673 | 250 | 7,340 | 113 | 5,817 of 5,973, 97.39 % | 65 | 6,978, 95.07 % |

The last column counts hidden markings too, because a lane on a line that the truth marks not visible is not a wrong lane. On the first set's judged roads the rule cuts the stray lanes from 138 to 56.

## Second set

The fifteen sequences of `tests/cases/scenes_second` have 5,973 marking frames on 2,112 frames, against 4,530 on 1,658 for the same five kinds in the first set. Their poses, lane widths, radii, dash patterns, wear and shadows are new, and they are listed in the scene renderer document (Cases, Second set). The renderer was not changed. `make accuracy-second` ran once, after the rules above were frozen, in 110.0 s on six threads.

| Road | Marking frames | Within 10 cm | No lane | Not refined | Refined, off |
|---|---|---|---|---|---|
| straight | 785 | 99.11 % | 0 | 4 | 3 |
| curved | 1,730 | 99.42 % | 2 | 6 | 2 |
| dashed | 1,645 | 99.82 % | 0 | 3 | 0 |
| worn | 594 | 99.49 % | 0 | 3 | 0 |
| shadowed | 1,219 | 94.42 % | 42 | 12 | 14 |
| front | 3,527 | 98.19 % | 38 | 17 | 9 |
| rear | 2,446 | 98.90 % | 6 | 11 | 10 |
| frame 0 | 83 | 75.90 % | 0 | 20 | 0 |
| frames 6 and later | 5,473 | 98.94 % | 42 | 3 | 13 |

Of the 91 failing marking frames, 68 are on shadowed roads, with the cause found on the first set. In `shadowed_convoy` front a truck shadow lies over the near part of the left line, which then alternates between a coarse lane 0.76 m off and a refined lane (16 merged), and the dashed line right of the lane finds the list of four full (17). In `shadowed_underpass` front the bridge shades the near field on the first frames, and the solid line is fitted from 19 m out (4 refined off, 9 not refined). With the stripe test these sequences reach 99.65 % and 95.91 % (above). Sixteen of the other 23 are at frame 0, where every lane is a bin centre, as in the first set.

The stray lanes of the second set come mostly from four camera sequences: `s_bend_tight` front 73 and `straight_bus` front 53 (both the bus camera), `straight_narrow` rear 28 (refined lanes near 3.4 m, where no line lies) and `shadowed_convoy` front 26.

## Not done or not checked

- The figures come from the model. The RTL has not been run on either set.
- The shadowed roads are below 95 % on their own in both sets (87.50 % and 94.42 %). The bar is judged on the five kinds together, and it is met there. The stripe test that would close the gap is not in the specification.
- The register experiments and the stripe test were measured on the first set, and the stripe test also on the second set. Neither was adopted, and nothing was tuned on the second set.
- The trust rule rests on two sets of synthetic roads from one renderer. How often a real road gives a stray lane that passes it is not known.
- The wet cases are not part of the second set, so the streaks were not tried again.
- `scene_test` checks the coverage of the first folder only. The second folder is parsed by the accuracy run, which stops on a file that does not parse.
- `make release` runs `make accuracy` but not `make accuracy-second`.
- Besides the one frozen run, the second set was run with the stripe test (above) and once with FIT_PASSES at 0 to see `make accuracy-second` fail (60.87 %, bar MISSED, make stops with an error).
