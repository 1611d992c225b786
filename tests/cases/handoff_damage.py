#!/usr/bin/env python3
import pathlib
import re
import sys

# Damaged copies of hand-off views, each of which the read-back check must
# fail: a Liberty cut off halfway, a LEF without one pin, a SPEF without one
# driven net, and an SDC that names a pin the netlist lacks.
PIN = "gth_req_valid[0]"
UNMATCHED = "set_false_path -hold -to [get_pins {u_no_such_cell/D}]\n"


def truncate(text):
    return text[:len(text) // 2]


def drop_pin(text):
    damaged, count = re.subn(rf"^  PIN {re.escape(PIN)}\n.*?^  END {re.escape(PIN)}\n", "", text,
                             flags=re.MULTILINE | re.DOTALL)
    if count != 1:
        raise SystemExit(f"handoff_damage: no pin {PIN} to drop")
    return damaged


def drop_net(text):
    # The first net with a driving instance pin and a load goes.
    for net in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.MULTILINE | re.DOTALL):
        connections = re.findall(r"^\*I \S+ ([IOB]) ", net.group(0), re.MULTILINE)
        if "O" in connections and "I" in connections:
            return text[:net.start()] + text[net.end():]
    raise SystemExit("handoff_damage: no driven net to drop")


def unmatched(text):
    return text + UNMATCHED


KINDS = {"truncated_liberty": truncate, "missing_pin": drop_pin, "dropped_net": drop_net,
         "unmatched_sdc": unmatched}


def main():
    kind, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    text = source.read_text()
    target.unlink(missing_ok=True)
    target.write_text(KINDS[kind](text))
    print(f"handoff_damage: {kind}: {target}")


if __name__ == "__main__":
    main()
