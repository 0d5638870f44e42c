#!/usr/bin/env python3
import argparse
import re
import sys

STUCK_NET = "bist_stuck_net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", required=True, help="master of the memory, one instance in the netlist")
    parser.add_argument("--pin", required=True, help="data output bus of the memory")
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), default=0)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    instances = list(re.finditer(rf"^\s*{re.escape(arguments.macro)}\s+(\\\S+|\w+)\s*\((.*?)\);",
                                 text, flags=re.M | re.S))
    if len(instances) != 1:
        print(f"FAIL {len(instances)} instances of {arguments.macro} in {arguments.netlist}")
        return 1
    instance = instances[0]
    name = instance.group(1).lstrip("\\")

    # the bus is listed most significant bit first
    bus = re.search(rf"\.{re.escape(arguments.pin)}\s*\(\s*\{{([^{{}}]*)\}}\s*\)", instance.group(2))
    if not bus:
        print(f"FAIL {name} has no bus connection on {arguments.pin}")
        return 1
    nets = [net.strip() for net in bus.group(1).split(",")]
    if not 0 <= arguments.bit < len(nets):
        print(f"FAIL {arguments.pin} of {name} has {len(nets)} bits")
        return 1
    position = len(nets) - 1 - arguments.bit
    original = nets[position]
    if not original or original.startswith(("1'", "{")):
        print(f"FAIL {arguments.pin}[{arguments.bit}] of {name} is not a net: {original!r}")
        return 1
    nets[position] = STUCK_NET
    # an escaped name ends at white space
    listed = [net + " " if net.startswith("\\") else net for net in nets]
    connection = f".{arguments.pin}({{{', '.join(listed)}}})"
    body = instance.group(2)[:bus.start()] + connection + instance.group(2)[bus.end():]
    start, end = instance.span(2)
    text = text[:start] + body + text[end:]

    # the memory's output is left on a net of its own, and the old net is held
    module_end = text.find("endmodule", start)
    module_start = text.rfind("module ", 0, start)
    first_wire = text.find("\n wire ", module_start)
    if module_end < 0 or module_start < 0 or first_wire < 0 or first_wire > start:
        print(f"FAIL the module around {name} has no wire declarations")
        return 1
    text = (text[:module_end] + f" assign {original} = 1'b{arguments.value};\n" + text[module_end:])
    text = text[:first_wire] + f"\n wire {STUCK_NET};" + text[first_wire:]

    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"{name} {arguments.pin}[{arguments.bit}] (net {original}) held at {arguments.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
