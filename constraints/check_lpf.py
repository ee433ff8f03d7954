#!/usr/bin/env python3
"""Check hba_top.lpf against the pin, clock and configuration tables and the Trellis pin database."""
import argparse
import csv
import json
import os
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# VCCIO each standard needs, to catch two standards in one bank
BANK_VOLTAGE = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVCMOS18": "1.8"}
# true LVDS drivers exist only on the A/B pairs of the left and right banks
SIDE_BANKS = {2, 3, 6, 7}
KNOWN_SYSCONFIG = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG", "DONE_EX",
    "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
    "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}

errors = []


def fail(message):
    errors.append(message)


def read_table(path, columns):
    if not path.exists():
        fail(f"table {path.name} is missing")
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = set(columns) - set(reader.fieldnames or [])
        if missing:
            fail(f"table {path.name} lacks columns {sorted(missing)}")
            return []
        rows = []
        for number, row in enumerate(reader, 2):
            if None in row or None in row.values():
                fail(f"table {path.name} line {number}: expected {len(reader.fieldnames)} fields")
            else:
                rows.append(row)
        return rows


def trellis_database():
    if os.environ.get("TRELLIS_DB"):
        return Path(os.environ["TRELLIS_DB"])
    tool = shutil.which("ecppack")
    if tool is None:
        return None
    return Path(tool).resolve().parent.parent / "share" / "trellis" / "database"


def load_pins_database():
    base = trellis_database()
    path = base / "ECP5" / DEVICE / "iodb.json" if base else None
    if path is None or not path.exists():
        fail(f"Trellis pin database not found (set TRELLIS_DB), looked for {path}")
        return {}
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    package = data["packages"][PACKAGE]
    by_site = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}
    right_column = max(loc["col"] for loc in package.values())
    pins = {}
    for pin, loc in package.items():
        row, col, pio = loc["row"], loc["col"], loc["pio"]
        info = meta.get((row, col, pio), {})
        if col == 0:
            pad = f"PL{row}{pio}"
        elif col == right_column:
            pad = f"PR{row}{pio}"
        elif row == 0:
            pad = f"PT{col}{pio}"
        else:
            pad = f"PB{col}{pio}"
        partner = ""
        if pio in "AC":
            partner = by_site.get((row, col, chr(ord(pio) + 1)), "")
        pins[pin] = {"bank": info.get("bank"), "pad": pad, "function": info.get("function", ""),
                     "pio": pio, "partner": partner}
    return pins


def parse_lpf(path):
    """Return the statements of an LPF file, failing on anything not understood."""
    statements = {"locate": [], "iobuf": [], "frequency": [], "sysconfig": []}
    if not path.exists():
        fail(f"{path} is missing")
        return statements
    text = path.read_text()
    buffer = ""
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        buffer += " " + line
        while ";" in buffer:
            command, buffer = buffer.split(";", 1)
            parse_statement(command.strip(), number, statements)
    if buffer.strip():
        fail(f"{path.name}: unterminated statement at end of file: {buffer.strip()!r}")
    return statements


NAME = r'"([^"]+)"'
LOCATE = re.compile(rf"LOCATE\s+COMP\s+{NAME}\s+SITE\s+{NAME}$")
IOBUF = re.compile(rf"IOBUF\s+PORT\s+{NAME}((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$")
FREQUENCY = re.compile(rf"FREQUENCY\s+(PORT|NET)\s+{NAME}\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ$")
SYSCONFIG = re.compile(r"SYSCONFIG((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$")


def parse_statement(command, number, statements):
    if match := LOCATE.match(command):
        statements["locate"].append((match.group(1), match.group(2), number))
    elif match := IOBUF.match(command):
        settings = dict(item.split("=", 1) for item in match.group(2).split())
        statements["iobuf"].append((match.group(1), settings, number))
    elif match := FREQUENCY.match(command):
        statements["frequency"].append((match.group(2), match.group(1).lower(), float(match.group(3)), number))
    elif match := SYSCONFIG.match(command):
        statements["sysconfig"].append((dict(item.split("=", 1) for item in match.group(1).split()), number))
    else:
        fail(f"line {number}: statement not understood: {command!r}")


PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):(\d+)\])?\s*([a-z_][a-z0-9_]*)\s*,?\s*$")


def top_ports(path):
    """Port bits of the top module, read from its ANSI header."""
    if not path.exists():
        fail(f"{path} is missing")
        return {}
    text = path.read_text()
    match = re.search(r"module\s+hba_top\s*(?:#\s*\(.*?\n\)\s*)?\((.*?)\n\);", text, re.S)
    if not match:
        fail(f"{path.name}: port list of hba_top not found")
        return {}
    ports = {}
    for line in match.group(1).splitlines():
        body = line.split("//", 1)[0]
        if not body.strip():
            continue
        port = PORT_LINE.match(body)
        if not port:
            fail(f"{path.name}: port declaration not understood: {line.strip()!r}")
            continue
        direction, msb, lsb, name = port.groups()
        if msb is None:
            ports[name] = direction
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def check(lpf_path, top_path, tables):
    pins = read_table(tables / "pins.csv", ["port", "pin", "complement", "bank", "pad", "function",
                                          "io_type", "direction", "attributes", "group"])
    clocks = read_table(tables / "clocks.csv", ["clock", "object", "frequency_mhz", "source"])
    settings = read_table(tables / "sysconfig.csv", ["setting", "value"])
    database = load_pins_database()
    lpf = parse_lpf(lpf_path)
    ports = top_ports(top_path)

    # tables against the RTL
    table = {}
    for row in pins:
        if any("=" not in item for item in row["attributes"].split()):
            fail(f"pins.csv: attributes of {row['port']} are not KEY=VALUE pairs")
            continue
        if row["port"] in table:
            fail(f"pins.csv: {row['port']} listed twice")
        table[row["port"]] = row
    for port, direction in ports.items():
        if port not in table:
            fail(f"port {port} has no row in pins.csv")
        elif table[port]["direction"] != direction:
            fail(f"port {port}: pins.csv says {table[port]['direction']}, RTL says {direction}")
    for port in table:
        if ports and port not in ports:
            fail(f"pins.csv: {port} is not a port of hba_top")

    # tables against the pin database
    used = {}
    bank_voltage = {}
    clock_ports = {row["clock"] for row in clocks if row["object"] == "port"}
    for port, row in table.items():
        for pin in filter(None, [row["pin"], row["complement"]]):
            if pin in used:
                fail(f"pin {pin} used by {used[pin]} and {port}")
            used[pin] = port
        site = database.get(row["pin"])
        if site is None:
            if database:
                fail(f"{port}: pin {row['pin']} is not a {PACKAGE} pin")
            continue
        if str(site["bank"]) != row["bank"]:
            fail(f"{port}: pin {row['pin']} is in bank {site['bank']}, table says {row['bank']}")
        if site["pad"] != row["pad"]:
            fail(f"{port}: pin {row['pin']} is pad {site['pad']}, table says {row['pad']}")
        if site["function"] != row["function"]:
            fail(f"{port}: pin {row['pin']} has function {site['function']!r}, table says {row['function']!r}")
        voltage = BANK_VOLTAGE.get(row["io_type"])
        if voltage is None:
            fail(f"{port}: I/O standard {row['io_type']} is not one this board uses")
        elif bank_voltage.setdefault(site["bank"], (voltage, port))[0] != voltage:
            fail(f"{port}: {row['io_type']} needs VCCIO {voltage} but bank {site['bank']} also holds "
                 f"{bank_voltage[site['bank']][1]}")
        if row["io_type"] == "LVDS":
            if site["pio"] not in "AC":
                fail(f"{port}: differential port must sit on the true pin (A or C), {row['pin']} is {site['pio']}")
            if row["complement"] != site["partner"]:
                fail(f"{port}: complement of {row['pin']} is {site['partner']}, table says {row['complement']}")
            if row["direction"] != "input" and (site["pio"] != "A" or site["bank"] not in SIDE_BANKS):
                fail(f"{port}: LVDS output needs the A pin of an A/B pair on a side bank, {row['pin']} is "
                     f"{site['pio']} in bank {site['bank']}")
        elif row["complement"]:
            fail(f"{port}: single-ended port has a complement pin")
        if port in clock_ports and row["direction"] == "input":
            function = site["function"]
            if port == "ref_clk_p":
                if function != "LRC_GPLL0T_IN":
                    fail(f"{port}: reference must enter on LRC_GPLL0T_IN, {row['pin']} is {function!r}")
            elif not function.startswith(f"PCLKT{site['bank']}_"):
                fail(f"{port}: forwarded clock must enter on a PCLKT pin of its bank, {row['pin']} is {function!r}")

    # LPF against the tables
    seen_locate = {}
    for port, pin, number in lpf["locate"]:
        if port in seen_locate:
            fail(f"LPF line {number}: second LOCATE for {port}")
        seen_locate[port] = pin
        if port not in table:
            fail(f"LPF line {number}: LOCATE for {port}, which is not in pins.csv")
        elif table[port]["pin"] != pin:
            fail(f"LPF line {number}: {port} placed on {pin}, pins.csv says {table[port]['pin']}")
    seen_iobuf = {}
    for port, values, number in lpf["iobuf"]:
        if port in seen_iobuf:
            fail(f"LPF line {number}: second IOBUF for {port}")
        seen_iobuf[port] = values
        if port not in table:
            fail(f"LPF line {number}: IOBUF for {port}, which is not in pins.csv")
            continue
        expected = {"IO_TYPE": table[port]["io_type"]}
        expected.update(item.split("=", 1) for item in table[port]["attributes"].split())
        if values != expected:
            fail(f"LPF line {number}: {port} has {values}, pins.csv says {expected}")
    for port in table:
        if port not in seen_locate:
            fail(f"{port} has no LOCATE in the LPF")
        if port not in seen_iobuf:
            fail(f"{port} has no IOBUF IO_TYPE in the LPF")

    wanted = {row["clock"]: (row["object"], float(row["frequency_mhz"])) for row in clocks}
    seen_clocks = set()
    for name, kind, value, number in lpf["frequency"]:
        if name in seen_clocks:
            fail(f"LPF line {number}: second FREQUENCY for {name}")
        seen_clocks.add(name)
        if name not in wanted:
            fail(f"LPF line {number}: FREQUENCY for {name}, which is not in clocks.csv")
        elif wanted[name] != (kind, value):
            fail(f"LPF line {number}: {name} is {kind} {value} MHz, clocks.csv says "
                 f"{wanted[name][0]} {wanted[name][1]} MHz")
    for name in wanted:
        if name not in seen_clocks:
            fail(f"clock {name} has no FREQUENCY in the LPF")

    wanted_settings = {row["setting"]: row["value"] for row in settings}
    for key in wanted_settings:
        if key not in KNOWN_SYSCONFIG:
            fail(f"sysconfig.csv: {key} is not a SYSCONFIG setting nextpnr knows")
    merged = {}
    for values, number in lpf["sysconfig"]:
        merged.update(values)
    if merged != wanted_settings:
        fail(f"LPF SYSCONFIG {merged} differs from sysconfig.csv {wanted_settings}")

    return len(table), len(lpf["locate"]), len(lpf["iobuf"]), len(lpf["frequency"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=str(HERE / "hba_top.lpf"))
    parser.add_argument("--top", default=str(ROOT / "rtl" / "top" / "hba_top.sv"))
    parser.add_argument("--tables", default=str(HERE), help="folder holding pins.csv, clocks.csv and sysconfig.csv")
    args = parser.parse_args()
    counts = check(Path(args.lpf), Path(args.top), Path(args.tables))
    for message in errors:
        print(f"FAIL {message}")
    if errors:
        print(f"check_lpf: {len(errors)} problem(s) in {args.lpf}")
        sys.exit(1)
    print("check_lpf: {} ports, {} LOCATE, {} IOBUF, {} FREQUENCY lines agree with the tables and {} {}".format(
        *counts, DEVICE, PACKAGE))


if __name__ == "__main__":
    main()
