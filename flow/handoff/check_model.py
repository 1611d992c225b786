#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

NAME = "serdes_rx_phy"
SOURCES = ["lim_phy_pkg.sv", "serdes_rx_phy_model.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("views", type=pathlib.Path)
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        print(f"CHECK {arguments.name} FAIL: {text}")
        failures.append(text)

    folder = arguments.views / NAME
    sources = [folder / source for source in SOURCES]
    lef = folder / f"{NAME}.lef"
    for view in sources + [lef]:
        if not view.is_file() or view.stat().st_size == 0:
            fail(f"missing or empty view {view}")
    if failures:
        sys.exit(1)

    # The model is compiled as the bench compiles it, with timing.
    command = ["verilator", "--timing", "--top-module", NAME] + [str(source) for source in sources]
    lint = subprocess.run(command[:1] + ["--lint-only"] + command[1:], capture_output=True, text=True)
    if lint.returncode != 0:
        fail(f"verilator does not read the model: {(lint.stderr or lint.stdout).strip().splitlines()[:1]}")
        sys.exit(1)

    with tempfile.TemporaryDirectory() as scratch:
        tree = subprocess.run(command[:1] + ["--json-only", "--Mdir", scratch] + command[1:],
                              capture_output=True, text=True)
        files = list(pathlib.Path(scratch).glob("*.tree.json"))
        if tree.returncode != 0 or len(files) != 1:
            fail(f"verilator wrote no tree of the model: {tree.stderr.strip()[:200]}")
            sys.exit(1)
        root = json.loads(files[0].read_text())

    # PORTS
    ports = {}
    for module in root.get("modulesp", []):
        if module.get("type") == "MODULE" and module.get("name") == NAME:
            for item in module.get("stmtsp", []):
                if item.get("type") == "VAR" and item.get("direction") in ("INPUT", "OUTPUT", "INOUT"):
                    ports[item["name"]] = item["direction"].lower()
    if not ports:
        fail(f"no module {NAME} with ports in the model")

    text = lef.read_text()
    pins = {}
    for name, direction in re.findall(r"^  PIN (\S+)\n\s*DIRECTION (\w+) ;\n\s*USE (?:SIGNAL|ANALOG|CLOCK)", text, re.MULTILINE):
        pins[re.sub(r"\[\d+\]$", "", name)] = direction.lower()
    for port in sorted(set(pins) - set(ports)):
        fail(f"the model has no port {port} of {lef}")
    for port in sorted(set(ports) - set(pins)):
        fail(f"the model's port {port} is not a pin of {lef}")
    for port in sorted(set(ports) & set(pins)):
        if ports[port] != pins[port]:
            fail(f"{port} is {ports[port]} in the model and {pins[port]} in {lef}")
    print(f"CHECK {arguments.name} model ports {len(ports)}, LEF signal buses and pins {len(pins)}")

    if failures:
        sys.exit(1)
    print(f"CHECK {arguments.name} read to the end")


if __name__ == "__main__":
    main()
