#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/timing"
DEFAULT_DOC = os.path.join(ROOT, "doc/interface.rst")
GRADES = (7, 8)

# ASSUMED FIGURES
# Every figure that neither the Trellis database nor the requirements give,
# each with its source or the reason for its value. Ranges are in ns as
# (minimum, maximum).
ASSUMED = {
    "sensor_launch": ("falling", "sensors that select the PCLK polarity, chosen so the data is stable around the capturing edge"),
    "sensor_output": ((0.0, 4.0), "clock-to-output of a parallel CMOS sensor at 74.25 MHz, until the sensor is chosen"),
    "camera_board": ((-0.5, 0.5), "camera cable and board, any data line against PCLK"),
    "pclk_network": ((1.0, 3.0), "primary clock network from the PCLK buffer to the I/O registers, not in the database "
                                 "and not timed by nextpnr, taken alike for both grades"),
    "delay_tap": (0.025, "DELAYG step with DEL_MODE USER_DEFINED, about 25 ps"),
    "pix_fall": ((-0.2, 0.2), "falling edge of clk_pix against mid-period, PLL duty cycle and jitter"),
    "pix_skew": ((-0.3, 0.3), "clk_pix skew between the disp_pclk I/O cell and any data I/O cell, not timed by nextpnr"),
    "display_board": ((-0.3, 0.3), "board, any display line against disp_pclk"),
    "serializer_edge": ("rising", "HDMI or DVI transmitter with a 24-bit single-edge input"),
    "serializer_setup": (1.5, "the same transmitter at 74.25 MHz"),
    "serializer_hold": (1.5, "the same transmitter at 74.25 MHz"),
    "spi_board": ((0.5, 1.0), "board, each of SCK, CS_N, MOSI and MISO"),
    "spi_routing": ((0.5, 4.0), "PIO to synchroniser flop, covering the 0.90 to 3.35 ns of the release 1.2 routes "
                                "at both grades, because placement moves the synchronisers; the SPI pins row of "
                                "constraints/crossings.csv holds every route to both ends"),
    "host_skew": ((-0.3, 0.3), "clk_host skew between any two host registers, fabric or I/O, not timed by nextpnr"),
    "master_setup": (10.0, "SPI master input setup time for MISO"),
    "master_hold": (5.0, "SPI master input hold time for MISO"),
    "master_output": (10.0, "SPI master clock-to-output time for MOSI"),
    "master_skew": (5.0, "SPI master skew between SCK and MOSI"),
}

# Clocks of the requirements, the master figures of the SPI timing table and
# the largest DEL_VALUE of a DELAYG, which is seven bits wide
PIXEL_MHZ = 74.25
HOST_MHZ = 27.0
SCK_PERIOD = 200.0
SCK_LEVEL = 80.0
CS_TO_SCK = 100.0
SCK_TO_CS = 100.0
CS_HIGH = 200.0
DELAY_LARGEST = 127


class InputError(Exception):
    pass


def assumed(key):
    return ASSUMED[key][0]


# DATABASE
def read_cells(database, grade):
    path = os.path.join(database, f"speed_{grade}", "cells.json")
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(cells, dict):
        raise InputError(f"{path}: expected an object of cell types")
    return path, cells


def entries(path, cells, cell_type):
    found = cells.get(cell_type)
    if not isinstance(found, list):
        raise InputError(f"{path}: no cell type {cell_type}")
    return found


def io_path(path, cells, cell_type, source, sink):
    # minimum and maximum corner over both transitions, in ns
    lows, highs = [], []
    for entry in entries(path, cells, cell_type):
        if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink:
            try:
                for edge in ("rising", "falling"):
                    lows.append(entry[edge][0])
                    highs.append(entry[edge][2])
            except (KeyError, IndexError, TypeError):
                raise InputError(f"{path}: {cell_type} {source} to {sink} has no minimum and maximum corner")
    if not lows:
        raise InputError(f"{path}: no path {source} to {sink} in {cell_type}")
    return (min(lows) / 1000, max(highs) / 1000)


def setup_hold(path, cells, cell_type, pins):
    # largest setup and hold of the pins against the rising clock, in ns
    setups, holds = [], []
    for entry in entries(path, cells, cell_type):
        if entry.get("type") == "SetupHold" and entry.get("pin") in pins and entry.get("clock") == ["posedge", "CLK"]:
            try:
                setups.append(entry["setup"][2])
                holds.append(entry["hold"][2])
            except (KeyError, IndexError, TypeError):
                raise InputError(f"{path}: {cell_type} {entry.get('pin')} has no maximum setup and hold")
    if not setups:
        raise InputError(f"{path}: no setup and hold of {' or '.join(pins)} in {cell_type}")
    return max(setups) / 1000, max(holds) / 1000


def device_figures(database, grade):
    path, cells = read_cells(database, grade)
    input_setup, input_hold = setup_hold(path, cells, "IOLOGIC:MODE=IREG", ["DI"])
    flop_setup, flop_hold = setup_hold(path, cells, "SLOGICB", ["M0", "M1"])
    return {
        "input_18": io_path(path, cells, "PIO:IOTYPE=LVCMOS18", "PAD", "PADDI"),
        "input_33": io_path(path, cells, "PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "output_33": io_path(path, cells, "PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
        "output_register": io_path(path, cells, "IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        "output_ddr": io_path(path, cells, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
        "input_setup": input_setup,
        "input_hold": input_hold,
        "flop_setup": flop_setup,
        "flop_hold": flop_hold,
    }


# BUDGETS
def camera_budget(device):
    period = 1000 / PIXEL_MHZ
    launch = -period / 2 if assumed("sensor_launch") == "falling" else 0.0
    output = assumed("sensor_output")
    board = assumed("camera_board")
    network = assumed("pclk_network")
    buffer = device["input_18"]
    figures = {}

    # Sensor launching at the assumed edge, captured at the rising edge
    figures["latest_pin"] = launch + output[1] + board[1]
    figures["latest_register"] = figures["latest_pin"] + buffer[1]
    figures["earliest_clock"] = buffer[0] + network[0]
    figures["setup_margin"] = figures["earliest_clock"] - figures["latest_register"] - device["input_setup"]
    figures["next_pin"] = launch + period + output[0] + board[0]
    figures["next_register"] = figures["next_pin"] + buffer[0]
    figures["latest_clock"] = buffer[1] + network[1]
    figures["hold_margin"] = figures["next_register"] - figures["latest_clock"] - device["input_hold"]

    # Sensor launching at the rising edge
    figures["rising_setup"] = (period + figures["earliest_clock"] - (output[1] + board[1] + buffer[1])
                               - device["input_setup"])
    figures["rising_hold"] = output[0] + board[0] + buffer[0] - figures["latest_clock"] - device["input_hold"]
    figures["rising_centre"] = (figures["rising_setup"] - figures["rising_hold"]) / 2
    figures["largest_delay"] = DELAY_LARGEST * assumed("delay_tap")
    figures["rising_hold_delayed"] = figures["rising_hold"] + figures["largest_delay"]
    return figures


def display_budget(device):
    period = 1000 / PIXEL_MHZ
    skew = assumed("pix_skew")
    fall = assumed("pix_fall")
    board = assumed("display_board")[1]
    buffer = device["output_33"]
    register = device["output_register"]
    ddr = device["output_ddr"]
    figures = {"board": board}

    # Serializer sampling at the rising edge of disp_pclk
    figures["data_earliest"] = skew[0] + register[0] + buffer[0]
    figures["data_latest"] = skew[1] + register[1] + buffer[1]
    figures["rise_earliest"] = period / 2 + fall[0] + ddr[0] + buffer[0]
    figures["rise_latest"] = period / 2 + fall[1] + ddr[1] + buffer[1]
    figures["setup_margin"] = (figures["rise_earliest"] - figures["data_latest"] - board
                               - assumed("serializer_setup"))
    figures["next_data"] = period + figures["data_earliest"]
    figures["hold_margin"] = (figures["next_data"] - figures["rise_latest"] - board
                              - assumed("serializer_hold"))

    # Serializer sampling at the falling edge, which leaves together with the data
    fall_earliest = ddr[0] + buffer[0]
    fall_latest = ddr[1] + buffer[1]
    figures["falling_before"] = figures["data_earliest"] - fall_latest
    figures["falling_after"] = figures["data_latest"] - fall_earliest
    figures["falling_setup"] = (period + fall_earliest - figures["data_latest"] - board
                                - assumed("serializer_setup"))
    figures["falling_hold"] = figures["falling_before"] - board - assumed("serializer_hold")
    return figures


def spi_budget(device):
    period = 1000 / HOST_MHZ
    board = assumed("spi_board")
    routing = assumed("spi_routing")
    skew = assumed("host_skew")
    buffer = device["input_33"]
    window = device["flop_setup"] + device["flop_hold"]
    figures = {}

    # MISO, from a rising SCK edge at the master
    steps = {
        "sck_board": board,
        "input_buffer": buffer,
        "routing": routing,
        "wait": (-device["flop_hold"], period + device["flop_setup"]),
        "synchroniser": (2 * period, 2 * period),
        "output_cycle": (period, period),
        "skew": skew,
        "output_register": device["output_register"],
        "output_buffer": device["output_33"],
        "miso_board": board,
    }
    figures["steps"] = steps
    figures["total"] = (sum(low for low, _ in steps.values()), sum(high for _, high in steps.values()))
    figures["miso_setup"] = SCK_PERIOD - figures["total"][1] - assumed("master_setup")
    figures["miso_hold"] = figures["total"][0] - assumed("master_hold")

    # MOSI and CS_N against SCK at the synchroniser flops
    spread = (board[1] - board[0]) + (buffer[1] - buffer[0]) + (routing[1] - routing[0])
    figures["mosi_setup"] = (SCK_LEVEL - assumed("master_output") - assumed("master_skew") - spread
                             - skew[1] - window)
    figures["mosi_hold"] = SCK_LEVEL - assumed("master_skew") - period - spread - skew[1] - window
    figures["sck_level"] = SCK_LEVEL - period - window
    figures["cs_high"] = CS_HIGH - period - window
    figures["cs_first"] = CS_TO_SCK - spread - skew[1] - period - window
    figures["cs_last"] = SCK_LEVEL + SCK_TO_CS - spread - skew[1] - period - window
    return figures


def budgets(database):
    result = {}
    for grade in GRADES:
        device = device_figures(database, grade)
        result[grade] = {"device": device, "camera": camera_budget(device), "display": display_budget(device),
                         "spi": spi_budget(device)}
    return result


# TABLES
def rounded(value, places):
    return Decimal(repr(round(value, 9))).quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP)


def number(value, places=3, sign=False):
    text = f"{rounded(value, places):f}"
    if text.startswith("-") and rounded(value, places) == 0:
        text = text[1:]
    return "+" + text if sign and not text.startswith("-") and rounded(value, places) != 0 else text


def span(pair, places=3, sign=False, unit=""):
    return f"{number(pair[0], places, sign)} to {number(pair[1], places, sign)}{unit}"


def change(slow, fast, places=3):
    # speed 7 less speed 8, from the figures as printed
    difference = rounded(slow, places) - rounded(fast, places)
    return number(float(difference), places, sign=True)


def graded_row(label, figures, pick):
    fast, slow = pick(figures[8]), pick(figures[7])
    if isinstance(slow, tuple):
        low, high = change(slow[0], fast[0]), change(slow[1], fast[1])
        return [label, span(slow), span(fast), low if low == high else f"{low} to {high}"]
    return [label, number(slow), number(fast), change(slow, fast)]


GRADED = ["Speed 7 (ns)", "Speed 8 (ns)", "Change (ns)"]


def document_tables(figures):
    def device(key):
        return lambda grade: grade["device"][key]

    def camera(key):
        return lambda grade: grade["camera"][key]

    def display(key):
        return lambda grade: grade["display"][key]

    def spi(key):
        return lambda grade: grade["spi"][key]

    tables = []
    camera_section = ("Camera input timing",)
    tables.append((camera_section, ["Parameter", "Value"], [
        ["PCLK period (74.25 MHz)", f"{number(1000 / PIXEL_MHZ)} ns"],
        ["Sensor launch edge (A)", assumed("sensor_launch")],
        ["Sensor clock-to-output from the launch edge (A)", span(assumed("sensor_output"), 1, unit=" ns")],
        ["Board skew of any data line against PCLK (A)", span(assumed("camera_board"), 1, True, " ns")],
        ["Primary clock network, PCLK buffer to the input registers (A)", span(assumed("pclk_network"), 1, unit=" ns")],
        ["DELAYG step, DEL_MODE USER_DEFINED (A)", f"{number(assumed('delay_tap'))} ns"],
    ]))
    tables.append((camera_section, ["Device figure"] + GRADED, [
        graded_row("Input buffer, LVCMOS18, PAD to PADDI", figures, device("input_18")),
        graded_row("Input register setup, DI to CLK", figures, device("input_setup")),
        graded_row("Input register hold, CLK to DI", figures, device("input_hold")),
    ]))
    tables.append((camera_section, ["Step"] + GRADED, [
        graded_row("Latest data change at the pin", figures, camera("latest_pin")),
        graded_row("Data input buffer, maximum", figures, lambda grade: grade["device"]["input_18"][1]),
        graded_row("Latest data change at the input register", figures, camera("latest_register")),
        graded_row("Earliest clock at the input register (buffer and network)", figures, camera("earliest_clock")),
        graded_row("Setup", figures, device("input_setup")),
        graded_row("Setup margin", figures, camera("setup_margin")),
        graded_row("Earliest next data change at the pin", figures, camera("next_pin")),
        graded_row("Data input buffer, minimum", figures, lambda grade: grade["device"]["input_18"][0]),
        graded_row("Earliest next data change at the input register", figures, camera("next_register")),
        graded_row("Latest clock at the input register", figures, camera("latest_clock")),
        graded_row("Hold", figures, device("input_hold")),
        graded_row("Hold margin", figures, camera("hold_margin")),
    ]))
    tables.append((camera_section, ["Rising-edge sensor"] + GRADED, [
        graded_row("Setup margin", figures, camera("rising_setup")),
        graded_row("Hold margin", figures, camera("rising_hold")),
        graded_row("Data delay that centres the window", figures, camera("rising_centre")),
        graded_row(f"Largest DELAYG delay, DEL_VALUE {DELAY_LARGEST}", figures, camera("largest_delay")),
        graded_row("Hold margin with that delay", figures, camera("rising_hold_delayed")),
    ]))

    display_section = ("Display output timing",)
    tables.append((display_section, ["Parameter", "Value"], [
        ["clk_pix period (74.25 MHz)", f"{number(1000 / PIXEL_MHZ)} ns"],
        ["Falling edge of clk_pix from mid-period, duty cycle and jitter (A)", span(assumed("pix_fall"), 1, True, " ns")],
        ["clk_pix skew between the disp_pclk cell and any data register (A)", span(assumed("pix_skew"), 1, True, " ns")],
        ["Board skew of any data line against disp_pclk (A)", span(assumed("display_board"), 1, True, " ns")],
        ["Serializer sampling edge (A)", assumed("serializer_edge")],
        ["Serializer input setup time (A)", f"{number(assumed('serializer_setup'), 1)} ns"],
        ["Serializer input hold time (A)", f"{number(assumed('serializer_hold'), 1)} ns"],
    ]))
    tables.append((display_section, ["Device figure"] + GRADED, [
        graded_row("Output register, CLK to IOLDO", figures, lambda grade: grade["device"]["output_register"][1]),
        graded_row("ODDRX1F, CLK to IOLDO", figures, device("output_ddr")),
        graded_row("Output buffer, LVCMOS33, PADDO to PAD", figures, device("output_33")),
    ]))
    tables.append((display_section, ["Step"] + GRADED, [
        graded_row("Earliest data change at the pin", figures, display("data_earliest")),
        graded_row("Latest data change at the pin", figures, display("data_latest")),
        graded_row("Earliest disp_pclk rise at the pin", figures, display("rise_earliest")),
        graded_row("Latest disp_pclk rise at the pin", figures, display("rise_latest")),
        graded_row("Board skew", figures, display("board")),
        graded_row("Setup", figures, lambda grade: assumed("serializer_setup")),
        graded_row("Setup margin", figures, display("setup_margin")),
        graded_row("Earliest next data change at the pin", figures, display("next_data")),
        graded_row("Hold", figures, lambda grade: assumed("serializer_hold")),
        graded_row("Hold margin", figures, display("hold_margin")),
    ]))
    tables.append((display_section, ["Falling-edge serializer"] + GRADED, [
        graded_row("Earliest data change against the disp_pclk fall", figures, display("falling_before")),
        graded_row("Latest data change against the disp_pclk fall", figures, display("falling_after")),
        graded_row("Setup margin", figures, display("falling_setup")),
        graded_row("Hold margin", figures, display("falling_hold")),
    ]))

    spi_section = ("SPI transfers", "Timing")
    tables.append((spi_section, ["Master requirement", "Value"], [
        ["SCK period", f"{number(SCK_PERIOD, 0)} ns min"],
        ["SCK high time, SCK low time", f"{number(SCK_LEVEL, 0)} ns min"],
        ["CS_N falling to first SCK rising edge", f"{number(CS_TO_SCK, 0)} ns min"],
        ["Last SCK falling edge to CS_N rising", f"{number(SCK_TO_CS, 0)} ns min"],
        ["CS_N high between bursts", f"{number(CS_HIGH, 0)} ns min"],
    ]))
    tables.append((spi_section, ["Parameter", "Value"], [
        ["clk_host period (27 MHz)", f"{number(1000 / HOST_MHZ)} ns"],
        ["SCK, CS_N, MOSI or MISO on the board (A)", span(assumed("spi_board"), 1, unit=" ns")],
        ["Routing from an input buffer to its synchroniser flop (A)", span(assumed("spi_routing"), 1, unit=" ns")],
        ["clk_host skew between any two host registers (A)", span(assumed("host_skew"), 1, True, " ns")],
        ["Master setup time for MISO (A)", f"{number(assumed('master_setup'), 0)} ns"],
        ["Master hold time for MISO (A)", f"{number(assumed('master_hold'), 0)} ns"],
        ["Master clock-to-output time for MOSI (A)", f"{number(assumed('master_output'), 0)} ns"],
        ["Master skew between SCK and MOSI (A)", f"{number(assumed('master_skew'), 0)} ns"],
    ]))
    tables.append((spi_section, ["Device figure"] + GRADED, [
        graded_row("Input buffer, LVCMOS33, PAD to PADDI", figures, device("input_33")),
        graded_row("Synchroniser flop setup, M to CLK", figures, device("flop_setup")),
        graded_row("Synchroniser flop hold, CLK to M", figures, device("flop_hold")),
        graded_row("Output register, CLK to IOLDO", figures, lambda grade: grade["device"]["output_register"][1]),
        graded_row("Output buffer, LVCMOS33, PADDO to PAD", figures, device("output_33")),
    ]))
    step_labels = [
        ("sck_board", "SCK on the board (A)"),
        ("input_buffer", "Input buffer"),
        ("routing", "Routing to the first synchroniser flop (A)"),
        ("wait", "Wait for the capturing host clock edge"),
        ("synchroniser", "Second synchroniser stage and the launch flop, two host cycles"),
        ("output_cycle", "I/O output register, one host cycle"),
        ("skew", "clk_host skew, I/O register against the synchroniser (A)"),
        ("output_register", "Output register, CLK to IOLDO"),
        ("output_buffer", "Output buffer"),
        ("miso_board", "MISO on the board (A)"),
    ]
    rows = []
    for key, label in step_labels + [("total", "Total")]:
        pick = (lambda grade, key=key: grade["spi"]["steps"][key]) if key != "total" else spi("total")
        rows.append([label] + [number(value) for grade in GRADES for value in pick(figures[grade])])
    tables.append((spi_section, ["Step", "Min, speed 7 (ns)", "Max, speed 7 (ns)", "Min, speed 8 (ns)",
                                 "Max, speed 8 (ns)"], rows))
    tables.append((spi_section, ["Margin"] + GRADED, [
        graded_row("MISO setup at the master", figures, spi("miso_setup")),
        graded_row("MISO hold at the master", figures, spi("miso_hold")),
        graded_row("MOSI setup at its synchroniser flop", figures, spi("mosi_setup")),
        graded_row("MOSI hold at its synchroniser flop", figures, spi("mosi_hold")),
        graded_row("SCK level sampled cleanly once", figures, spi("sck_level")),
        graded_row("CS_N high level sampled cleanly once", figures, spi("cs_high")),
        graded_row("CS_N falling seen before the first SCK rising edge", figures, spi("cs_first")),
        graded_row("Last SCK rising edge seen before CS_N rising", figures, spi("cs_last")),
    ]))
    return tables


def render(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [border])


# DOCUMENT
def read_sections(path):
    # simple tables of an RST file under the heading path they stand in
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    adornments = []
    headings = []
    sections = {}
    number = 0
    while number < len(lines):
        line = lines[number]
        below = lines[number + 1] if number + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=\-~^\"'`#*+])\1+", below) and len(below) >= len(line.rstrip()) \
                and not re.fullmatch(r"=+(\s+=+)*\s*", line):
            if below[0] not in adornments:
                adornments.append(below[0])
            level = adornments.index(below[0])
            headings = headings[:level] + [line.strip()]
            number += 2
            continue
        if re.fullmatch(r"=+(\s+=+)+\s*", line):
            table, number = read_table(path, lines, number)
            sections.setdefault(tuple(headings[1:]), []).append(table)
            continue
        number += 1
    return sections


def read_table(path, lines, start):
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[start])]
    borders = [start]
    rows = []
    number = start + 1
    while len(borders) < 3:
        if number >= len(lines):
            raise InputError(f"{path}:{start + 1}: table without its closing border")
        line = lines[number]
        if line.strip() and line.strip(" =") == "":
            borders.append(number)
        elif line.strip():
            cells = []
            for index, (begin, end) in enumerate(columns):
                stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
                cells.append(line[begin:stop].strip())
            if not cells[0] and rows and len(borders) == 2:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        number += 1
    header = rows[0] if rows else []
    return {"line": start + 1, "header": header, "rows": rows[1:]}, number


NUMBER = re.compile(r"(?<![\w.])[-+\u2212]?\d+(?:\.\d+)?(?![\w.])")


def compare_cell(expected, found):
    # numbers to the printed precision, the words between them exactly
    expected_numbers = NUMBER.findall(expected)
    found_numbers = [token.replace("\u2212", "-") for token in NUMBER.findall(found)]
    if NUMBER.sub("#", expected).split() != NUMBER.sub("#", found).split():
        return False
    for wanted, given in zip(expected_numbers, found_numbers):
        places = len(wanted.split(".")[1]) if "." in wanted else 0
        given_places = len(given.split(".")[1]) if "." in given else 0
        if places != given_places or Decimal(wanted) != Decimal(given):
            return False
    return True


def check(path, tables):
    sections = read_sections(path)
    errors = []
    owned = sorted({section for section, _, _ in tables})
    for section in owned:
        name = ", ".join(section)
        found_tables = sections.get(section, [])
        expected_tables = [(header, rows) for place, header, rows in tables if place == section]
        for header, rows in expected_tables:
            matches = [table for table in found_tables if table["header"] == header]
            if len(matches) != 1:
                errors.append(f"{path}: section {name} has {len(matches)} tables with the header "
                              f"{' | '.join(header)}, expected one")
                continue
            table = matches[0]
            found_rows = {}
            for row in table["rows"]:
                if row[0] in found_rows:
                    errors.append(f"{path}:{table['line']}: {name}, {header[0]} table has the row '{row[0]}' twice")
                found_rows[row[0]] = row
            for row in rows:
                given = found_rows.get(row[0])
                if given is None:
                    errors.append(f"{path}:{table['line']}: {name}, {header[0]} table has no row '{row[0]}'")
                    continue
                for column, wanted, cell in zip(header[1:], row[1:], given[1:]):
                    if not compare_cell(wanted, cell):
                        errors.append(f"{path}:{table['line']}: {name}, {header[0]} table, row '{row[0]}', "
                                      f"{column}: doc gives '{cell}', the budget gives '{wanted}'")
            for label in found_rows:
                if label not in [row[0] for row in rows]:
                    errors.append(f"{path}:{table['line']}: {name}, {header[0]} table has a row '{label}' "
                                  f"that the budget does not give")
        for table in found_tables:
            if table["header"] not in [header for header, _ in expected_tables]:
                errors.append(f"{path}:{table['line']}: {name} has a table '{' | '.join(table['header'])}' "
                              f"that the budget does not give")
    return errors


def run(database, doc):
    try:
        return check(doc, document_tables(budgets(database)))
    except InputError as error:
        return [str(error)]


def selftest(args):
    folder = args.selftest
    try:
        with open(os.path.join(folder, "expected.csv")) as handle:
            cases = list(csv.DictReader(handle))
    except OSError as error:
        print(f"FAIL: cannot read the cases: {error}", file=sys.stderr)
        return 1
    problems = []
    listed = [row.get("case") for row in cases]
    present = sorted(name for name in os.listdir(folder) if name != "expected.csv")
    problems += [f"{name} has no row in expected.csv" for name in present if name not in listed]

    for row in cases:
        case = os.path.join(folder, row["case"])
        if not os.path.exists(case):
            problems.append(f"expected.csv lists {row['case']}, which does not exist")
            continue
        if row["input"] == "document":
            errors = run(args.database, case)
        elif row["input"] == "database":
            errors = run(case, args.check)
        else:
            problems.append(f"{row['case']}: input must be document or database")
            continue
        if not errors:
            problems.append(f"{row['case']}: passed, expected a failure")
        elif not any(row["message"] in error for error in errors):
            problems.append(f"{row['case']}: failed without '{row['message']}', got: {'; '.join(errors)}")
        else:
            print(f"  {row['case']:<24} fails as expected: {next(e for e in errors if row['message'] in e)}")

    errors = run(args.database, args.check)
    if errors:
        problems.append(f"{args.check} fails: {'; '.join(errors)}")
    else:
        print(f"  {os.path.basename(args.check):<24} passes")

    for problem in problems:
        print(f"FAIL: {problem}", file=sys.stderr)
    print(f"I/O budget self-test: {len(cases) + 1 - len(problems)} of {len(cases) + 1} cases as expected")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=DEFAULT_DATABASE, help="Trellis ECP5 timing folder with speed_7 and speed_8")
    parser.add_argument("--check", metavar="DOC", nargs="?", const=DEFAULT_DOC,
                        help="compare the budget tables of DOC with the computed figures")
    parser.add_argument("--selftest", metavar="FOLDER", help="run the bad inputs in FOLDER, then --check")
    args = parser.parse_args()

    if args.selftest:
        args.check = args.check or DEFAULT_DOC
        return selftest(args)

    if args.check:
        errors = run(args.database, args.check)
        for error in errors:
            print(f"FAIL: {error}", file=sys.stderr)
        if errors:
            return 1
        print(f"{args.check}: every figure of the camera, display and SPI budgets matches {args.database}")
        return 0

    try:
        tables = document_tables(budgets(args.database))
    except InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print("Assumed figures")
    for key, (value, source) in ASSUMED.items():
        shown = " to ".join(f"{part:g}" for part in value) if isinstance(value, tuple) else f"{value:g}" \
            if isinstance(value, float) else value
        print(f"  {key:<18}{shown:<18}{source}")
    section = None
    for place, header, rows in tables:
        if place != section:
            section = place
            print(f"\n{', '.join(place)}")
        print()
        print(render(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
