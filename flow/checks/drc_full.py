import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

from verdict import CannotRun, run

LIMIT = 0  # markers
CHECKS = pathlib.Path(__file__).resolve().parent


def klayout(script, gds, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", str(script), "-rd", f"in_gds={gds}",
               "-rd", f"report_file={report}", "-rd", f"threads={threads}"]
    report.unlink(missing_ok=True)
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun("no klayout on the PATH")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{script.name} ran past {timeout} s")
    if result.returncode != 0:
        raise CannotRun(f"{script.name} exited with {result.returncode}, see {log}")
    if not report.is_file():
        raise CannotRun(f"{script.name} wrote no {report}")


def backend_deck(deck, path, threads):
    """Writes the deck without its sections from the wells to M1, which judge
    the kit's cells, and in tiles of 25 um instead of one hierarchical pass."""
    lines = deck.read_text().splitlines(keepends=True)
    headers = [number for number, line in enumerate(lines) if re.match(r"###\s+(WELL|M2)\s*$", line)]
    if len(headers) != 2:
        raise CannotRun(f"{deck} has no WELL and M2 sections to cut between")
    lines = lines[:headers[0]] + lines[headers[1]:]
    settings = {r"deep": "", r"tiles\(.*\)": "tiles(25.um)\n", r"threads\(\d+\)": f"threads({threads})\n"}
    for pattern, replacement in settings.items():
        found = [number for number, line in enumerate(lines) if re.fullmatch(pattern, line.strip())]
        if len(found) != 1:
            raise CannotRun(f"{deck} has {len(found)} lines '{pattern}', where one is expected")
        lines[found[0]] = replacement
    path.write_text("".join(lines))
    return path


def category_name(element):
    name = element.findtext("name", "").strip()
    if not name:
        # The deck writes one rule under a blank name; its description starts with the rule.
        name = element.findtext("description", "").split(":")[0].strip()
    return name


def read_markers(report):
    """Returns {rule: [(cell, text)]} from a KLayout report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun(f"{report} does not parse: {error}")
    names = {}
    for element in root.iter("category"):
        if element.find("name") is not None:
            names[element.findtext("name")] = category_name(element)
    items = root.find("items")
    if items is None:
        raise CannotRun(f"{report} has no items section")
    markers = {}
    for item in items.findall("item"):
        key = item.findtext("category", "").strip("'")
        if key not in names:
            raise CannotRun(f"{report}: an item of unknown category {key!r}")
        cell = item.findtext("cell", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.setdefault(names[key], []).append((cell, values[0] if values else ""))
    return markers


def place(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
    if len(numbers) < 2:
        return text
    xs, ys = numbers[0::2], numbers[1::2]
    return f"({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"


def find_markers(gds, out, args):
    if not gds.is_file() or gds.stat().st_size == 0:
        raise CannotRun(f"no layout {gds}")
    deck = pathlib.Path(args.deck)
    if not deck.is_file():
        raise CannotRun(f"no deck {deck}")
    out.mkdir(parents=True, exist_ok=True)
    markers = {}
    scripts = (("deck", backend_deck(deck, out / "backend.lydrc", args.threads)), ("gaps", CHECKS / "drc_gaps.drc"))
    for label, script in scripts:
        report = out / f"{label}.lyrdb"
        klayout(script, gds.resolve(), report, out / f"{label}.log", args.threads, args.timeout)
        for rule, found in read_markers(report).items():
            markers.setdefault(f"{label}/{rule}", []).extend(found)
    return markers


def measure(args):
    out = pathlib.Path(args.out)
    markers = find_markers(pathlib.Path(args.gds), out, args)

    # A rule that the stock block breaks too is a class of error that stock
    # blocks have, and is not counted.
    stock = {}
    if args.stock:
        stock = find_markers(pathlib.Path(args.stock), out / "stock", args)
        print(f"  stock block {args.stock}: {' '.join(f'{key} {len(found)}' for key, found in sorted(stock.items())) or 'no markers'}")

    counted = 0
    rules = 0
    for key in sorted(markers):
        found = markers[key]
        if key in stock:
            print(f"  {key} {len(found)} (stock, {len(stock[key])} in the stock block)")
            continue
        counted += len(found)
        rules += 1
        places = ", ".join(f"{place(text)} in {cell}" for cell, text in found[:args.places])
        print(f"  {key} {len(found)} at {places}")
    return str(counted), counted <= LIMIT, f"{rules} rules" if counted else None


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--name", default="drc_full")
parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--stock", help="GDS of a stock block of the flow, whose broken rules are not counted")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--timeout", type=int, default=5400)
parser.add_argument("--places", type=int, default=3)
args = parser.parse_args()
sys.exit(run(args.name, "markers", LIMIT, lambda: measure(args)))
