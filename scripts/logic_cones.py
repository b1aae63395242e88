#!/usr/bin/env python3
# Logic of a unit by what it feeds

import argparse
import collections
import json
import re
import sys

LOGIC = ("LUT4", "CCU2C", "PFUMX", "L6MUX21")


def main():
    parser = argparse.ArgumentParser(description="Count each LUT4 and CCU2C of a synth_ecp5 netlist against "
                                                 "the registers, memory ports and outputs that it feeds.")
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--module", required=True)
    parser.add_argument("--rows", type=int, default=60)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"logic_cones: {args.netlist}: {error}")
    if args.module not in netlist.get("modules", {}):
        sys.exit(f"logic_cones: module {args.module} is not in {args.netlist}")
    module = netlist["modules"][args.module]
    cells = module["cells"]

    # name each bit by a net name given in the source
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0) or re.search(r"TRELLIS|LUT4|CCU2C", name):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    readers = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append((cell_name, port))
    outputs = {bit: port for port, value in module["ports"].items()
               if value["direction"] == "output" for bit in value["bits"]}
    logic = {name for name, cell in cells.items() if cell["type"] in LOGIC}
    if not logic:
        sys.exit(f"logic_cones: module {args.module} has no LUT4 or CCU2C cells")

    # A flip-flop without a source name is named by the line of its always block.
    def sink_name(cell_name, port):
        cell = cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            q = cell["connections"]["Q"][0]
            if q in names:
                return re.sub(r"\[.*$", "", names[q])
            source = cell["attributes"].get("src", "?").split("|")[0]
            return "flip-flops of " + re.sub(r"\.\d+-.*$", "", source)
        if cell["type"] == "TRELLIS_DPR16X4":
            return "LUT RAM " + port
        if cell["type"] == "DP16KD":
            return "DP16KD " + re.sub(r"\d+$", "", port)
        return cell["type"] + " " + port

    # follow each cell forward through logic to its sinks
    share = collections.Counter()
    for start in logic:
        sinks = set()
        seen = {start}
        stack = [start]
        while stack:
            cell = cells[stack.pop()]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    continue
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if bit in outputs:
                        sinks.add("output " + outputs[bit])
                    for reader, reader_port in readers[bit]:
                        if reader in logic:
                            if reader not in seen:
                                seen.add(reader)
                                stack.append(reader)
                        else:
                            sinks.add(sink_name(reader, reader_port))
        sinks = sinks or {"nothing"}
        for sink in sinks:
            share[sink] += 1.0 / len(sinks)

    print(f"logic_cones: {len(logic)} logic cells of {args.module}, counted against what they feed")
    for sink, count in share.most_common(args.rows):
        print(f"{count:9.1f}  {sink}")


if __name__ == "__main__":
    main()
