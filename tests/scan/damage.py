import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_flops(text):
    flops = []
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("SDF"):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            flops.append({"name": match.group(2).strip(), "pins": pins, "span": match.span()})
    return flops


def reconnect(text, flop, pin, net):
    start, end = flop["span"]
    if net.startswith("\\"):
        net += " "
    statement = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


# DAMAGE KINDS
def skip(text, flops):
    """Connect a flop's successor to its predecessor, so that the flop leaves the chain."""
    by_output = {flop["pins"].get("QN"): flop for flop in flops}
    by_input = {flop["pins"].get("SI"): flop for flop in flops}
    for flop in flops[len(flops) // 2:]:
        before = by_output.get(flop["pins"]["SI"])
        after = by_input.get(flop["pins"]["QN"])
        if before and after:
            print(f"skip: {after['name']} SI moved from {flop['pins']['QN']} to {flop['pins']['SI']}, "
                  f"so {flop['name']} leaves its chain")
            return reconnect(text, after, "SI", flop["pins"]["SI"])
    sys.exit("skip: no flop found between two directly stitched neighbours")


def cut(text, flops):
    """Disconnect the last flop of chain 0 from the scan_out port buffer."""
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if pins.get("Y") == "scan_out[0]":
            driver = {"name": match.group(2).strip(), "span": match.span()}
            print(f"cut: {driver['name']} input moved from {pins['A']} to 1'b0")
            return reconnect(text, driver, "A", "1'b0")
    sys.exit("cut: no cell drives scan_out[0]")


def enable(text, flops):
    """Tie one flop's scan enable low, so that it captures D in shift."""
    flop = flops[len(flops) // 3]
    print(f"enable: {flop['name']} SE moved from {flop['pins']['SE']} to 1'b0")
    return reconnect(text, flop, "SE", "1'b0")


def mode(text, flops):
    """Tie every load of scan_mode low, so that the link clock stays on the PHY's output in shift."""
    loads = []
    for match in INSTANCE.finditer(text):
        for pin, net in PIN.findall(match.group(3)):
            if net.strip() == "scan_mode":
                loads.append(({"name": match.group(2).strip(), "span": match.span()}, pin))
    if not loads:
        sys.exit("mode: nothing loads scan_mode")
    for instance, pin in reversed(loads):
        print(f"mode: {instance['name']} {pin} moved from scan_mode to 1'b0")
        text = reconnect(text, instance, pin, "1'b0")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("damaged")
    parser.add_argument("--kind", choices=["skip", "cut", "enable", "mode"], required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = scan_flops(text)
    if not flops:
        sys.exit(f"no scan flop in {arguments.netlist}")
    damaged = {"skip": skip, "cut": cut, "enable": enable, "mode": mode}[arguments.kind](text, flops)
    with open(arguments.damaged, "w") as handle:
        handle.write(damaged)


if __name__ == "__main__":
    main()
