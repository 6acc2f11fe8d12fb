#!/usr/bin/env python3
# Scan shift simulation of the routed netlists
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import NetlistError, port_bits, read_netlist


KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"fakeram7_256x32": {"rd_out"}, "fakeram_256x64": {"rd_out"}, "fakeram_256x128": {"rd_out"}}
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# Sequential cells are modelled here with nonblocking updates, because the kit's models update their
# outputs in the active region and race against the clock tree's buffers in a zero-delay run.
SEQUENTIAL_MODELS = {
    "SDF[HL]": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFF[HL]QN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @({edge} CLK) QN <= ~D;
endmodule
""",
    "DFF[HL]Q": """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @({edge} CLK) Q <= D;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
    "D[HL]L": """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if ({level}CLK) Q = D;
endmodule
""",
}


class TraceError(Exception):
    pass


def sequential_model(cell):
    family = re.sub(r"x\w*$", "", cell.split("_ASAP7")[0])
    for pattern, text in SEQUENTIAL_MODELS.items():
        if re.fullmatch(pattern, family):
            edge = "negedge" if re.match(r"^(SDFL|DFFL)", family) else "posedge"
            level = "" if family == "DHL" else "!"
            return text.format(name=cell, edge=edge, level=level)
    if re.match(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)", family):
        raise TraceError("no model for sequential cell %s" % cell)
    return None


# One module of a netlist, with the drivers of its nets
class Level:
    def __init__(self, module, block_outputs):
        self.module = module
        self.drivers = {}
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases[left] = right
        for cell, instance, pins in module.instances:
            outputs = block_outputs.get(cell, KIT_OUTPUTS)
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        self.drivers[bit] = (cell, instance, pin, len(bits) - 1 - index)
        self.by_instance = {instance: (cell, pins) for cell, instance, pins in module.instances}

    def connection(self, instance, pin, index=0):
        cell, pins = self.by_instance[instance]
        bits = pins.get(pin)
        if not bits:
            raise TraceError("pin %s of %s is not connected" % (pin, instance))
        return bits[len(bits) - 1 - index]


# Tell whether a net is the scan enable port, through buffers
def on_scan_enable(level, net):
    for _ in range(1000):
        if net == "scan_en":
            return True
        if net in level.aliases:
            net = level.aliases[net]
            continue
        if net not in level.drivers:
            return False
        cell, instance, pin, index = level.drivers[net]
        if not re.match(r"^(BUF|HB\d)", cell):
            return False
        net = level.connection(instance, "A")
    return False


# Walk back from a scan output to its scan input, counting flops and inversions
def trace_chain(level, end_net, start_net, blocks, chain_name):
    length = 0
    parity = 0
    flops = []
    lockups = 0
    net = end_net
    for _ in range(200000):
        if net == start_net:
            return length, parity, flops, lockups
        if net in level.aliases:
            net = level.aliases[net]
            continue
        if net.startswith("const:"):
            raise TraceError("%s is tied to a constant after %d flops" % (chain_name, length))
        if net not in level.drivers:
            raise TraceError("%s: net %s has no driver after %d flops" % (chain_name, net, length))
        cell, instance, pin, index = level.drivers[net]
        if cell in blocks:
            block_chains = blocks[cell]
            if pin != "scan_out" or index not in block_chains:
                raise TraceError("%s passes through %s/%s[%d], which is no chain output" % (chain_name, instance, pin, index))
            block_length, block_parity = block_chains[index]
            length += block_length
            parity ^= block_parity
            flops.append("%s:%d" % (instance, index))
            net = level.connection(instance, "scan_in", index)
        elif re.match(r"^(BUF|HB\d|CKBUF)", cell):
            net = level.connection(instance, "A")
        elif re.match(r"^(INV|CKINV)", cell):
            parity ^= 1
            net = level.connection(instance, "A")
        elif re.match(r"^AND2x", cell):
            # Pass a gate that holds a block's chain port at 0 outside shift mode
            inputs = [level.connection(instance, "A"), level.connection(instance, "B")]
            enables = [on_scan_enable(level, bit) for bit in inputs]
            if enables.count(True) != 1:
                raise TraceError("%s passes through %s (%s), which is no scan enable gate" % (chain_name, instance, cell))
            net = inputs[enables.index(False)]
        elif re.match(r"^SDF[HL]x", cell) and pin == "QN":
            length += 1
            parity ^= 1
            flops.append(instance)
            net = level.connection(instance, "SI")
        elif re.match(r"^D[HL]Lx", cell):
            lockups += 1
            net = level.connection(instance, "D")
        else:
            raise TraceError("%s passes through %s (%s, pin %s), which the trace can't follow" % (chain_name, instance, cell, pin))
    raise TraceError("%s does not reach its scan input" % chain_name)


def trace_level(level, name, blocks):
    module = level.module
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    if len(inputs) != len(outputs) or len(inputs) < 2:
        raise TraceError("%s: scan_in and scan_out are %d and %d bits" % (name, len(inputs), len(outputs)))
    chains = {}
    scan_flops = {instance for cell, instance, _ in module.instances if re.match(r"^SDF[HL]x", cell)}
    chained = set()
    for index in range(len(outputs)):
        start = "scan_in[%d]" % index
        end = "scan_out[%d]" % index
        length, parity, flops, lockups = trace_chain(level, end, start, blocks, "%s chain %d" % (name, index))
        if length == 0:
            raise TraceError("%s chain %d holds no flop" % (name, index))
        own = [flop for flop in flops if flop in scan_flops]
        repeated = chained.intersection(own)
        if repeated:
            raise TraceError("%s chain %d shares flops with another chain" % (name, index))
        chained.update(own)
        chains[index] = (length, parity)
        print("scan shift: %s chain %2d: %5d flops, parity %d, %d own flops, %d lockup latches"
              % (name, index, length, parity, len(own), lockups))
    missing = scan_flops - chained
    if missing:
        raise TraceError("%s: %d scan flops are on no chain, for example %s" % (name, len(missing), sorted(missing)[0]))
    return chains


def kit_modules(kit_dir):
    texts = {}
    for file_name in KIT_MODELS:
        path = os.path.join(kit_dir, file_name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            texts[match.group(1)] = (path, match.group())
    return texts


# Write models of the cells that the kit's RVT files don't hold
def write_cell_models(path, cells, kit_dir):
    kit = kit_modules(kit_dir)
    kit_files = set()
    lines = ["// Cell models for the scan shift run", "`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        model = sequential_model(cell)
        if model:
            lines.append(model)
            continue
        if PHYSICAL.match(cell):
            lines.append("module %s;\nendmodule\n" % cell)
            continue
        regular = re.sub(r"_75t_(L|SL)$", "_75t_R", cell)
        if regular not in kit:
            raise TraceError("no model for cell %s" % cell)
        if regular == cell:
            kit_files.add(kit[regular][0])
        else:
            text = kit[regular][1].replace("module %s" % regular, "module %s" % cell, 1)
            lines.append(text + "\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return sorted(kit_files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed netlist of mre_slice")
    parser.add_argument("--top", help="routed netlist of mre_top, with the slices linked in")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", required=True, help="simulator command, given the file list and top")
    parser.add_argument("--extra", nargs="*", default=[], help="macro and sensor models")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    level_name = "mre_top" if arguments.top else "mre_slice"

    # Trace the chains, slice first
    try:
        print("scan shift: reading %s" % arguments.slice)
        slice_module = read_netlist(arguments.slice).get("mre_slice")
        if slice_module is None:
            raise TraceError("%s has no module mre_slice" % arguments.slice)
        slice_outputs = {port for port, direction in slice_module.directions.items() if direction == "output"}
        slice_level = Level(slice_module, MACRO_OUTPUTS)
        slice_chains = trace_level(slice_level, "mre_slice", {})
        cells = {cell for cell, _, _ in slice_module.instances}
        chains = slice_chains
        if arguments.top:
            print("scan shift: reading %s" % arguments.top)
            top_module = read_netlist(arguments.top).get("mre_top")
            if top_module is None:
                raise TraceError("%s has no module mre_top" % arguments.top)
            instances = sorted(instance for cell, instance, _ in top_module.instances if cell == "mre_slice")
            if instances != SLICE_INSTANCES:
                raise TraceError("mre_top holds slices %s, not %s" % (instances, SLICE_INSTANCES))
            block_outputs = dict(MACRO_OUTPUTS, mre_slice=slice_outputs, tsensor={"DATA", "DONE", "ALARM"})
            top_level = Level(top_module, block_outputs)
            chains = trace_level(top_level, "mre_top", {"mre_slice": slice_chains})
            cells |= {cell for cell, _, _ in top_module.instances}
        cells -= {"mre_slice", "tsensor"} | set(MACRO_OUTPUTS)
        kit_files = write_cell_models(os.path.join(arguments.out, "cells.v"), cells, arguments.kit)
    except (OSError, NetlistError, TraceError) as error:
        print("scan shift: %s" % error)
        print("SCAN SHIFT FAIL: %s" % level_name)
        return 1

    # Write the chain table and the file list
    count = len(chains)
    shift_cycles = 2 * max(length for length, _ in chains.values()) + 16
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
        if arguments.top:
            handle.write("`define SCAN_TOP\n")
        handle.write("localparam int CHAINS = %d;\n" % count)
        handle.write("localparam int SHIFT_CYCLES = %d;\n" % shift_cycles)
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(chains[index][0]) for index in range(count)))
        handle.write("localparam bit CHAIN_PARITY [CHAINS] = '{%s};\n"
                     % ", ".join("1'b%d" % chains[index][1] for index in range(count)))
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(arguments.out))
        for path in kit_files:
            handle.write("-v %s\n" % path)
        handle.write("%s\n" % os.path.abspath(os.path.join(arguments.out, "cells.v")))
        for path in arguments.extra + [arguments.slice] + ([arguments.top] if arguments.top else []):
            handle.write("%s\n" % os.path.abspath(path))
        handle.write("%s\n" % os.path.abspath("tb/scan_shift_tb.sv"))

    # Run the simulator
    log_path = os.path.join(arguments.out, "sim.log")
    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "scan_shift_tb"]
    print("scan shift: simulating %d chains of %s, %d cycles, log in %s" % (count, level_name, shift_cycles, log_path))
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()

    # Judge each chain from the log
    results = {}
    for match in re.finditer(r"^scan shift: chain (\d+) length (\d+) parity (\d) checked (\d+) errors (\d+) unknown (\d+)",
                             text, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for line in re.findall(r"^scan shift: chain \d+ after edge .*$", text, re.M)[:12]:
        print(line)
    failures = []
    print("%-6s %7s %7s %8s %7s %8s" % ("chain", "length", "parity", "checked", "errors", "unknown"))
    for index in range(count):
        if index not in results:
            failures.append("chain %d has no result" % index)
            continue
        length, parity, checked, errors, unknown = results[index]
        print("%-6d %7d %7d %8d %7d %8d" % (index, length, parity, checked, errors, unknown))
        if (length, parity) != chains[index] or errors or checked == 0:
            failures.append("chain %d failed" % index)
    if status != 0:
        failures.append("the simulator exited with %d" % status)
    if not re.search(r"^SCAN SHIFT PASS$", text, re.M):
        failures.append("the testbench did not pass")
    if failures:
        for line in text.splitlines()[-15:] if status != 0 else []:
            print("  " + line)
        for failure in failures[:20]:
            print("scan shift: %s" % failure)
        print("SCAN SHIFT FAIL: %s, %d of %d chains failed" % (level_name, sum(1 for f in failures if f.startswith("chain")), count))
        return 1
    print("SCAN SHIFT PASS: %s, %d chains, %d to %d flops" % (
        level_name, count, min(length for length, _ in chains.values()), max(length for length, _ in chains.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
