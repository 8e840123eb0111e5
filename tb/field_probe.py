#!/usr/bin/env python3
# Unpacker field probe for a netlist

import argparse
import re
import sys

# Probe output, register, width; the same registers as tb/adec_field_probe.v
SIGNALS = [
    ("mode", "unpacker.parser.mantissa_mode", 1),
    ("taken", "unpacker.mantissa.s1_valid", 1),
    ("kind", "unpacker.mantissa.s1_kind", 3),
    ("last", "unpacker.mantissa.s1_last", 1),
    ("chan", "unpacker.mantissa.chan", 3),
    ("primed", "unpacker.window_fill[1]", 1),
    ("fetch_active", "unpacker.fetch.active", 1),
    ("slot_valid", "unpacker.fetch.slot_valid", 2),
    ("read_chunk", "unpacker.fetch.read_chunk", 3),
    ("field_ready", "dequant.field_ready", 1),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((\s*\))?")


def read_instances(path):
    # Return each escaped instance's master and pins, and the masters of
    # instances without ports (taps, fill, decaps)
    instances = {}
    physical = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                master, name = match.group(1), match.group(2)
                if match.group(3):
                    physical.add(master)
                    current = None
                    continue
                current = [master, ""]
                if name.startswith("\\"):
                    instances.setdefault(name[1:], []).append(current)
            if current is not None:
                current[1] += line
                if ");" in line:
                    current = None
    return instances, physical


def find_flop(instances, register):
    # A flop keeps its register's name, with the cell kind after a dollar sign
    found = [(name, entry) for name, entries in instances.items() if name.split("$")[0] == register
             for entry in entries]
    if len(found) != 1:
        sys.exit(f"field probe: FAIL, {len(found)} flops named {register}")
    name, (master, pins) = found[0]
    if re.search(r"\.QN\s*\(", pins):
        return f"~adec_tb.dut.\\{name} .QN", master
    if re.search(r"\.Q\s*\(", pins):
        return f"adec_tb.dut.\\{name} .Q", master
    sys.exit(f"field probe: FAIL, flop {name} ({master}) has neither Q nor QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("probe")
    parser.add_argument("stubs")
    arguments = parser.parse_args()

    instances, physical = read_instances(arguments.netlist)
    print(f"field probe: {len(instances)} named instances, {len(physical)} physical cell kinds in {arguments.netlist}")

    # Map every probe bit to its flop
    lines = []
    for output, register, width in SIGNALS:
        for bit in range(width):
            name = f"{register}[{bit}]" if width > 1 else register
            reference, master = find_flop(instances, name)
            target = f"{output}[{bit}]" if width > 1 else output
            lines.append(f"    assign {target} = {reference};\n")
            print(f"field probe: {target} from {master} {name}")

    with open(arguments.probe, "w") as probe:
        probe.write("// Unpacker field probe, written by tb/field_probe.py from " + arguments.netlist + "\n\n")
        probe.write("`timescale 1ns/1ps\n\n")
        probe.write("module adec_field_probe (\n"
                    "    input  wire       hold,\n"
                    "    output wire       present,\n"
                    "    output wire       can_hold,\n"
                    "    output wire       mode,\n"
                    "    output wire       taken,\n"
                    "    output wire [2:0] kind,\n"
                    "    output wire       last,\n"
                    "    output wire [2:0] chan,\n"
                    "    output wire       primed,\n"
                    "    output wire       fetch_active,\n"
                    "    output wire [1:0] slot_valid,\n"
                    "    output wire [2:0] read_chunk,\n"
                    "    output wire       field_ready,\n"
                    "    output wire       take\n"
                    ");\n\n")
        probe.write("    assign present  = 1'b1;\n")
        probe.write("    assign can_hold = 1'b0;\n")
        probe.write("    assign take     = 1'b0;\n\n")
        probe.writelines(lines)
        probe.write("\nendmodule\n")

    with open(arguments.stubs, "w") as stubs:
        for master in sorted(physical):
            stubs.write(f"module {master}();\nendmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
