#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(RM_IHPSG13_([12])P_\w+|ldpc_core)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")
CORE_MEMORIES = {"post_lo": 0, "post_hi": 1, "chk_lo": 2, "chk_hi": 3}
TOP_MEMORIES = {"in_buf": 16, "reorder": 17}


def fail(message):
    print(f"bist_fault_paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(paths):
    modules = {}
    current = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = MODULE.match(line)
                if found:
                    current = modules.setdefault(found.group(1), [])
                    continue
                found = INSTANCE.match(line)
                if found and current is not None:
                    current.append((found.group(1), found.group(2), found.group(3)))
    return modules


# an escaped name ends at white space
def join(*names):
    return ".".join(name + " " if name.startswith("\\") else name for name in names)


def memory_index(top, text):
    for name, index in TOP_MEMORIES.items():
        if name in text:
            return index
    for name, index in CORE_MEMORIES.items():
        if name in text:
            if top == "ldpc_core":
                return index
            core = re.search(r"u_core(\d)", text)
            if not core:
                fail(f"no core number in {text}")
            return 4 * int(core.group(1)) + index
    fail(f"unknown memory {text}")


# The netlist bench keeps the kit's memory models and reaches each by its
# hierarchical name, which differs between the elaborated RTL and the netlists.
def monitor(index, ports, model):
    if ports == "1":
        model = join(model, "i_SRAM_1P_behavioral_bm_bist")
        array = f"{model}.memory"
        written = (f"{model}.MEN_MUX === 1'b1 && {model}.WEN_MUX === 1'b1 && "
                   f"{model}.ADDR_MUX === fault_aggressor[{index}]")
    else:
        model = join(model, "i_SRAM_2P_behavioral_bm_bist")
        array = f"{model}.mem_arr"
        written = " || ".join(f"({model}.{port}_MEN_MUX === 1'b1 && {model}.{port}_WEN_MUX === 1'b1 && "
                              f"{model}.{port}_ADDR_MUX === fault_aggressor[{index}])" for port in "AB")
    cell = f"{array}[fault_address[{index}]][fault_bit[{index}]]"
    return f"""initial memory_found[{index}] = 1'b1;

always @(negedge clk) begin
  if (fault_kind[{index}] == STUCK_AT && {cell} !== fault_value[{index}]) begin
    {cell} = fault_value[{index}];
    fault_changes[{index}] = fault_changes[{index}] + 1;
  end
  if (fault_kind[{index}] == COUPLING && ({written})) begin
    {cell} = !{cell};
    fault_changes[{index}] = fault_changes[{index}] + 1;
  end
end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="design file, repeated")
    parser.add_argument("--top", required=True, choices=["ldpc_top", "ldpc_core"])
    parser.add_argument("--out", required=True, help="include file to write")
    arguments = parser.parse_args()

    modules = read_instances(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    memories = {}
    for cell, ports, name in modules[arguments.top]:
        if cell == "ldpc_core":
            if "ldpc_core" not in modules:
                fail("the top instantiates ldpc_core, but no file defines it")
            for inner_cell, inner_ports, inner_name in modules["ldpc_core"]:
                if inner_ports:
                    path = join("dut", name, inner_name)
                    memories.setdefault(memory_index(arguments.top, path), []).append((inner_ports, path))
        else:
            path = join("dut", name)
            memories.setdefault(memory_index(arguments.top, path), []).append((ports, path))

    expected = 18 if arguments.top == "ldpc_top" else 4
    doubled = [index for index, found in memories.items() if len(found) > 1]
    if len(memories) != expected or doubled:
        fail(f"found memories {sorted(memories)} in {arguments.top}, expected {expected} "
             f"with one instance each")

    with open(arguments.out, "w") as stream:
        stream.write(f"// written by scripts/bist_fault_paths.py from {' '.join(arguments.netlist)}\n\n")
        for index in sorted(memories):
            ports, path = memories[index][0]
            stream.write(monitor(index, ports, path) + "\n")
    print(f"{arguments.out}: {expected} memories of {arguments.top}")


if __name__ == "__main__":
    main()
