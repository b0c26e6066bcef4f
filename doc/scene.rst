Scene renderer
==============

The scene renderer draws synthetic 1280 x 720 YUV 4:2:2 frames of roads with known lanes for the front and the rear camera, and gives the ground truth and the homography registers that go with them. It is a C++17 library in ``model/scene`` with two programs, ``ldw_render`` and ``scene_test``. A scene file describes one sequence of frames, and every frame follows from the file and its seed, so a frame can be drawn again at any time and is never committed.

Camera
------

Each camera has its own road frame. X is lateral and positive to the right as that camera sees it, Z runs forward along the road plane from the point below the camera, and the road plane lies ``height`` below the camera. The front camera looks along the vehicle and the rear camera looks back, so the rear camera's X is the vehicle's left. Image coordinates are centred, x = u - 640 and y = v - 360, with y downward.

==========  =====================================================================
Parameter   Meaning
==========  =====================================================================
fx, fy      focal lengths in pixels
cx, cy      principal point in pixels (u, v)
height      camera height above the road in metres
pitch       positive when the camera looks down
yaw         positive when the camera is turned to the right
roll        positive when the image content turns clockwise on the screen
==========  =====================================================================

A road point P = (X, height, Z) in a level frame (X right, Y down, Z forward) goes to the camera frame as R_roll R_pitch R_yaw P. Yaw turns about the vertical axis first, pitch about the turned X axis next, and roll about the optical axis last. With roll phi the camera coordinates become (x cos phi - y sin phi, x sin phi + y cos phi), so a point right of the centre moves down for a positive roll. The camera itself then turns anticlockwise as seen from behind. ``check_sequence`` rejects a pose unless all four corners of the region (rows 360 and 719, columns 0 and 1279) see the road ahead, which keeps the horizon at or above row 360.

Homography registers
--------------------

``fit_registers`` follows the register format of the specification. We form H, which maps centred (x, y, 1) to (X_u, Z'_u, 1) with X_u = 512 X and Z'_u = 512 (Z - 10), and flip its sign when S3 is negative at the image of the road 10 m ahead. One gain ``g = 131071 / max(|h31|, |h32|, |h33|)`` scales all rows. Rows 1 and 2 are then divided by the smallest powers of two, e1 and e2, that bring all three coefficients into -131072 .. 131071, and every coefficient is rounded to the nearest integer. ``apply_registers`` evaluates S1, S2 and S3 in 64-bit integers and truncates the quotients toward zero, exactly as the hardware does.

``mapping_error`` compares the integer mapping with the camera model over every region pixel whose road point lies between 4 m and 40 m. It also forms, per pixel, the first-order bound of rounding every coefficient by up to one half plus one unit of truncation, and reports the largest ratio of error to bound. ``scene_test`` gave these results.

========================  ==  ==  ========  =========  ========  =========  ========  =====
Pose                      e1  e2  X worst   X at 10 m  Z worst   Z at 10 m  Region    Ratio
========================  ==  ==  ========  =========  ========  =========  ========  =====
car front, 1.45 m, 1.8°   5   15  2.41 mm   2.26 mm    6.07 mm   6.07 mm    6.1 mm    1.00
truck front, 2.4 m, 3°    5   15  3.02 mm   2.70 mm    7.91 mm   7.59 mm    7.9 mm    1.00
truck rear, 2.8 m, 5°     5   14  3.34 mm   3.13 mm    3.26 mm   2.59 mm    3.3 mm    0.99
wide lens, offset centre  7   12  1.95 mm   1.95 mm    2.18 mm   1.55 mm    2.2 mm    0.99
density pose              3   10  1.95 mm   1.94 mm    1.95 mm   1.95 mm    2.0 mm    1.00
yaw 0.5°, roll -0.3°      8   15  32.2 mm   4.09 mm    45.7 mm   24.7 mm    46.9 mm   1.00
yaw -1°, roll 0.8°        9   15  26.4 mm   2.67 mm    164.5 mm  44.0 mm    245.8 mm  0.95
========================  ==  ==  ========  =========  ========  =========  ========  =====

The worst columns cover region pixels from 4 m to 40 m, the region column every region pixel, and the ratio is the largest error over its rounding bound.

The errors sit on their rounding bound, so they belong to the 18-bit format and not to the fit. The Z error comes from row 2. Centring Z on 10 m makes h23 the largest coefficient of that row by two orders, so e2 reaches 14 or 15 and h21 and h22 keep only a few significant bits. With yaw or roll, h21 and h31 are small numbers rounded to the nearest integer. A yaw or roll of a few tenths of a degree is enough. Over the 30 camera poses of the road cases, X at 10 m stays within 13 mm (the rear camera of dashed_lane_change, rolled by 0.2°) and Z at 10 m within 41 mm (the front camera of wet_curve, yawed by 0.3°). A Z error moves the fitted offset only by the lane's slope times the error.

Road and vehicle
----------------

The road is a reference line, the centre of the ego lane at the start, whose curvature is linear between the knots of the scene file and constant beyond them. We integrate it in 0.25 m steps. Markings lie at fixed lateral offsets of (i - ego_lane - 0.5) lane widths from the reference line, listed from left to right. The vehicle runs along the reference line at constant speed. Its lateral position is the start offset plus the drift, a sine weave and a raised-cosine lane change of one lane width, and its heading follows the road plus the angle of its lateral rate to its speed. The rear camera sits ``rear_offset`` behind the front camera on the vehicle axis. Camera poses are fixed to the vehicle, so the registers stay the same for a whole sequence.

For every frame and camera, each marking centre line is resampled in the camera's road frame on a Z grid of 0.05 m from 0.5 m to 300 m, or to where a tight bend starts to turn away. The renderer and the truth both read these tables.

Surface features come from the seed.

- Asphalt carries two octaves of value noise fixed to the world (0.5 m and 0.12 m cells), the verge a coarser one, and every pixel gets sensor noise of the given sigma.
- Dashes repeat along the reference line with the given length, gap and phase.
- Worn paint loses contrast to the asphalt by the factor of its marking, and has gaps of 0.5 to 1.5 times ``wear_gap_length`` that take the ``wear_gaps`` share of its length. Pitting removes paint in 5 cm by 4 cm cells with the speckle probability.
- Tree shadows are pairs of ellipses stretched across the road, three quarters of them cast from the sunny side. Bridges shade a band across the road and trucks shade a 2.5 m wide box in their lane. Every shadow multiplies luma by ``shadow``.
- A wet road is darker and smoother. Puddles are ellipses that reflect the sky, and streaks are ragged bright bands fixed to the camera, which stand for reflected lights and give many false edges.
- Yellow paint has Cb 84 and Cr 150, everything else is neutral at 128. Chroma is averaged over each pair of pixels.

Every pixel is area sampled. We map the four corners of the pixel to the road plane and test the resulting quadrilateral against each feature (marking bands, road edges, shadows, puddles and streaks). A pixel that no feature edge crosses takes one sample at its centre, and every other pixel takes 4 x 4 samples. Shadows and puddles are convex and markings and streaks are bands with known bounds, so the test errs only towards sampling more, and ``scene_test`` checks that a busy frame matches the exhaustive 4 x 4 frame on every pixel. Over every frame of the road cases, the mean time per frame of a case lies between 0.15 s and 0.29 s (wet_streaks), and the largest single frame took 0.40 s, on this shared machine.

Ground truth
------------

For every frame, camera and marking the truth holds the centre line of the painted stripe, sampled every 0.05 m from 0.5 m to 60 m in the camera's road frame, and the quadratic X = c0 + c1 Z' + c2 Z'^2 with Z' = Z - 10 m. c0 is exactly the centre line's X at 10 m. c1 and c2 minimise the squared difference at 721 evenly spaced points from 4 m to 40 m with c0 held.

A marking is visible when all of these hold.

- It is painted (solid or dashed), and its paint luma is at least 140 and at least 40 above the asphalt.
- The centre line between 5 m and 30 m crosses at least 10 region rows.
- At least 30 % of those rows have the centre line inside columns 0 to 1279 at a point that is not a worn gap. Gaps between dashes do not count against a dashed line.
- A dashed line has at least two dashes with 0.5 m or more of painted centre line inside the image on region rows between 5 m and 30 m.

Shadows, puddles and streaks do not change visibility.

Scene files
-----------

A scene file holds one ``key = value`` per line and ``#`` starts a comment. A repeated key adds another marking, curvature knot, bridge or truck. An unknown key, a value that does not parse or a pose whose horizon lies below row 360 stops the program with the file name and line. Angles are in degrees, lengths in metres and speeds in m/s.

==================  ======================================  ================================================
Key                 Values                                  Meaning
==================  ======================================  ================================================
name                word                                    output file stem
road                straight, curved, dashed, worn,         label for the coverage count
                    shadowed or wet
kind                road, density_uniform, density_ramp,    road scene or density scene
                    density_over
frames, fps, seed   count, rate, integer                    sequence length, 60 fps by default
speed, start_s      m/s, m                                  vehicle speed and start along the road
lateral, drift      m, m/s                                  start offset and drift, right positive
weave               amplitude, period                       sine weave
lane_change         start, duration, direction              -1 left, +1 right, one lane width
heading_offset      degrees                                 vehicle heading against its path
lane_width          m                                       3.5 to 3.75 in the cases
marking             solid/dashed/none, width, [yellow],     one per line, left to right
                    [contrast]
ego_lane            index                                   lane between markings i and i + 1
curvature           s, kappa                                knot, kappa in 1/m, positive bends right
dash                length, gap, [phase]                    dash pattern along the road
shoulder, verge     m, luma                                 asphalt beyond the outer lines, grass luma
asphalt             luma, [texture]                         mean luma and texture amplitude
noise, paint, sky   sigma, luma, luma                       sensor noise and surface lumas
wear                gaps, [gap length], [speckle]           worn paint
trees               per 100 m                               tree shadows
bridge              s, length                               shadow band across the road
truck               lane, ahead, relative speed, length     moving truck shadow
shadow              factor, [sun shift]                     shadow luma factor and sideways offset
wet, wet_streaks    0 to 1, count                           wetness and camera-fixed streaks
puddles             per 100 m                               sky-coloured puddles
front, rear         fx fy cx cy height pitch yaw roll,      camera pose, both needed for a road scene
                    or none
rear_offset         m                                       rear camera behind the front camera
density_shift       pixels per frame                        vanishing point drift of a density sequence
==================  ======================================  ================================================

Output files
------------

``ldw_render SCENE -o DIR`` writes three files per camera, named ``NAME.front`` or ``NAME.rear`` with these extensions.

==========  =============================================================================================
File        Contents
==========  =============================================================================================
``.raw``    frames back to back, 1280 x 720 little-endian 16-bit words each, Y in bits 15:8, Cb on even and Cr on odd columns in bits 7:0
``.txt``    sidecar: size, frame count and first frame, camera parameters, ``h`` (h11 .. h33), ``e1``, ``e2``
``.truth``  per frame a ``frame N`` line, then for every marking a ``marking`` line and a ``curve`` line
==========  =============================================================================================

A ``marking`` line gives id, type, width, colour, c0, c1, c2 (metres), the visible flag, the rows crossed, the rows covered and the dashes counted. A ``curve`` line gives X at Z = 4, 6, .., 40 m. For a density scene the frame carries a ``density`` line (points, vanishing point, stripe count), a ``targets`` line with the 360 row targets and an ``edges_x10`` line with the X of every stripe edge at 10 m. ``--first``, ``--count``, ``--camera``, ``--truth-only``, ``--points`` (point count per frame) and ``--time`` select and report.

Density scenes
--------------

The density scenes load the point rule exactly. A region pixel is a point when the CORDIC magnitude of its Sobel pair is at least 200 and the brightest luma of its 3x3 neighbourhood is at least 128. ``count_points`` applies this rule with the specification's twelve-step integer CORDIC and replicated borders, independently of the planner. The stripe test of the marking-point rule never decides in a density frame, whatever the STRIPE word, because no pixel below LUMA_MIN reaches a magnitude of 200 (see the levels below). ``count_points`` counts such pixels, and a frame with any of them throws.

Every density scene uses one fixed pose for both cameras (fx = fy = 1000, principal point at the centre, height 3.0 m, pitch atan 0.25 = 14.04°). The vanishing point of road-parallel lines is then row 110, an integer row. The region covers Z from 4.48 m to 12 m, inside the reset Z window, and the stripe edges lie between -6.97 m and 6.97 m at 10 m. All stripes run parallel to the road, and every edge is an image line through the vanishing point. A density sequence moves the vanishing point by ``density_shift`` pixels a frame within ±12 pixels, which yaws the whole pattern slowly. The stripe levels below are planned afresh for every frame, so the dash pattern does not carry over from one frame to the next.

An edge rasterised without antialiasing gives 2 + (e_max - e_min) points on a row, where e is its column on the row and the rows either side. A slanted edge therefore varies by a point from row to row, and a stripe that starts or ends with a hard cap adds its width to two rows. We control each stripe through its luma instead.

- The background is 92, and a stripe row is 92 (absent), 118 (present, below LUMA_MIN) or 142 (counted). A row counts the points of a stripe when a 142 pixel lies in their 3x3 neighbourhood, which the isolated-stripe counts cover exactly, partial rows included.
- No 3x3 window of 92 and 118 alone reaches a magnitude of 200 (192 at most), so a pixel whose window stays below LUMA_MIN is never an edge strong enough for the stripe test. On a black background a 118 stripe is narrow paint to that test and would add about 50,000 points a frame.
- A 142 row keeps at least three rows from a 92 row. The luma inside a stripe then changes by at most 24 between rows r - 1 and r + 1, so gy inside it stays at 96 (m about 158) and the stripe adds no cap points.
- Row 720 repeats row 719, so every edge used on the last rows is nudged to take no step between rows 717 and 718. Rows 718 and 719 then see the same staircase.

The layout has 32 stripes 0.02 wide in slope (dx/dy) between -0.96 and 0.96, 31 narrower stripes in their gaps that appear from row 523 where the gaps are wide enough, and 34 steeper stripes beyond ±1.03 that serve the upper rows and leave before they reach the image side. The planner walks down the rows and picks the next level of every stripe. Switching a stripe on shows on the current row, but switching it off shows only two rows later, so each step makes its row exact with a small dynamic program over the stripes and steers the row two ahead to 7 points below its target. A step with no solution backs up a few rows, and a frame that still fails is planned again with another seed. The frame is then counted as a whole, and any row off its target throws.

=========  =====================================  ===========  ==============
Scene      Points per region row                  Frame total  Frames checked
=========  =====================================  ===========  ==============
uniform    160 on every row                       57,600       48 (24 x 2)
ramp       80 + round(160 i / 359), i = v - 360   57,600       48 (24 x 2)
over       162 on rows 360 to 399, 161 below      58,000       48 (24 x 2)
=========  =====================================  ===========  ==============

Every frame hit every row. Across all of them the smallest magnitude of a point is 206 and the largest magnitude of a bright non-point is 190. The edges of a 142 stripe on the background are a step of 50, against 138 before the stripe test, so the margins to the threshold of 200 are narrow, and the counts hold for the specification's CORDIC exactly rather than for any CORDIC. ``scene_test`` asks for at least 204 and at most 196. A frame takes 0.20 s on average and 0.41 s at most to plan, render and count, over the 144 frames in one run. Every frame was also put through the bit-exact model with the STRIPE word zero, with the word the controller derives for the density pose (R from 24 to 59), with STRIPE_BASE 1 (R = 2 on every row) and with both fields at 65535, and gave the same points each time.

Cases
-----

``tests/cases/scenes`` holds fifteen road sequences and the three density sequences. The road sequences have 1,008 frames per camera, with cars (front camera 1.35 m to 1.45 m high, rear 1.0 m to 1.1 m) and trucks (front 2.4 m to 2.45 m, rear 2.8 m to 2.9 m), radii down to 300 m, a clothoid entry, an S-bend, a lane change, yaws up to 0.5° and rolls up to 0.3°.

================  =========================================  =====================================
Road label        Files                                      Frames with a visible marking
                                                             (front, rear)
================  =========================================  =====================================
straight          straight_car, straight_truck,              156, 108
                  narrow_country
curved            curved_right_500, curved_left_300,         264, 264
                  curve_entry, s_bend
dashed            dashed_motorway, dashed_lane_change        240, 219
worn              worn_faded, worn_curve                     108, 107
shadowed          shadowed_trees, shadowed_bridge            132, 60
wet               wet_streaks, wet_curve                     108, 108
================  =========================================  =====================================

That is 1,874 camera frames with at least one visible marking and 5,202 visible markings in all. ``worn_faded`` keeps one line at 20 % contrast, which the truth marks as not visible.

Second set
~~~~~~~~~~

``tests/cases/scenes_second`` holds fifteen more road sequences of the five judged kinds. They were written after the register rule and the lane trust rule of the accuracy run were frozen, so they serve as a held-out set, and nothing is tuned on them. The seeds (201 to 215) and the geometry are new:

- poses of a van (front camera 1.9 m high, rear 1.6 m) and a bus (front 2.7 m, rear 3.1 m) beside new car and truck poses, focal lengths from 900 to 1,150 pixels, yaws up to 0.25° and rolls up to 0.15°;
- lane widths of 3.25 m and 3.9 m, a road of five markings and a yellow edge line 0.10 m wide;
- radii of 280 m and 650 m, a clothoid that leaves a 333 m bend and an S-bend from 333 m right to 357 m left;
- dash patterns of 2 m and 4 m, 4.5 m and 7.5 m, 4.5 m and 13.5 m, 5 m and 10 m, and 9 m and 3 m, and a lane change to the right;
- worn paint with 40 % gaps of 1 m and heavy pitting, and a worn curve on brighter asphalt;
- an avenue of ten trees per 100 m with the sun on the other side (shadow factor 0.30), two bridges and a truck (0.45), and a convoy of three trucks under a few trees (0.40).

The renderer was not changed for them.

================  =================================================  =====================================
Road label        Files                                              Frames with a visible marking
                                                                     (front, rear)
================  =================================================  =====================================
straight          straight_van, straight_bus, straight_narrow        168, 168
curved            curved_right_280, curved_left_650, curve_exit,     300, 300
                  s_bend_tight
dashed            dashed_short, dashed_long, dashed_wide_gaps        282, 222
worn              worn_patchy, worn_curve_left                       120, 120
shadowed          shadowed_avenue, shadowed_underpass,               216, 216
                  shadowed_convoy
================  =================================================  =====================================

That is 2,112 camera frames with at least one visible marking and 5,973 visible markings, against 1,658 frames and 4,530 markings of the same five kinds in the first set. The truth marks no marking visible for the rear camera of ``dashed_short``. That camera reaches about 9 m, so the outer lines stay outside the image on most rows between 5 m and 9 m, and that stretch rarely holds two dashes of 2 m. ``scene_test`` checks the coverage of the first folder only, since it also asks for the wet and density cases. The accuracy tool stops on a second-set file that does not parse.

Building and checking
---------------------

``model/scene/scene.mk`` defines ``SCENE_SRCS`` (the library sources, without the two programs) and ``SCENE_INC`` (the include folder), and builds into ``$(BUILD)``.

- ``make scene-build`` builds ``ldw_render`` and ``scene_test``.
- ``make scene-test`` runs ``scene_test --cases tests/cases/scenes``, which ends with a line of passed and failed counts and exits non-zero on any failure. It covers the counter, the camera conventions, the registers and their rounding bound, the truth against analytic straight and curved roads, paint under the truth line, adaptive against exhaustive sampling, the three density targets, raw file round trips, parser rejections, render time and the case coverage above.
- ``make scene-frames`` renders every case into ``$(BUILD)/scene/frames``, 1.8 MB a frame and about 4 GB in all.

A missing cases folder, a case that does not parse, a planted bright pixel in a density frame and a register coefficient off by 3 each make ``scene_test`` fail. We ran ``scene_test`` with 42 checks passing, also under AddressSanitizer and UndefinedBehaviorSanitizer. Every frame of every case, 2,160 in all, was rendered once without an error, every density frame passed its row check, and a few frames of each kind were looked at by eye. The accuracy run has since rendered every frame of both folders (2,172 in the second) and put them through the bit-exact model. Its figures are in the accuracy run records under ``runs/``, and ``make accuracy-second`` runs the second folder.
