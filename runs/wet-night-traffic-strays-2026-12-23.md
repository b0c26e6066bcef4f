# Trusted stray lanes on wet_night_traffic rear, 2026-12-23

Every one of the 39 trusted stray lanes of `wet_night_traffic` rear lies on the road reflection of a headlight of the car that follows in the ego lane (scene line `vehicle = 1 -34 2`). Its left headlight gives 28 of them and its right headlight 11. No wheel track, puddle edge, lamp or marking contributes a fit point or a vote to any of them.

## Cause

At night the rear lights leave the rear camera's asphalt near 5 and its paint at 18, and no feature of the road surface gives a point. Every point of the sequence comes from the headlights of the two following cars and disappears when they are left out. Each frame has 1,216 to 1,473 points, 74 % to 89 % of them on reflections and the rest on the light discs. The headlights of the car in lane 0 are 5.7 m behind the camera at frame 0 and 1.8 m at frame 59. Its reflection lies nearer than the 5.9 m that the bottom region row sees, and its discs alone give no candidate.

The car in the ego lane has its headlights 0.70 m high, 16.0 m to 17.7 m behind the rear camera, at camera X of 0.65 m and -0.55 m. With `wet = 0.9` at night their reflection peak P0 is 1,480 to 1,660 (renderer truth), six times the luma ceiling. The streak is therefore clipped at 255 over 8 or 9 columns and fades over about 3 more on each side, 11 to 15 pixels above a luma of 20 on rows 454 to 496 of frame 5. It gives points on rows 444 to 506 (15.6 m to 11.5 m). That is about 0.2 m of road, as wide as the paint of this scene (0.15 m and 0.20 m) and narrower than the stripe reach of 0.225 m (13 to 17 pixels on those rows). Its edges rise from about 20 to 255 within four pixels, and the pixel just beyond the reach on the bright side is dark asphalt. Both edges therefore pass MAG_MIN and the stripe test. The scene document calls such a streak a few centimetres wide, which holds only where P0 stays near the ceiling.

The streak lies in the vertical plane through the camera and the light, so on the road it is a straight line from the camera's foot to the light's foot. Its two edges vote for that line as the edges of a painted line would, and the fitted lane is that line, X = (x_light / z_light) Z. The median distance of its fit points from that line is 2.2 cm or less. The lane lies 0.36 m to 0.40 m (left light) or -0.31 m to -0.37 m (right light) from the camera at 10 m, and 1.41 m to 1.51 m from the nearest ego line. The light's disc lies in the same plane, so its points project onto the same line at 21.75 m to 24.25 m and join the band as well.

The lane meets every part of the trust rule.

- It is matched. The car closes at 2 m/s, so the light's foot moves 3.3 cm a frame and the line hardly moves at 10 m. The candidate's bin centre lies at most 4.5 cm from the previous lane, well inside MATCH_DIST (0.5 m). BAND_HALF (0.4 m) holds only that streak and disc, because the streak of the other headlight is 0.68 m away at 10 m and 0.8 m away at 11.6 m, where the streaks begin.
- It is refined. All eight IRLS passes succeed on 205 to 275 fit points, 128 to 192 from the streak and 67 to 83 from the disc. The streak gives 192 fit points, three store cells of 64, in 28 of the 39 lanes. The nearest weighted point lies at 11.62 m or 11.75 m against the limit of 20 m, and abs(c2) is at most 8,238 units against 2^18.
- It is the lead candidate with 380 to 422 votes, so no vote ratio would drop it.

The two headlight streaks are three offset bins apart, so candidate merging (6 bins) lists only the stronger one. Their votes differ by a few (frame 12: 404 against 402), and the listed streak changes 20 times in the 60 frames. A frame where it changes publishes an unmatched coarse lane, and the next frame with the same winner matches and refines it. That accounts for the 21 frames without a trusted lane (frame 0 and the 20 changes).

## Strays by cause

| Cause | Light at frame 0 (camera X, Z) | Trusted strays | c0 at 10 m | Frames |
|---|---|---|---|---|
| Reflection of the left headlight, car following in the ego lane | 0.65 m, 17.70 m | 28 | 0.361 to 0.400 m | 1 to 11, 14, 18 to 28, 39 to 42, 50 |
| Reflection of the right headlight of the same car | -0.55 m, 17.70 m | 11 | -0.312 to -0.367 m | 16, 30 to 32, 35, 46, 52, 53, 56 to 58 |
| Wheel track, puddle edge, lamp streak, other surface | | 0 | | |
| Total | | 39 | | |

Points under the 39 lanes, from the renders with one feature left out:

| Source | Fit points per lane | Voters of the candidate bin per lane |
|---|---|---|
| Headlight reflection on the road | 128 to 192 | 371 to 411 |
| Reflection inside a puddle | 0 | 0 |
| Headlight disc | 67 to 83 | 5 to 17 |
| Puddle edge, wheel track, other | 0 | 0 |

The sequence run again with one feature left out (`make accuracy-stray-sources`):

| Sequence as run | Lanes | Trusted | Trusted strays |
|---|---|---|---|
| As written | 60 | 39 | 39 |
| Without vehicles | 0 | 0 | 0 |
| Without the car following in the ego lane (vehicle 3) | 0 | 0 | 0 |
| Without any one of the other four vehicles | 60 | 39 | 39 |
| Without puddles, wheel tracks or lamps | 60 | 39 | 39 |
| Dry road (discs, no reflections) | 0 | 0 | 0 |
| Roughness halved to 0.02 | 60 | 36 | 36 |
| Stripe reach 0.15 m | 60 | 45 | 45 |
| Stripe reach 0.10 m | 60 | 45 | 45 |

A narrower stripe reach does not remove the lanes. At 0.10 m (3 to 15 pixels) the frame keeps 443 to 572 points and the stray bin gets about 90 votes instead of 400, but the tapered ends of each streak still pass, and the store still takes 180 to 192 fit points from it. The listed streak then changes only 14 times, so more frames trust it. Such a reach would also reject paint wider than 0.10 m.

Lines from the trace:

    frame 12 points 1459 1084/0/375/0/0/0 candidates (15 0 30 404) peaks (15 0 30 404) (17 9 33 402) (17 11 33 401) (15 2 30 400) lights (head 0.65 17.30 1516) (head -0.55 17.30 1516) (head 4.30 4.90 3589) (head 3.10 4.90 3914)
    stray frame 2 lane 0 bin (17 9 33) votes 422 lead 422 c0 0.365 c1 0.0365 c2 3.52e-05 previous c0 0.365 trusted 1 n 262 passes 8 z_near 11.62 fit 11.62 to 24.25 marking 1.51 fit 192/0/70/0/0/0 voters 410/0/12/0/0/0 light head 0.65 17.63 peak 1488 across -0.004
    stray frame 31 lane 0 bin (15 1 30) votes 404 lead 404 c0 -0.330 c1 -0.0338 c2 1.08e-04 previous c0 -0.330 trusted 1 n 265 passes 8 z_near 11.75 fit 11.75 to 23.00 marking 1.44 fit 192/0/73/0/0/0 voters 391/0/13/0/0/0 light head -0.55 16.67 peak 1571 across -0.006

Row 472 of frame 5 (13.4 m, reach 15 pixels), columns 665 to 682, across the left headlight's streak:

    3 11 19 40 95 219 255 255 255 255 255 255 255 255 156 72 23 11

## Candidate changes, none tried

- **Point test.** An upper luma limit would catch the clipped core only. In frame 5, 356 of the 1,075 streak points have a 255 in their 3x3 neighbourhood, and the faded ends of the streak (rows 496 to 506, 112 to 185) would still pass. We do not expect it to remove the lanes.
- **Trust or fit rule.** Every reflection streak is a road line through the camera's foot, and all 39 lanes have abs(X at Z = 0) = abs(c0 - 10 c1 + 100 c2) below 0.15 m. A marking passes that close only during a lane change. As a trust rule on the published lanes of this run (not through the model), distrusting such lanes removes 40 of the 45 wet strays of the third set (the 39 and one of `wet_dusk_lamps` rear) and loses 8 judged marking frames, all in the lane change of `dashed_overtake` front (4,845 to 4,837 of 5,016). It also distrusts 7 more lanes on markings (2 of `dashed_overtake` rear, 4 of `shadowed_poplars` rear, 1 of `wet_day_traffic` rear) without losing a marking frame. The first and second sets, with the lane change of `dashed_lane_change`, were not measured.
- **Candidate list and matching.** No change. The stray is the only candidate and the lead.

## Runs

The model and renderer are those of `f6a8dac`. Every command ran under `nice -n 15` with at most 4 threads.

- `make -j4 build/accuracy/accuracy build/ldw_render` and `make accuracy-third ACCURACY_THREADS=4` at `f6a8dac` (225.7 s wall on 4 threads). The summary repeats the earlier record, 45 of 7,651 trusted lanes stray with 39 on `wet_night_traffic` rear, and every trusted lane of that camera is one of them.
- `make accuracy-stray-sources` at `9d91085`, which adds `tools/accuracy/stray_sources.cpp` and changes no model or renderer file (8 min 28 s wall, one thread for each of the two steps). Its trace lists the same 39 lanes with the same c0 as the `lanes.csv` of the third run. It writes `build/accuracy/strays/trace.txt` and `counterfactual.txt`.
- `build/accuracy/stray_sources --scene tests/cases/scenes_third/wet_night_traffic.txt --camera rear --stripe-width 0.10` at `9d91085` (96 s), for the reach of 0.10 m above.
- `build/ldw_render tests/cases/scenes_third/wet_night_traffic.txt -o DIR --first 5 --count 1 --camera rear`, read with a short numpy script that was not kept. It gave the streak widths, the row profile and the saturated share above, and recounted the stripe test on that frame (1,441 points against the model's 1,444, the difference coming from taking the magnitude as 1.6468 times the Euclidean norm instead of the CORDIC).
- The trust-rule figures above come from the `lanes.csv` and `markings.csv` of the third run.

## Not checked

- A point is given to a feature when it disappears from the same frame rendered without that feature, and to a disc when it lies within two pixels of the drawn disc. A point that needs two features at once is counted under the first of reflection, disc, puddle and track. No point of this sequence fell outside those sources.
- The 4 strays of `wet_dusk_lamps` rear and 2 of `wet_day_traffic` rear were not traced. `make accuracy-stray-sources` with `ACCURACY_STRAY_SCENE` set to their scene files runs the same trace on them.
- Whether a real wet road at night gives a reflection this wide at this P0 was not checked. The renderer's reflection model was taken as written.
- The RTL was not run. The model is bit-exact to it by the verification document.
