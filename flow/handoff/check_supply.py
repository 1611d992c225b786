#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# OpenROAD drops supply connections when it links a netlist, and OpenSTA
# finds no supply pins on the kit memories, whose Liberty has none. The
# netlist with supply pins is therefore read here, against the LEF views.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def statements(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL)
    if not module:
        raise ValueError(f"no module in {path}")
    return module.group(1), module.group(3).split(";")


def read_netlist(path):
    name, body = statements(path)
    ports = {}
    instances = {}
    for statement in body:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            for port in re.sub(r"\[[^\]]*\]", "", " ".join(words[1:])).replace(",", " ").split():
                ports[port] = words[0]
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
            continue
        found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not found:
            raise ValueError(f"unread statement in {path}: {statement.strip()[:80]}")
        master, instance, connections = found.groups()
        pins = {pin.strip(): " ".join(net.split()) for pin, net in CONNECTION.findall(connections)}
        instances[instance] = (master, pins)
    return name, ports, instances


def read_supply_pins(paths):
    supplies = {}
    for path in paths:
        text = path.read_text()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.MULTILINE | re.DOTALL):
            pins = supplies.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", macro.group(2), re.MULTILINE | re.DOTALL):
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.MULTILINE)
                if use and use.group(1) in ("POWER", "GROUND"):
                    pins[pin.group(1)] = use.group(1)
    return supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--plain", type=pathlib.Path, required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        print(f"CHECK {arguments.name} FAIL: {text}")
        failures.append(text)

    for view in [arguments.netlist, arguments.plain] + arguments.lef:
        if not view.is_file() or view.stat().st_size == 0:
            fail(f"missing or empty view {view}")
    if failures:
        sys.exit(1)

    supply_pins = read_supply_pins(arguments.lef)
    name, ports, instances = read_netlist(arguments.netlist)
    plain_name, _, plain = read_netlist(arguments.plain)
    if name != arguments.level or plain_name != arguments.level:
        fail(f"modules {name} and {plain_name}, not {arguments.level}")

    # SUPPLY PORTS
    for supply in arguments.supplies:
        if ports.get(supply) != "inout":
            fail(f"no supply port {supply} in {arguments.netlist}")

    # Every supply pin of every instance goes to the supply port of its name.
    loose = []
    unknown = set()
    for instance, (master, pins) in instances.items():
        if master not in supply_pins:
            unknown.add(master)
            continue
        for pin in supply_pins[master]:
            if pins.get(pin) != pin or pin not in arguments.supplies:
                loose.append(f"{instance}/{pin}")
    if unknown:
        fail(f"{len(unknown)} masters without a LEF view: {' '.join(sorted(unknown)[:5])}")
    if loose:
        fail(f"{len(loose)} supply pins not on the supply port of their name, e.g. {' '.join(loose[:5])}")

    # The same cells and signal connections as the netlist without supplies,
    # and besides them only fillers, decaps and taps.
    differ = []
    for instance, (master, pins) in plain.items():
        if instance not in instances:
            differ.append(f"{instance} missing")
            continue
        supply_master, supply_connections = instances[instance]
        signals = {pin: net for pin, net in supply_connections.items() if pin not in supply_pins.get(master, {})}
        if supply_master != master or signals != pins:
            differ.append(f"{instance} connected otherwise")
    extra = [instance for instance, (master, _) in instances.items()
             if instance not in plain and not PHYSICAL_ONLY.match(master)]
    if differ:
        fail(f"{len(differ)} instances differ from {arguments.plain}, e.g. {'; '.join(differ[:3])}")
    if extra:
        fail(f"{len(extra)} instances with a function that {arguments.plain} lacks, e.g. {' '.join(extra[:3])}")
    print(f"CHECK {arguments.name} {len(instances)} instances ({len(instances) - len(plain)} fillers, decaps and taps), "
          f"supply ports {' '.join(arguments.supplies)}")

    if failures:
        sys.exit(1)
    print(f"CHECK {arguments.name} read to the end")


if __name__ == "__main__":
    main()
