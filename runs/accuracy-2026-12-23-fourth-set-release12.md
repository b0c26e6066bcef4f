# Fourth road set with the release 1.2 model, 2026-12-23

The fourth set (`tests/cases/scenes_fourth`, scene document, Fourth set) was written before the model is changed for the road reflections of lights on wet roads, so that the change can be judged on roads that nobody has studied. `make accuracy-fourth` ran it once, here, at commit `9964022` with the release 1.2 model (nothing under `model/src` or `model/include` differs from `716c438`), with the options of `accuracy-third` (`--stripe-all --stripe-width 0.225 --stray-bar 0.005`). It ran to its end on the first attempt, so no run that crashed is to be recorded. Nothing was tuned on the set, and its frames and stray lanes were not looked at one by one. It will run once more with the changed model.

    judged on straight,curved,dashed,worn,shadowed: marking frames within 0.10 m 4571 of 4669, 97.90 %, frames with every visible marking within 0.10 m 1388 of 1481, 93.72 %
    judged roads: trusted lanes farther than 0.50 m from every marking 0 of 5126, 0.00 %
    bar 95.00 % of judged marking frames within 0.10 m by any lane and by a trusted lane, at most 0.50 % of judged trusted lanes stray, at least 400 marking frames: met
    trust rule matched, refined, judged roads: marking frames with a trusted lane within 0.10 m 4514 of 4669, 96.68 %, 57 lost to the rule
    wet roads: marking frames with a trusted lane within 0.10 m 1998 of 2166, 92.24 %, trusted lanes farther than 0.50 m from every marking 256 of 2637, 9.71 %
    lane change under way, every road: marking frames with a trusted lane within 0.10 m 961 of 1000, 96.10 %, trusted lanes farther than 0.50 m from every marking 64 of 1279

## Judged kinds

From the tool's `road` and `trust by road` tables.

| Kind | Marking frames | Any lane within 10 cm | Trusted within 10 cm | Trusted lanes | Trusted strays |
|---|---|---|---|---|---|
| straight | 766 | 764 (99.74 %) | 754 (98.43 %) | 826 | 0 |
| curved | 1,082 | 1,078 (99.63 %) | 1,064 (98.34 %) | 1,221 | 0 |
| dashed | 1,318 | 1,241 (94.16 %) | 1,230 (93.32 %) | 1,428 | 0 |
| worn | 699 | 697 (99.71 %) | 688 (98.43 %) | 826 | 0 |
| shadowed | 804 | 791 (98.38 %) | 778 (96.77 %) | 825 | 0 |
| judged total | 4,669 | 4,571 (97.90 %) | 4,514 (96.68 %) | 5,126 | 0 |

The judged bars (95 % and 0.5 % of trusted lanes stray) are met, as on the first three sets.

## Lane changes

A lane change frame is one in which the raised-cosine lane change is under way (scene document, Road and vehicle). The set has one on a dry road (`dashed_merge_right`, judged) and one on a wet road (`wet_dusk_lane_change`).

| Rows of the lane change table | Marking frames | Any lane within 10 cm | Trusted within 10 cm | Trusted lanes | Trusted strays |
|---|---|---|---|---|---|
| every road | 1,000 | 968 (96.80 %) | 961 (96.10 %) | 1,279 | 64 |
| judged roads | 528 | 528 (100.00 %) | 528 (100.00 %) | 700 | 0 |
| wet roads | 472 | 440 (93.22 %) | 433 (91.74 %) | 579 | 64 |

## Wet roads

Trusted within 10 cm from `markings.csv` and trusted strays from `lanes.csv`, per road and camera. Their totals equal the tool's wet line above.

| Wet road | Light | Marking frames front, rear | Trusted within 10 cm front, rear | Trusted lanes front, rear | Trusted strays front, rear |
|---|---|---|---|---|---|
| wet_day_two_way | day | 180, 180 | 177, 177 | 177, 177 | 0, 0 |
| wet_day_motorway | day | 240, 240 | 236, 236 | 236, 236 | 0, 0 |
| wet_dusk_two_way | dusk | 180, 146 | 162, 131 | 174, 173 | 10, 31 |
| wet_dusk_lane_change | dusk | 445, 188 | 437, 145 | 442, 329 | 0, 89 |
| wet_night_two_way | night | 179, 82 | 175, 64 | 226, 177 | 51, 0 |
| wet_night_convoy | night | 96, 10 | 48, 10 | 176, 114 | 39, 36 |
| wet total | | 2,166 | 1,998 (92.24 %) | 2,637 | 256 (9.71 %) |

Against the aim of 95 % and 0.5 % the wet roads miss on both, as on the first and third sets (84.82 % and 3.99 %, 96.98 % and 2.10 %). The day roads give no trusted stray. The strays sit on the dusk and night roads, where vehicles follow in the ego lane, come the other way or brake ahead. Their causes were not traced, because this set must not be studied before the changed model has run on it.

## Earlier sets after the tool change

The lane change rows and the wet line were added to the tool, so `make accuracy`, `make accuracy-second` and `make accuracy-third` ran once each with the same model (`2de4e05`, `2de4e05` with uncommitted changes to documents and `scene_test` only, and `9964022`). Every figure of the trusted lanes record (`runs/accuracy-2026-12-22-trusted-lanes.md`) came out the same.

| Figure | First set | Second set | Third set |
|---|---|---|---|
| Judged kinds, trusted lane within 10 cm | 4,421 of 4,530, 97.59 % | 5,868 of 5,973, 98.24 % | 4,845 of 5,016, 96.59 % |
| Judged kinds, any lane within 10 cm | 4,475 of 4,530, 98.79 % | 5,936 of 5,973, 99.38 % | 4,904 of 5,016, 97.77 % |
| Judged kinds, trusted strays | 15 of 5,304 | 4 of 7,071 | 0 of 5,510 |
| Wet roads, trusted lane within 10 cm | 570 of 672, 84.82 % | no wet road | 1,668 of 1,720, 96.98 % |
| Wet roads, trusted strays | 26 of 651, 3.99 % | no wet road | 45 of 2,141, 2.10 % |
| Lane change, trusted lane within 10 cm | 688 of 702, 98.01 % | 951 of 951, 100.00 % | 452 of 456, 99.12 % |
| Lane change, any lane within 10 cm | 688 of 702 | 951 of 951 | 453 of 456 |
| Lane change, trusted strays | 0 of 822 | 0 of 972 | 0 of 572 |

The lane changes of the earlier sets are `dashed_lane_change`, `dashed_long` and `dashed_overtake`, all on judged roads.

## Not checked

- The RTL was not run on the fourth set. `wet_night_convoy` was written for a later full-length 720p run.
- The runs took 355 s to 644 s of wall time on six threads beside other jobs (load about 90), against about 90 s on an idle machine. The figures do not depend on it.
- The wet rows per road come from the output files, not from a table of the tool.
