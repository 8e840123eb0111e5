#!/usr/bin/env python3
# Unpacker field probe for a netlist

import argparse
import re
import sys

# Probe output, register, width and entries; the same registers as
# tb/adec_field_probe.v. An output with entries packs a register array,
# entry after entry.
SIGNALS = [
    ("mode", "unpacker.parser.mantissa_mode", 1, 0),
    ("taken", "unpacker.mantissa.s1_valid", 1, 0),
    ("kind", "unpacker.mantissa.s1_kind", 3, 0),
    ("last", "unpacker.mantissa.s1_last", 1, 0),
    ("chan", "unpacker.mantissa.chan", 3, 0),
    ("primed", "unpacker.window_fill[1]", 1, 0),
    ("fetch_active", "unpacker.fetch.active", 1, 0),
    ("slot_valid", "unpacker.fetch.slot_valid", 2, 0),
    ("read_chunk", "unpacker.fetch.read_chunk", 3, 0),
    ("field_ready", "dequant.field_ready", 1, 0),
    ("fill_slot", "unpacker.fetch.fill_slot", 1, 0),
    ("slot_pending", "unpacker.fetch.slot_pending", 2, 0),
    ("read_request", "unpacker.fetch.fb_read_request", 1, 0),
    ("fetch_index", "unpacker.fetch.fetch_index", 9, 0),
    ("frame_head", "stream_in.queue_head", 2, 0),
    ("frame_words", "stream_in.entry_words", 9, 4),
    ("frame_complete", "stream_in.entry_complete", 4, 0),
]

PORTS = [
    ("input ", 1, "hold"),
    ("output", 1, "present"),
    ("output", 1, "can_hold"),
] + [("output", width * max(entries, 1), output) for output, _, width, entries in SIGNALS] + [
    ("output", 1, "take"),
]


def register_bits(register, width, entries):
    # Name every flop of a register, low bit first
    if entries:
        return [f"{register}[{entry}][{bit}]" for entry in range(entries) for bit in range(width)]
    if width > 1:
        return [f"{register}[{bit}]" for bit in range(width)]
    return [register]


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
    for output, register, width, entries in SIGNALS:
        names = register_bits(register, width, entries)
        for bit, name in enumerate(names):
            reference, master = find_flop(instances, name)
            target = f"{output}[{bit}]" if len(names) > 1 else output
            lines.append(f"    assign {target} = {reference};\n")
            print(f"field probe: {target} from {master} {name}")

    with open(arguments.probe, "w") as probe:
        probe.write("// Unpacker field probe, written by tb/field_probe.py from " + arguments.netlist + "\n\n")
        probe.write("`timescale 1ns/1ps\n\n")
        ports = []
        for direction, width, name in PORTS:
            bits = f"[{width - 1}:0]" if width > 1 else ""
            ports.append(f"    {direction} wire {bits:<6} {name}")
        probe.write("module adec_field_probe (\n" + ",\n".join(ports) + "\n);\n\n")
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
