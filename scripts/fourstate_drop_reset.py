#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--latch", required=True, help="lockup latch at the end of a chain")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    statements = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S))

    def pin(statement, name):
        match = re.search(rf"\.{name}\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", statement.group(3))
        return match.group(1) if match else None

    latch = [statement for statement in statements if statement.group(2).lstrip("\\") == arguments.latch]
    if len(latch) != 1:
        print(f"FAIL {len(latch)} instances named {arguments.latch}")
        return 1
    data = pin(latch[0], "D")

    # the flip-flop whose Q feeds the latch
    flops = [statement for statement in statements
             if pin(statement, "Q") == data and pin(statement, "RESET_B") is not None]
    if len(flops) != 1:
        print(f"FAIL the D net {data} of {arguments.latch} is driven by {len(flops)} flip-flops with a reset pin")
        return 1
    flop = flops[0]
    reset = pin(flop, "RESET_B")
    body = re.sub(r"\.RESET_B\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", ".RESET_B(1'b1)", flop.group(3))
    start, end = flop.span(3)
    text = text[:start] + body + text[end:]

    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"{flop.group(2).lstrip(chr(92))} ({flop.group(1)}) before {arguments.latch}: "
          f"RESET_B tied high instead of {reset}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
