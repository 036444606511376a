#!/usr/bin/env python3
"""Static IR drop through both levels, from the sign-off runs of the slice and the top."""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SLICES = 8
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM = re.compile(r"(?P<pct>\S+) % \(at most \S+\), (?P<mv>\S+) mV at (?P<where>.+) \((?P<x>\S+), (?P<y>\S+)\)")


class Broken(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Broken(f"{where}: '{text}' is not a number") from None


def level_drops(folder):
    """{net: (share of the supply in %, drop in V)} and the supply in V, from the run's ir check."""
    path = folder / "report.json"
    if not path.is_file():
        raise Broken(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Broken(f"{path} is not JSON: {error}") from None
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Broken(f"{path} has no ir section (not run: {', '.join(report.get('not_run', [])) or 'none listed'})")
    drops, supplies = {}, []
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            raise Broken(f"{path}: ir item '{item.get('name')}' not understood")
        net = item["name"][len("drop/"):]
        if item.get("status") == "error":
            raise Broken(f"{path}: the ir check could not measure {net}: {item.get('text')}")
        match = ITEM.fullmatch(item.get("text", ""))
        if not match:
            raise Broken(f"{path}: ir item {item['name']} not understood: '{item.get('text')}'")
        pct = number(match["pct"], item["name"])
        volts = number(match["mv"], item["name"]) / 1000
        drops[net] = (pct, volts)
        if pct > 0:
            supplies.append(100 * volts / pct)
    if not drops:
        raise Broken(f"{path}: the ir section holds no drop")
    if not supplies:
        raise Broken(f"{path}: no drop gives the supply")
    return drops, statistics.mean(supplies)


def slice_pin_drops(folder, net, supply):
    """The top's drop at each slice instance on this net, in % of the supply, from the solver's voltage file."""
    path = folder / "ir" / (re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    if not path.is_file():
        raise Broken(f"{path} is missing")
    voltages, found = [], {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != COLUMNS:
            raise Broken(f"{path}: the header is not {','.join(COLUMNS)}")
        for row in rows:
            where = f"{path} line {rows.line_num}"
            if len(row) != len(COLUMNS):
                raise Broken(f"{where} not understood: {','.join(row)}")
            volts = number(row[5], where)
            number(row[3], where)
            number(row[4], where)
            voltages.append(volts)
            match = re.fullmatch(r"g_slice\[(\d+)\]\.u_slice", row[0].replace("\\", ""))
            if match:
                found.setdefault(int(match[1]), []).append(volts)
    if not voltages:
        raise Broken(f"{path} holds no voltage")
    missing = [c for c in range(SLICES) if c not in found]
    if missing:
        raise Broken(f"{path}: no voltage for slices {missing}")
    power = statistics.median(voltages) > supply / 2
    return {c: 100 * (supply - min(values) if power else max(values)) / supply for c, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, required=True, help="the slice's sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    args = parser.parse_args()

    failures = 0
    try:
        slice_drops, slice_supply = level_drops(args.slice)
        top_drops, top_supply = level_drops(args.top)
        if abs(slice_supply - top_supply) > 0.01 * top_supply:
            raise Broken(f"the levels were analysed at {slice_supply:.3f} V and {top_supply:.3f} V")
        if slice_drops.keys() != top_drops.keys():
            raise Broken(f"the slice's rails {sorted(slice_drops)} are not the top's {sorted(top_drops)}")
        at_pins = {net: slice_pin_drops(args.top, net, top_supply) for net in top_drops}
    except Broken as error:
        print(f"FAIL: {error}")
        print("check_ir_share: stopped")
        return 1

    print(f"supply {top_supply:.3f} V, as the sign-off power runs give it")
    print("each level's own worst drop (held to its limit by the sign-off command's ir check):")
    for net in sorted(top_drops):
        print(f"  {net}: slice {slice_drops[net][0]:.3f}% ({1000 * slice_drops[net][1]:.2f} mV), "
              f"top {top_drops[net][0]:.3f}% ({1000 * top_drops[net][1]:.2f} mV)")
    print(f"{'slice':<6} {'rail':<5} {'top at pins':>12} {'slice own':>10} {'total':>8}")
    for net in sorted(top_drops):
        for c in range(SLICES):
            total = at_pins[net][c] + slice_drops[net][0]
            verdict = "ok" if total <= LIMIT_PCT else "FAIL"
            print(f"{c:<6} {net:<5} {at_pins[net][c]:>11.3f}% {slice_drops[net][0]:>9.3f}% {total:>7.3f}%  {verdict}")
            failures += total > LIMIT_PCT
    if failures:
        print(f"check_ir_share: {failures} slice rails over {LIMIT_PCT:g}% of the supply")
        return 1
    print(f"check_ir_share: passed, every slice rail within {LIMIT_PCT:g}% of the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
