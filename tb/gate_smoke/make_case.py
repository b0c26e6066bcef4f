#!/usr/bin/env python3
import argparse
import math
import struct
import sys
from pathlib import Path

REGION_WORDS = 18


def read_case(path):
    case = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if "=" not in line:
            sys.exit(f"{path}:{number}: expected key = value")
        key, value = (part.strip() for part in line.split("=", 1))
        case[key] = value
    return case


# CAMERA
# Pitch-only pinhole camera with the principal point at the top of the
# region, the same construction as the short frames of the top-level bench.
def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def inverse(a):
    m = a
    out = [[m[1][1] * m[2][2] - m[1][2] * m[2][1], m[0][2] * m[2][1] - m[0][1] * m[2][2], m[0][1] * m[1][2] - m[0][2] * m[1][1]],
           [m[1][2] * m[2][0] - m[1][0] * m[2][2], m[0][0] * m[2][2] - m[0][2] * m[2][0], m[0][2] * m[1][0] - m[0][0] * m[1][2]],
           [m[1][0] * m[2][1] - m[1][1] * m[2][0], m[0][1] * m[2][0] - m[0][0] * m[2][1], m[0][0] * m[1][1] - m[0][1] * m[1][0]]]
    det = m[0][0] * out[0][0] + m[0][1] * out[1][0] + m[0][2] * out[2][0]
    return [[value / det for value in row] for row in out]


def image_to_road(height, rows, near, far):
    pitch = math.atan(height / far)
    focal = (rows - 1) / math.tan(math.atan(height / near) - pitch)
    cp, sp = math.cos(pitch), math.sin(pitch)
    intrinsics = [[focal, 0, 0], [0, focal, 0], [0, 0, 1]]
    rotation = [[1, 0, 0], [0, cp, -sp], [0, sp, cp]]
    plane = [[1, 0, 0], [0, 0, height], [0, 1, 0]]
    return inverse(multiply(intrinsics, multiply(rotation, plane)))


def back_project(h, x, y):
    w = h[2][0] * x + h[2][1] * y + h[2][2]
    if w == 0:
        return None
    z = (h[1][0] * x + h[1][1] * y + h[1][2]) / w
    if not z > 0:
        return None
    return (h[0][0] * x + h[0][1] * y + h[0][2]) / w, z


# REGISTERS
def fit_registers(h):
    units = [[512, 0, 0], [0, 512, -5120], [0, 0, 1]]
    m = multiply(units, h)
    largest = max(abs(value) for value in m[2])
    # S3 at the top of the region, 40 m ahead, must be positive
    gain = 131071.0 / largest
    if m[2][2] < 0:
        gain = -gain
    registers = [0] * 9
    shifts = []
    for j in range(3):
        registers[6 + j] = round(gain * m[2][j])
    for row in range(2):
        for shift in range(19):
            values = [round(gain / 2 ** shift * m[row][j]) for j in range(3)]
            if all(-131072 <= value <= 131071 for value in values):
                break
        else:
            sys.exit("make_case: homography row does not fit 18 bits")
        shifts.append(shift)
        registers[3 * row:3 * row + 3] = values
    return registers, shifts


def stripe_reach(registers, e1, height):
    h11, h12, h13, _, _, _, h31, h32, h33 = registers

    def pixels_per_metre(y):
        s1 = h12 * y + h13
        s3 = h32 * y + h33
        divisor = 2 ** e1 * abs(h11 * s3 - h31 * s1)
        return 0.0 if s3 <= 0 or divisor == 0 else 512.0 * s3 * s3 / divisor

    def field(value):
        rounded = int(math.copysign(math.floor(abs(value) + 0.5), value))
        return max(0, min(65535, rounded))

    last = height - 1 - height // 2
    base = field(76.8 * pixels_per_metre(0))
    slope = field(76.8 * (pixels_per_metre(last) - pixels_per_metre(0)) / last) if last > 0 else 0
    return base, slope


def settings_words(s):
    def signed(value, bits):
        return value & ((1 << bits) - 1)

    words = [
        s["width"] | s["height"] << 16,
        s["line_length"] | s["frame_lines"] << 16,
        s["mag_min"] | s["luma_min"] << 16,
        *(signed(s[name], 18) for name in ("h11", "h12", "h13", "h21", "h22", "h23", "h31", "h32", "h33")),
        s["e1"] | s["e2"] << 8,
        signed(s["zmin"], 16) | signed(s["zmax"], 16) << 16,
        s["peak_threshold"],
        s["band_half"] | s["match_dist"] << 16,
        s["fit_passes"] | s["weight_shift"] << 4 | s["fit_min_points"] << 8 | s["cell_shift"] << 24,
        s["stripe_base"] | s["stripe_slope"] << 16,
    ]
    assert len(words) == REGION_WORDS
    return words


# RENDERING
# Four samples a pixel, paint where the sample lies within the half width of
# a marking X = offset + c2 Z'^2.
def render(case, h, lanes, curvature):
    width, height = int(case["width"]), int(case["height"])
    half_width = float(case["paint_half_width"])
    paint, asphalt, sky = int(case["paint"]), int(case["asphalt"]), int(case["sky"])
    image = []
    for v in range(height):
        for u in range(width):
            x, y = u - width // 2, v - height // 2
            luma = 0
            for dx in (-0.25, 0.25):
                for dy in (-0.25, 0.25):
                    road = back_project(h, x + dx, y + dy)
                    if road is None or road[1] > 200:
                        luma += sky
                        continue
                    lateral, distance = road
                    ahead = distance - 10.0
                    marked = any(abs(lateral - (offset + curvature * ahead * ahead)) < half_width for offset in lanes)
                    luma += paint if marked else asphalt
            image.append((round(luma / 4) << 8) | 0x80)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = read_case(args.case)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    width, height = int(case["width"]), int(case["height"])
    h = image_to_road(float(case["camera_height"]), height - height // 2, float(case["near"]), float(case["far"]))
    registers, (e1, e2) = fit_registers(h)
    stripe_base, stripe_slope = stripe_reach(registers, e1, height)

    settings = {
        "width": width, "height": height,
        "line_length": int(case["line_length"]), "frame_lines": int(case["frame_lines"]),
        "mag_min": 200, "luma_min": 128,
        **dict(zip(("h11", "h12", "h13", "h21", "h22", "h23", "h31", "h32", "h33"), registers)),
        "e1": e1, "e2": e2, "zmin": -3072, "zmax": 15360,
        "peak_threshold": int(case["peak_threshold"]),
        "band_half": 205, "match_dist": 256,
        "fit_passes": 8, "weight_shift": 2, "fit_min_points": 16, "cell_shift": 11,
        "stripe_base": stripe_base, "stripe_slope": stripe_slope,
    }
    frames = int(case["frames"])

    (out / "settings.txt").write_text("".join(f"{key} = {value}\n" for key, value in settings.items()))
    (out / "settings.hex").write_text("".join(f"{word:08x}\n" for word in settings_words(settings)))
    (out / "frames.txt").write_text(f"{frames}\n")

    for camera in ("front", "rear"):
        lanes = [float(value) for value in case[f"{camera}_lanes"].split()]
        image = render(case, h, lanes, float(case[f"{camera}_curvature"]))
        (out / f"{camera}.hex").write_text("".join(f"{word:04x}\n" for word in image))
        (out / f"{camera}.bin").write_bytes(struct.pack(f"<{len(image)}H", *image) * frames)

    print(f"make_case: {width} x {height}, e1 {e1}, e2 {e2}, stripe {stripe_base} {stripe_slope}, {frames} frames")


if __name__ == "__main__":
    main()
