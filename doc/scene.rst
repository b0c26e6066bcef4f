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

A frame is a lane change frame, for both cameras, while the raised cosine is under way, that is when 0 < (t - start) / duration < 1 with t = frame / fps. Halfway through, a marking passes under the camera. ``changing_lane`` gives this rule, and the accuracy tool reports those frames in a table of their own for every set.

For every frame and camera, each marking centre line is resampled in the camera's road frame on a Z grid of 0.05 m from 0.5 m to 300 m, or to where a tight bend starts to turn away. The renderer and the truth both read these tables.

Surface features come from the seed.

- Asphalt carries two octaves of value noise fixed to the world (0.5 m and 0.12 m cells), the verge a coarser one, and every pixel gets sensor noise of the given sigma.
- Dashes repeat along the reference line with the given length, gap and phase.
- Worn paint loses contrast to the asphalt by the factor of its marking, and has gaps of 0.5 to 1.5 times ``wear_gap_length`` that take the ``wear_gaps`` share of its length. Pitting removes paint in 5 cm by 4 cm cells with the speckle probability.
- Tree shadows are pairs of ellipses stretched across the road, three quarters of them cast from the sunny side. Bridges shade a band across the road and trucks shade a 2.5 m wide box in their lane. Every shadow multiplies luma by ``shadow``.
- A wet road is darker and smoother. Puddles are ellipses that reflect the sky, and streaks are ragged bright bands fixed to the camera, which stand for reflected lights and give many false edges. The streaks are not physical, and the third set of cases uses the reflections of the next section instead.
- Yellow paint has Cb 84 and Cr 150, everything else is neutral at 128. Chroma is averaged over each pair of pixels.

Every pixel is area sampled. We map the four corners of the pixel to the road plane and test the resulting quadrilateral against each feature (marking bands, road edges, shadows, puddles and streaks, and the reflections and wheel tracks of the next section). A pixel that no feature edge crosses takes one sample at its centre, and every other pixel takes 4 x 4 samples. Shadows and puddles are convex and markings and streaks are bands with known bounds, so the test errs only towards sampling more, and ``scene_test`` checks that a busy frame matches the exhaustive 4 x 4 frame on every pixel. Over every frame of the road cases, the mean time per frame of a case lies between 0.15 s and 0.29 s (wet_streaks), and the largest single frame took 0.40 s, on this shared machine.

Light and wet reflections
-------------------------

The lumas of a scene file are those of day. A sequence with ``light = dusk`` or ``light = night`` scales them and adds the light of the vehicle's own lamps and of street lamps. A diffuse surface (asphalt with its texture, paint, verge) of day luma L then has the luma L (a + E), where a is the ambient share of the light condition and E the illumination at that road point in the same units.

- The headlights light the front camera's road with E = g_f exp(-(X / 0.5 Z)^2) / (1 + (Z / 22 m)^2). The beam is about 27° wide either side and its level halves 22 m ahead.
- The rear lights light the rear camera's road with E = g_r exp(-(X / 0.8 Z)^2) / (1 + (Z / 5 m)^2). They are dim.
- A street lamp at height h lights a road point at horizontal distance ρ from its foot with E = g_l (q - q5) / (1 - q5), where q = (h^2 / (h^2 + ρ^2))^1.5 is the cosine-cubed law of a point source and q5 its value at ρ = 5 h. The pool ends there without a step.

The sky and the puddles are scaled by their own share. A puddle is a mirror, so it takes no diffuse light and shows the sky. At day and dusk it is brighter than the wet asphalt, and at night it is a dark patch in the headlight beam.

====================================  ===========  ===========  ===========
Level                                 day          dusk         night
====================================  ===========  ===========  ===========
ambient share a                       1            0.80         0.07
sky and puddle share                  1            0.90         0.12
headlight gain g_f (front)            0            0.25         1.15
rear light gain g_r (rear)            0            0.03         0.12
street lamp gain g_l                  0            0.15         0.80
reflection gain G                     0.05         0.30         1
noise sigma                           noise        1.6 noise    2.5 noise
source luma, tail / head / lamp       150/235/205  200/250/245  240/255/255
source luma, brake                    215          245          255
====================================  ===========  ===========  ===========

With the default lumas and ``wet = 0.8``, the asphalt is 72, the paint 189 and the sky 190 at day. The table below gives the lit lumas of a marking 1.8 m to the side and 10 m from the camera, where the truth reads them (see below), and of the outer line of a neighbouring lane 5.4 m to the side.

=====================  ===========  ===========  ===========
Luma                   day          dusk         night
=====================  ===========  ===========  ===========
asphalt, no lamp       72           58           5
front, ego line        189          186          172
front, asphalt there   72           71           66
front, outer line      189          164          69
rear, ego line         189          152          18
sky at the top         190          171          23
=====================  ===========  ===========  ===========

At night the rear camera therefore sees the ego line only where the foot of a street lamp lies within 0.39 h of the line's point 10 m behind the camera.

A wet road mirrors point lights. These are the tail lights of vehicles ahead, which only the front camera sees, the headlights of following vehicles, which only the rear camera sees, and street lamps. An oncoming vehicle turns this round. Its headlights face the front camera, and once it has passed, its tail lights face the rear camera. For a camera at height H and a light at height h whose feet are d apart, a flat mirror puts the image of the light at the mirror point M on the line in the road plane from the camera's foot to the light's foot, H d / (H + h) from the camera's foot. The water film is a mirror only on average. We treat it as facets whose slopes follow a Beckmann distribution of RMS slope m (``roughness``). A road point P sends the light into the camera when its facet normal lies along the half vector n of the unit vectors from P to the camera and from P to the light, so the reflection adds

    R = P0 exp(-tan^2 θ / m^2)

to the surface luma, where θ is the angle of n from the vertical. This gives the familiar streak.

- In the vertical plane through the camera and the light, tan θ = tan((α_c - α_l) / 2), where α_c and α_l are the elevations of the camera and the light seen from P. α_c changes by about 1 / f per image row and α_l more slowly, so the streak reaches roughly 2 m f rows from the mirror point, about 80 rows for m = 0.04.
- Across that plane, an offset w from the line tilts n by about w (1 / PC + 1 / PL) / (sin α_c + sin α_l), where PC and PL are the distances from P to the camera and to the light. That is large at grazing angles. A streak is therefore only a few centimetres wide on the road and a few pixels wide in the image, but metres long.
- Towards the light α_l grows quickly, so the streak ends short of the light's foot. It runs from about the light's foot back towards the camera, brightest at the mirror point and fading towards the camera. Nothing is drawn beyond the light's foot, where the body of a vehicle would hide the road.
- The streak lies in the image of the vertical plane through the camera and the light. That is a near-vertical image line below the light, exactly vertical for a level camera.

A vehicle light keeps its place in the lane, so its streak moves with the vehicle. Its distance changes by the relative speed from frame to frame, so a following vehicle with a positive speed closes in. An oncoming vehicle closes at the sum of both speeds. A lamp is fixed to the road. As the vehicle drives towards it, its foot comes nearer and lies further to the side, so its mirror point moves towards the camera and the streak sweeps sideways and down through the image until it leaves at the side.

The peak P0 = G I w (10 m^2) (H + h) / (h^2 D) is the radiance of a point source seen in a rough mirror at M. It falls with the square of the distance from M to the light and rises as the view grazes, which together give the 1 / (h^2 D) form, where D = sqrt(d^2 + (H + h)^2) is the distance from the camera to the mirrored light. G is the reflection gain of the light condition, w the wetness and I the intensity of the light. With ``wet = 0.8`` at night, the tail lights of a car 20 m ahead of a camera 1.45 m high give P0 = 152, a lamp 8 m high 40 m ahead gives 86, and the headlights of a car 20 m behind a rear camera 1.1 m high give 585, which saturates. At day these are 8, 4 and 29.

Inside a puddle the roughness is m / 4 and the peak 16 P0, so a puddle shows a small sharp image of a light. The reflection is lowered by 1 and scaled back to P0 at its peak, (P0 exp(-tan^2 θ / m^2) - 1) P0 / (P0 - 1), so it ends at zero where tan θ = m sqrt(ln P0) and has a bound on the road (see the area sampling below). A light with P0 of 1 or less adds nothing. Its chroma mixes the colour of the light in by its share of the summed luma.

=====  ======  =======  ======  =========  ========  ================
Light  Height  Lateral  Radius  Intensity  Cb, Cr    Seen by
=====  ======  =======  ======  =========  ========  ================
tail   0.85 m  ±0.65 m  0.07 m  120        110, 185  front camera
brake  0.85 m  ±0.65 m  0.07 m  480        110, 185  front camera
       1.10 m  0        0.05 m  200        110, 185  front camera
head   0.70 m  ±0.60 m  0.09 m  400        128, 128  rear camera
lamp   key     key      0.20 m  3,000      120, 140  both cameras
=====  ======  =======  ======  =========  ========  ================

The cameras are those of a vehicle going our way. For an oncoming vehicle the front camera sees the headlights and the rear camera the tail lights. While its brakes are on, a vehicle's tail lights are replaced by the two brake lights and the centre high-mounted one, from frame ``FROM`` up to the frame before ``TO``.

A light itself is drawn as a disc of its source luma and its radius, at least 0.8 pixels, wherever it lies in front of the camera. Vehicles are not drawn. Street lamps are lit in every light condition, as on a dark rainy day, and their pool of light matters only at dusk and night.

Street lamps stand every ``spacing`` metres from a seeded start, on one side or on both sides opposite each other, ``setback`` beyond the outer line (0.5 m by default, negative over the road) and ``height`` above it.

Tyres push the water out of two bands in every lane, centred ``spacing`` / 2 either side of the lane centre. A band of width w has a flat core of 0.6 w and raised-cosine edges of 0.4 w, measured along the camera's X. Its weight t runs from 0 outside to 1 in the core. The diffuse luma in a band is multiplied by 1 + contrast t, and a reflection by 1 - t / 2, because the drier and rougher band mirrors less. Puddles and paint cover the bands.

Each reflection has a bound on the road, so the area sampling stays conservative. In the vertical plane, an offset w from the line can only raise the two heights to sqrt(H^2 + w^2) and sqrt(h^2 + w^2), so the test ``|α_c - α_l| <= 2 atan T`` over those ranges gives the range along the line by bisection, where T = m sqrt(ln P0) is the largest tan θ with a reflection (or its puddle value, when larger). Across the line, ``|w| <= T (H / PC + h / PL) / (1 / PC + 1 / PL)``, which is T times a weighted mean of the two heights. We cut the range into up to nine segments, bound the weights on each, narrow the offset and repeat the whole three times. Every pixel that meets one of the segment quadrilaterals takes 4 x 4 samples. Three terms are smooth and take one sample where their error is small.

- A wheel-track edge curves by at most π^2 A / (2 e^2) for a step A over an edge of width e. A pixel whose offset from the track centre changes by less than e / 8 is then within A / 300 of the mean, which is 0.25 for the largest contrast of 0.3 on bright asphalt.
- A lamp pool curves by at most 3 g_l / h^2 of the luma. A pixel whose footprint is shorter than 0.1 h is within about 0.25 of the mean. Longer footprints lie near the horizon and take 4 x 4 samples.
- The beams of the vehicle's own lamps change over metres and need no test.

A light source is drawn over the scene with 4 x 4 samples in every pixel that its disc can reach.

Ground truth
------------

For every frame, camera and marking the truth holds the centre line of the painted stripe, sampled every 0.05 m from 0.5 m to 60 m in the camera's road frame, and the quadratic X = c0 + c1 Z' + c2 Z'^2 with Z' = Z - 10 m. c0 is exactly the centre line's X at 10 m. c1 and c2 minimise the squared difference at 721 evenly spaced points from 4 m to 40 m with c0 held.

A marking is visible when all of these hold.

- It is painted (solid or dashed), and its paint luma is at least 140 and at least 40 above the asphalt.
- The centre line between 5 m and 30 m crosses at least 10 region rows.
- At least 30 % of those rows have the centre line inside columns 0 to 1279 at a point that is not a worn gap. Gaps between dashes do not count against a dashed line.
- A dashed line has at least two dashes with 0.5 m or more of painted centre line inside the image on region rows between 5 m and 30 m.

At dusk and night the paint and the asphalt of the first rule are the lit lumas at the marking's point 10 m from the camera, where the offset is judged. Shadows, puddles, streaks, reflections and wheel tracks do not change visibility. The truth of a frame also lists every light in front of the camera with its foot, height, peak P0, vehicle, the side of the road of a lamp, and whether a puddle holds part of its reflection (a point of the line from the camera's foot to the light's foot, inside a puddle, where the puddle reflection is above zero), which the output files leave out.

Scene files
-----------

A scene file holds one ``key = value`` per line and ``#`` starts a comment. A repeated key adds another marking, curvature knot, bridge, truck or vehicle. An unknown key, a value that does not parse or a pose whose horizon lies below row 360 stops the program with the file name and line. Angles are in degrees, lengths in metres and speeds in m/s.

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
puddle              s, offset, length, width, [angle]       one puddle at a road position, semi-axes
light               day, dusk or night                      light condition, day by default
vehicle             lane, ahead, relative speed, [length],  lit vehicle going our way, rear ahead of the front
                    [brake FROM [TO]]                       camera, brake lights in frames FROM to TO - 1
oncoming            lane, ahead, own speed, [length]        lit vehicle coming towards us, front ahead of the
                                                            front camera
lamps               spacing, left/right/both, height,       street lamps
                    [setback]
wheel_tracks        contrast, [width], [spacing]            bands in every lane, width 0.6 m, spacing 1.8 m
roughness           RMS facet slope                         wet surface, 0.04 by default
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

``tests/cases/scenes_second`` holds fifteen more road sequences of the five judged kinds. They were written after the register rule and the lane trust rule of the accuracy run were fixed. The stripe test and the fit limits were later measured on them as well, so they are not a held-out set for those. The seeds (201 to 215) and the geometry are new:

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

That is 2,112 camera frames with at least one visible marking and 5,973 visible markings, against 1,658 frames and 4,530 markings of the same five kinds in the first set. The truth marks no marking visible for the rear camera of ``dashed_short``. That camera reaches about 9 m, so the outer lines stay outside the image on most rows between 5 m and 9 m, and that stretch rarely holds two dashes of 2 m. ``scene_test`` checks the coverage of the first and third folders, not of this one. The accuracy tool stops on a second-set file that does not parse.

Third set
~~~~~~~~~

``tests/cases/scenes_third`` holds twelve more road sequences of the five judged kinds and six wet roads with the lights, reflections and wheel tracks described above. The seeds (301 to 318) and the geometry are new:

- poses of an SUV (front camera 1.65 m high, rear 1.25 m), a coach (front 2.55 m, rear 2.95 m) and a low car (front 1.32 m, rear 0.98 m), and for two wet roads a pickup (1.75 m, 1.40 m) and a truck (2.20 m, 2.60 m), with focal lengths from 940 to 1,180 pixels, yaws up to 0.2° and rolls up to 0.1°;
- lane widths of 3.30 m, 3.45 m, 3.80 m and 3.85 m, a road of four lanes and a yellow edge line 0.12 m wide;
- radii of 220 m and 420 m, and a compound bend that tightens from 625 m to 250 m;
- dash patterns of 2.5 m and 5 m, 4 m and 8 m, and 6 m and 6 m, and a lane change to the left;
- worn paint with 35 % gaps of 0.8 m and heavy pitting, and 20 % gaps of 5 m on a curve with faint paint on brighter asphalt;
- a row of fourteen poplars per 100 m with the sun 3 m to the side (shadow factor 0.50), and two sign gantries, an underpass and two trucks (0.35).

=================  =====  ==============================================================  ==========
Wet road           Light  Lights and surface                                              Frames
=================  =====  ==============================================================  ==========
wet_day_traffic    day    4 vehicles, lamps every 50 m on the left, puddles, m = 0.035    60
wet_day_curve      day    3 vehicles, wheel tracks, 10 puddles per 100 m, 350 m left      54
wet_dusk_lamps     dusk   lamps 10 m high every 38 m on both sides, tracks, puddles       54
wet_dusk_traffic   dusk   4 vehicles, lamps every 45 m on the left, tracks, puddles       54
wet_night_traffic  night  5 vehicles, tracks, puddles, wet = 0.9                          60
wet_night_lamps    night  lamps every 42 m over the right line, tracks, puddles           60
=================  =====  ==============================================================  ==========

Every wet road has vehicles or lamps in view of both cameras, so each light condition has vehicle lights, lamps, wheel tracks and puddles for both cameras.

================  =================================================  =====================================
Road label        Files                                              Frames with a visible marking
                                                                     (front, rear)
================  =================================================  =====================================
straight          straight_suv, straight_coach, straight_low_car     180, 180
curved            curved_right_220, curved_left_420, curve_compound  192, 192
dashed            dashed_overtake, dashed_three_lane                 192, 192
worn              worn_speckled, worn_long_gaps                      120, 120
shadowed          shadowed_poplars, shadowed_gantries                132, 132
wet, day          wet_day_traffic, wet_day_curve                     114, 114
wet, dusk         wet_dusk_lamps, wet_dusk_traffic                   108, 108
wet, night        wet_night_traffic, wet_night_lamps                 120, 18
================  =================================================  =====================================

The five judged kinds have a visible marking in every one of their 1,632 camera frames, with 5,016 visible markings, and the wet roads in 582 of 684 frames, with 1,720 markings. At night the headlights keep the ego lines visible in every front frame. The rear lights leave the paint 10 m behind the rear camera at 18, so the rear camera of ``wet_night_traffic`` has no visible marking, and the 18 rear frames of ``wet_night_lamps`` are those with a lamp near that point. The accuracy tool judges the five kinds and reports the wet roads by road. ``make accuracy-third`` runs the set.

Fourth set
~~~~~~~~~~

``tests/cases/scenes_fourth`` holds eleven more road sequences of the five judged kinds and six wet roads. It was written before the model was changed for the reflections of wet roads, in order to judge that change, so it is run once with the release 1.2 model and once with the changed model, and nothing is tuned on it. The seeds (401 to 417) and the geometry are new:

- poses of an estate car (front camera 1.48 m high, rear 1.15 m), a crossover (1.58 m, 1.18 m), a minibus (2.05 m, 2.35 m) and a tractor unit whose rear camera sits at the end of its trailer, 16.5 m behind the front one (2.75 m, 3.30 m), with focal lengths from 920 to 1,150 pixels, yaws up to 0.1° and rolls up to 0.1°;
- lane widths of 3.40 m to 3.70 m, a road of four lanes, and two-way roads of two and four lanes for the oncoming traffic;
- radii of 360 m right and 260 m left, and a bend that opens from 300 m to 800 m left;
- dash patterns of 3.5 m and 7 m, 5 m and 7 m, and 8 m and 4 m, and a lane change to the right on a dry road;
- worn paint with 30 % gaps of 1.2 m and pitting, and 25 % gaps of 3 m on a bend with faint paint on brighter asphalt;
- a hedgerow of nine trees per 100 m with the sun on the left (shadow factor 0.45), and a bridge, an overpass 25 m long and a truck (0.38).

The wet roads use the oncoming vehicles, brake lights and placed puddles described above. Every following vehicle with a positive speed closes in, the others fall back. Placed puddles lie under the mirror points of a tail light, a lamp and the headlights of a following car for some frames, and the random puddles hold others.

=====================  =====  ==========================================================================  ======
Wet road               Light  Lights and surface                                                          Frames
=====================  =====  ==========================================================================  ======
wet_day_two_way        day    four lanes, two of them oncoming with two vehicles, car ahead braking from  60
                              frame 24, car ahead in the next lane, cars following in the ego lane
                              (closing at 2.5 m/s) and the next lane (falling back), lamps every 40 m on
                              both sides, tracks, two placed puddles
wet_day_motorway       day    truck ahead in the next lane, car ahead braking in frames 10 to 39, three   60
                              following cars (3, 1 and 5 m/s closing), lamps 10 m high every 55 m on both
                              sides, tracks, six puddles per 100 m, m = 0.045, tractor unit
wet_dusk_two_way       dusk   two lanes, car ahead braking from frame 30, cars following in the ego lane  60
                              (3 m/s) and overtaking in the oncoming lane (7 m/s), two oncoming vehicles,
                              lamps every 35 m on both sides, tracks, puddles
wet_dusk_lane_change   dusk   lane change to the left from 0.3 s over 1.5 s, cars ahead in both lanes,    120
                              one braking from frame 60, cars following in both lanes, lamps every 45 m
                              on the right, tracks, puddles, m = 0.035
wet_night_two_way      night  four lanes, three oncoming vehicles, car ahead braking in frames 15 to 44,  60
                              car ahead in the next lane, cars following at 1.5 and 4 m/s closing, lamps
                              10 m high every 45 m on both sides, tracks, puddles, tractor unit
wet_night_convoy       night  car ahead braking from frame 20 and a truck beyond it, two cars following   48
                              in the ego lane (1.5 and 3 m/s closing) and one in the next lane, lamps
                              every 50 m on the left, tracks, puddles, one placed under the first
                              following car, wet = 0.9
=====================  =====  ==========================================================================  ======

At every light condition the wet roads give both cameras reflections of lamps on the left and on the right of the road, of lamps and vehicles inside puddles, and wheel tracks. The front camera sees tail lights, brake lights that switch on or off during the sequence and oncoming headlights, and the rear camera the headlights of cars following in the ego lane and in the next lane at two or more closing speeds. ``wet_night_convoy`` has vehicle light reflections in view of both cameras in all of its 48 frames, the rear camera's from the cars following in the ego lane, so it can serve a full-length 720p run of the RTL.

================  ==================================================  =====================================
Road label        Files                                               Frames with a visible marking
                                                                      (front, rear)
================  ==================================================  =====================================
straight          straight_estate, straight_tractor                   120, 120
curved            curved_right_360, curved_left_260, curve_widening   192, 192
dashed            dashed_merge_right, dashed_five_lane                192, 192
worn              worn_cracked, worn_faded_bend                       120, 113
shadowed          shadowed_hedgerow, shadowed_overpass                120, 120
wet, day          wet_day_two_way, wet_day_motorway                   120, 120
wet, dusk         wet_dusk_two_way, wet_dusk_lane_change              180, 180
wet, night        wet_night_two_way, wet_night_convoy                 108, 33
================  ==================================================  =====================================

The five judged kinds have a visible marking in 1,481 of their 1,488 camera frames, with 4,669 visible markings, and the wet roads in 741 of 816 frames, with 2,166 markings. In 7 frames the rear camera of ``worn_cracked`` sees only one dash of each dashed line, and the worn outer lines cover fewer than 30 % of their rows. At night the rear camera sees a marking only near the foot of a lamp, in 33 frames of the two night roads. The lane changes of ``dashed_merge_right`` and ``wet_dusk_lane_change`` each take 95 or 89 frames of which every one has a visible marking in both cameras, 528 and 472 visible markings in all. ``make accuracy-fourth`` runs the set.

Building and checking
---------------------

``model/scene/scene.mk`` defines ``SCENE_SRCS`` (the library sources, without the two programs) and ``SCENE_INC`` (the include folder), and builds into ``$(BUILD)``.

- ``make scene-build`` builds ``ldw_render`` and ``scene_test``.
- ``make scene-test`` runs ``scene_test`` with ``--cases``, ``--second``, ``--third`` and ``--fourth`` naming the four folders. It ends with a line of passed and failed counts and exits non-zero on any failure. It covers the counter, the camera conventions, the registers and their rounding bound, the truth against analytic straight and curved roads, paint under the truth line, adaptive against exhaustive sampling, the three density targets, raw file round trips, parser rejections, render time, the reflections, brake lights, oncoming vehicles, placed puddles, wheel tracks, light levels and lane change frames, and the case coverage of the first, third and fourth folders.
- ``make scene-frames`` renders every case into ``$(BUILD)/scene/frames``, 1.8 MB a frame and about 4 GB in all.

A missing cases folder, a case that does not parse, a planted bright pixel in a density frame and a register coefficient off by 3 each make ``scene_test`` fail.

The light checks measure the rendered frames against the geometry above.

- A vehicle's streak must lie within 1 pixel of the image of the line from the camera's foot to the light's foot on every row where it exceeds 20, peak within 2 rows of the mirror point, and follow the vehicle between frames 0 and 30 (tail lights at night, headlights behind the rear camera at dusk).
- The streak of a street lamp 25 m to 70 m ahead must do the same and move at least 20 pixels out and 10 rows down while the vehicle drives 10 m.
- Wheel tracks must reach half their contrast within 0.02 m of 0.6 m and 1.2 m from the lane centre.
- Asphalt, paint, sky and noise must match the levels table at day, dusk and night, and the truth must mark the outer line and the rear camera's ego line as not visible only at night.
- Busy day and night frames with vehicles, brake lights, an oncoming car, lamps, wheel tracks, random and placed puddles and worn paint must match the exhaustive 4 x 4 frame on every pixel, for both cameras.
- Every judged kind must have two or more third-set sequences with at least 20 visible marking frames per camera, and each light condition wet roads for both cameras with vehicle lights, lamps, wheel tracks and puddles, at least 20 visible front frames, and seeds from 301 to 399 that the first folder does not use. The same check run on the set without its night roads must fail.
- The headlights of an oncoming car in the front camera and of a car closing at 9 m/s in the ego lane behind the rear camera, both at dusk, must pass the first check, with the distance changing by the relative speed (for the oncoming car the sum of both speeds).
- While an oncoming car passes, over 120 frames, the front camera must see only its headlights and the rear camera only its tail lights, and the cars going our way only tail lights ahead and headlights behind.
- Brake lights of a car 20 m ahead at dusk set for frames 10 to 19 must be three lights in frames 10 and 19 and none in frames 9 and 20. Their peak must be four times that of the tail lights with at least 40 more luma at the mirror point, and the streak of the high lamp must pass the first check.
- A puddle placed under the mirror point of a tail light at dusk must show the sharp image there (255, where the road alone gives less than 200), show the sky where it was placed and asphalt 1.5 semi-axes beside it, and be flagged in the truth for that light only.
- A lane change starting at 0.5 s and lasting 1 s at 60 fps must give frames 31 to 89, and the right ego line must pass under the front camera within them and never outside them.
- The fourth folder must have every judged kind as the third, a lane change on a dry and on a wet road during which a marking passes under the front camera (its X at 0.5 m changes sign), and seeds from 401 to 499 that no earlier folder uses. At day, dusk and night its wet roads must give at least 20 visible front frames and, in some frame, a reflection (P0 above 1) from every source listed for that section. Brake lights must be seen both off and on for one vehicle, and following cars at two or more closing speeds. A dusk or night wet road must have 16 frames in a row with vehicle reflections in both cameras, the rear camera's from the ego lane. The same check must fail on the set without its night roads, without its wet lane change, with a seed used twice and without brake lights.

Faults planted in a copy of the sources were each caught: the two heights swapped in the half vector (the lamp check and both busy frames), vehicles fixed to the road instead of moving with the vehicle (both vehicle checks), wheel tracks a whole spacing from the lane centre (the track check) and a night headlight gain of 1.05 (the night levels). A copy of the third folder without its night roads and one with the seed 113 of the first folder each fail the coverage check. We ran ``scene_test`` with 58 checks passing, also under AddressSanitizer and UndefinedBehaviorSanitizer. Every frame of every case, 2,160 in all, was rendered once without an error, every density frame passed its row check, and a few frames of each kind were looked at by eye. The accuracy run has since rendered every frame of both folders (2,172 in the second) and put them through the bit-exact model. Its figures are in the accuracy run records under ``runs/``, and ``make accuracy-second`` runs the second folder.

For the fourth set, faults planted in a copy of the sources were each caught as well: brake lights one frame late and the high lamp at the height of the other two (the brake check), oncoming headlights also in the rear camera (the oncoming check), an oncoming car closing at its own speed only (the oncoming streak and the oncoming check), following cars falling back where they should close (both rear headlight checks), a placed puddle mirrored across the reference line and the puddle flag set without a puddle (the placed puddle check), and lane change frames that include the start (the lane change check). A copy of the fourth folder without ``wet_day_two_way`` fails the coverage check, because no oncoming headlights are left at day. We ran ``scene_test`` with 67 checks passing.

The oncoming vehicles, brake lights, placed puddles and the puddle flag leave the first three sets as they were. We rendered frame 10 and frames 0, 1, 21 and 22 of every case of the three earlier folders, and the truth of every frame, with the renderer before and after they were added, and all 1,122 output files came out byte for byte the same. Every frame of the fourth set, 2,304 in all, was rendered once without an error by its accuracy run. That run spent 3,194 s rendering on six threads while other jobs kept the shared machine at a load of about 90, so no time per frame is given for this set.

The lights, reflections and wheel tracks leave the first two sets as they were. Frame 10 of every case in both folders, frames 0, 1, 21 and 22 of twelve cases of every kind and the truth of every frame came out byte for byte the same from the renderer before and after they were added. Every frame of the third set, 2,316 in all, was rendered once without an error. The mean time per frame of a case and camera lay between 0.13 s and 0.44 s (the front camera of ``wet_dusk_lamps``, with lamps on both sides), and the mean over the set was 0.19 s (0.16 s for the judged kinds, 0.26 s for the wet roads), on this shared machine. A frame of every wet road was looked at for both cameras. The accuracy tool has not been run on the third set.
