import argparse
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
TOP = "isabelline_rtu"
MACRO_COUNT = 28
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}


def fail(message):
    print("bist map: " + message, flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail("%s stopped with status %d, see %s" % (command[0], status, log))


# the top elaborated with its hierarchy kept and every instance a module of its own, as a netlist to trace
# and, for the controllers and collars alone, as plain Verilog to simulate
def elaborate(design, folder):
    libraries = ["%s/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" % PLATFORM]
    for name in design["macros"]:
        path = "%s/lib/NLDM/%s.lib" % (PLATFORM, name)
        if os.path.isfile(path):
            libraries.append(path)
    script = ["read_liberty -lib %s" % library for library in libraries]
    script.append("read_slang --top %s --keep-hierarchy --ignore-assertions %s" % (TOP, " ".join(design["files"])))
    script += ["hierarchy -check -top %s" % TOP, "proc", "opt_clean",
               "write_json %s/design.json" % folder,
               "select rtu_bist_c*",
               "write_verilog -noattr -selected %s/bist.v" % folder]
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(folder, "yosys.log"))


class Netlist:
    def __init__(self, path):
        self.modules = json.load(open(path))["modules"]
        if TOP not in self.modules:
            fail("no module %s in %s" % (TOP, path))
        self.instances = {"": TOP}
        self.parent = {}
        self.walk("", TOP)
        self.loads = {}

    def is_block(self, name):
        return name in self.modules and not self.modules[name].get("attributes", {}).get("blackbox")

    def walk(self, path, module):
        for name, cell in self.modules[module]["cells"].items():
            if cell["type"] in self.modules:
                child = (path + "." if path else "") + name
                self.instances[child] = cell["type"]
                self.parent[child] = (path, name)
                if self.is_block(cell["type"]):
                    self.walk(child, cell["type"])

    # every input pin on each bit of a module, built once a module
    def load_map(self, module):
        if module not in self.loads:
            found = {}
            for name, cell in self.modules[module]["cells"].items():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    for index, bit in enumerate(bits):
                        found.setdefault(bit, []).append((name, port, index))
            self.loads[module] = found
        return self.loads[module]

    def port_bits(self, module, port):
        return self.modules[module]["ports"][port]["bits"]

    # the cell output that drives a bit of an instance's input port, followed up through module ports
    def driver(self, path, port, index):
        while path:
            parent_path, cell_name = self.parent[path]
            parent = self.instances[parent_path]
            bit = self.modules[parent]["cells"][cell_name]["connections"][port][index]
            for name, cell in self.modules[parent]["cells"].items():
                for output, bits in cell["connections"].items():
                    if cell["port_directions"].get(output) == "output" and bit in bits:
                        return (parent_path + "." if parent_path else "") + name, output, bits.index(bit)
            ports = [(name, entry) for name, entry in self.modules[parent]["ports"].items()
                     if entry["direction"] == "input" and bit in entry["bits"]]
            if len(ports) != 1:
                return None
            path, port, index = parent_path, ports[0][0], ports[0][1]["bits"].index(bit)
        return None

    # every place that an output bit of an instance reaches through wires, hierarchy, flops and the data
    # inputs of multiplexers, with the case selects met on the way
    def reach(self, path, port, index):
        found = []
        seen = set()
        stack = [(path, port, index, ())]
        while stack:
            path, port, index, steps = stack.pop()
            if not path:
                found.append((port, index, steps))
                continue
            parent_path, cell_name = self.parent[path]
            parent = self.instances[parent_path]
            bit = self.modules[parent]["cells"][cell_name]["connections"][port][index]
            self.follow(parent_path, parent, bit, steps, stack, seen)
        return found

    def follow(self, path, module, bit, steps, stack, seen):
        if (path, bit) in seen or bit in ("0", "1", "x", "z"):
            return
        seen.add((path, bit))
        for name, entry in self.modules[module]["ports"].items():
            if entry["direction"] == "output" and bit in entry["bits"]:
                stack.append((path, name, entry["bits"].index(bit), steps))
        for name, port, index in self.load_map(module).get(bit, []):
            cell = self.modules[module]["cells"][name]
            kind = cell["type"]
            connections = cell["connections"]
            child = (path + "." if path else "") + name
            if self.is_block(kind):
                inner = self.port_bits(kind, port)[index]
                self.follow(child, kind, inner, steps + (("enter", child, port, index),), stack, seen)
            elif kind in FLOP_TYPES and port == "D":
                self.follow(path, module, connections["Q"][index], steps, stack, seen)
            elif kind == "$mux" and port in ("A", "B"):
                self.follow(path, module, connections["Y"][index], steps, stack, seen)
            elif kind == "$pmux" and port == "A":
                self.follow(path, module, connections["Y"][index], steps, stack, seen)
            elif kind == "$pmux" and port == "B":
                width = len(connections["Y"])
                case = self.case_value(module, connections["S"][index // width])
                self.follow(path, module, connections["Y"][index % width],
                            steps + (("case", path, case),), stack, seen)

    # the constant that a case select compares its subject with, or None
    def case_value(self, module, bit):
        for cell in self.modules[module]["cells"].values():
            if cell["type"] == "$eq" and cell["connections"]["Y"] == [bit]:
                constant = cell["connections"]["B"]
                if all(value in ("0", "1") for value in constant):
                    return int("".join(reversed(constant)), 2)
        return None


# register names and offsets from the register map of the interface chapter
def register_names(path):
    names = {}
    for offset, name in re.findall(r"^\s*\* - 0x([0-9A-Fa-f]+)\s*\n\s*- ``(\w+)``", open(path).read(), re.M):
        names[int(offset, 16)] = name
    if not names:
        fail("no register map in %s" % path)
    return names


def trace(netlist, macro, registers):
    wrapper = macro.rsplit(".", 1)[0]
    driver = netlist.driver(wrapper, "bist_mode", 0)
    if driver is None:
        fail("%s: no driver found for its wrapper's bist_mode" % macro)
    collar = driver[0]
    collar_module = netlist.instances.get(collar)
    if collar_module is None or "fail" not in netlist.modules[collar_module]["ports"]:
        fail("%s: its wrapper's bist_mode comes from %s, which has no fail output" % (macro, collar))

    controllers = set()
    places = set()
    for port, index, steps in netlist.reach(collar, "fail", 0):
        entered = [step for step in steps if step[0] == "enter"]
        controller = [step for step in entered if step[2] == "bist_fail"
                      and "result" in netlist.modules[netlist.instances[step[1]]]["ports"]]
        cases = [step for step in steps if step[0] == "case"]
        if controller:
            controllers.add((controller[0][1], controller[0][3]))
        # the last case on the way to the read data is the register decode
        if port == "s_axi_rdata" and controller and cases and cases[-1][2] is not None:
            places.add((cases[-1][2], index))

    # the partition pin that the flag leaves by
    partition = ""
    if "." in collar:
        partition = partition_pin(netlist, collar, collar.split(".")[0])

    if len(controllers) != 1:
        fail("%s: its flag reaches %d controllers (%s)" % (macro, len(controllers), sorted(controllers)))
    if len(places) != 1:
        fail("%s: its flag reaches %d register bits (%s)" % (macro, len(places), sorted(places)))
    (controller, controller_bit), = controllers
    (word, bit), = places

    # the decode compares the word address, bits 11:2 of the byte address
    offset = 4 * word
    if offset not in registers:
        fail("%s: register offset 0x%03X is not in the register map" % (macro, offset))
    return {"collar": collar, "partition_pin": partition, "controller": controller,
            "controller_bit": controller_bit, "register": registers[offset], "offset": offset, "bit": bit}


# the partition output that the collar's flag leaves by, through flops and wires alone
def partition_pin(netlist, collar, owner):
    stack = [(collar, "fail", 0)]
    seen = set()
    while stack:
        path, port, index = stack.pop()
        if (path, port, index) in seen:
            continue
        seen.add((path, port, index))
        if path == owner:
            return "%s/%s[%d]" % (owner, port, index)
        parent_path, cell_name = netlist.parent[path]
        parent = netlist.instances[parent_path]
        bit = netlist.modules[parent]["cells"][cell_name]["connections"][port][index]
        pending = [bit]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for name, entry in netlist.modules[parent]["ports"].items():
                if entry["direction"] == "output" and bit in entry["bits"]:
                    stack.append((parent_path, name, entry["bits"].index(bit)))
            for name, load_port, load_index in netlist.load_map(parent).get(bit, []):
                cell = netlist.modules[parent]["cells"][name]
                if cell["type"] in FLOP_TYPES and load_port == "D":
                    pending.append(cell["connections"]["Q"][load_index])
                elif cell["type"] == "$mux" and load_port in ("A", "B"):
                    pending.append(cell["connections"]["Y"][load_index])
    fail("%s: its flag leaves %s by no output" % (collar, owner))


def escaped(name):
    return "\\" + name + " "


# every controller and collar pair simulated from one start: the cycles from start to done, and the
# operations that reach each macro, counted at the collar's enables
def simulate(netlist, rows, folder):
    lines = ["`timescale 1ns/1ps", "module bist_map_bench;", "  reg clk = 0;", "  reg rst_n = 0;",
             "  reg start = 0;", "  integer cycle = 0;", "  integer start_cycle = -1;", "  always #1 clk = ~clk;",
             "  always @(posedge clk) cycle <= cycle + 1;",
             "  always @(negedge clk) if (start && start_cycle < 0) start_cycle = cycle;"]
    for number, row in enumerate(rows):
        controller = netlist.instances[row["controller"]]
        collar = netlist.instances[row["collar"]]
        macros = len(netlist.port_bits(controller, "result"))
        width = len(netlist.port_bits(collar, "captured"))
        lines += ["  wire done_%d, mode_%d, valid_%d, write_%d, data_%d, clear_%d;" % ((number,) * 6),
                  "  wire [6:0] address_%d;" % number,
                  "  wire ce_%d, ren_%d, wen_%d;" % ((number,) * 3),
                  "  integer finish_%d = -1, operations_%d = 0;" % (number, number),
                  "  %s u_controller_%d (.clk(clk), .rst_n(rst_n), .start(start), .done(done_%d), .result(),"
                  % (escaped(controller), number, number),
                  "    .bist_mode(mode_%d), .bist_cmd_valid(valid_%d), .bist_cmd_write(write_%d),"
                  % ((number,) * 3),
                  "    .bist_cmd_addr(address_%d), .bist_cmd_data(data_%d), .bist_clear(clear_%d),"
                  % ((number,) * 3),
                  "    .bist_fail(%d'd0));" % macros,
                  "  %s u_collar_%d (.clk(clk), .rst_n(rst_n), .bist_mode(mode_%d), .bist_cmd_valid(valid_%d),"
                  % (escaped(collar), number, number, number),
                  "    .bist_cmd_write(write_%d), .bist_cmd_addr(address_%d), .bist_cmd_data(data_%d),"
                  % ((number,) * 3),
                  "    .bist_clear(clear_%d), .captured(%d'd0), .wrapper_mode(), .wrapper_ce(ce_%d),"
                  % (number, width, number),
                  "    .wrapper_we(), .wrapper_ren(ren_%d), .wrapper_wen(wen_%d), .wrapper_addr(),"
                  % (number, number),
                  "    .wrapper_wdata(), .fail());",
                  "  always @(negedge clk) begin",
                  "    if (done_%d && finish_%d < 0) finish_%d = cycle - start_cycle;" % ((number,) * 3),
                  "    if (ce_%d || ren_%d || wen_%d) operations_%d = operations_%d + 1;" % ((number,) * 5),
                  "  end"]

    # start is high for one cycle, and the count runs from that cycle to the first with done high
    lines += ["  initial begin",
              "    repeat (4) @(posedge clk);",
              "    rst_n <= 1;",
              "    @(posedge clk);",
              "    start <= 1;",
              "    @(posedge clk);",
              "    start <= 0;",
              "    repeat (20000) @(posedge clk);"]
    for number in range(len(rows)):
        lines.append('    $display("pair %d %%0d %%0d", finish_%d, operations_%d);' % (number, number, number))
    lines += ["    $finish;", "  end", "endmodule"]
    bench = os.path.join(folder, "bench.v")
    with open(bench, "w") as file:
        file.write("\n".join(lines) + "\n")
    program = os.path.join(folder, "bench.vvp")
    run(["iverilog", "-g2012", "-o", program, bench, os.path.join(folder, "bist.v")],
        os.path.join(folder, "iverilog.log"))
    log = os.path.join(folder, "bench.log")
    run(["vvp", "-n", program], log)
    results = {}
    for number, finish, operations in re.findall(r"^pair (\d+) (-?\d+) (\d+)$", open(log).read(), re.M):
        results[int(number)] = (int(finish), int(operations))
    for number, row in enumerate(rows):
        if number not in results or results[number][0] < 0:
            fail("%s: its controller %s did not finish in the simulation" % (row["macro"], row["controller"]))
        row["cycles"], row["operations"] = results[number]


# the bench's fault runs name a part of a macro's path and the BIST_FAIL value that they expect
def check_bench(design, rows):
    bench = open(design["bench"]["files"][-1]).read()
    instance = re.search(r"^\s*%s\s+(\w+)\s*\(" % TOP, bench, re.M)
    if not instance:
        fail("the bench instantiates no %s" % TOP)
    prefix = "%s.%s." % (design["bench"]["top"], instance.group(1))
    checked = 0
    for plusargs in design["bench"]["plusargs"]:
        fault = re.search(r"\+mem_fault=(\S+)", plusargs)
        expect = re.search(r"\+bist_expect=([0-9A-Fa-f]+)", plusargs)
        if not fault or not expect:
            continue
        bits = 0
        for row in rows:
            if fault.group(1) in prefix + row["macro"]:
                bits |= 1 << row["bit"]
        if bits != int(expect.group(1), 16):
            fail("the bench's run '%s' expects 0x%08x, the map gives 0x%08x" % (plusargs, int(expect.group(1), 16), bits))
        print("bist map: the bench's run '%s' expects 0x%s, as mapped" % (plusargs, expect.group(1)))
        checked += 1
    if not checked:
        fail("no fault run in the bench's plusargs to check the map against")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="runs/bist_map.csv")
    parser.add_argument("--folder", default="build/bist_map")
    parser.add_argument("--reuse", action="store_true", help="read design.json and bist.v already in the folder")
    arguments = parser.parse_args()

    design = json.load(open("designs/%s.json" % TOP))
    os.makedirs(arguments.folder, exist_ok=True)
    if not arguments.reuse:
        elaborate(design, arguments.folder)
    netlist = Netlist(os.path.join(arguments.folder, "design.json"))
    registers = register_names("doc/interface.rst")

    # macros are the instances of the kit's memories, which are black boxes here
    kinds = [name for name in design["macros"] if name in netlist.modules and not netlist.is_block(name)]
    macros = sorted(path for path, module in netlist.instances.items() if module in kinds)
    print("bist map: %d macros of %s" % (len(macros), ", ".join(kinds)))
    if len(macros) != MACRO_COUNT:
        fail("%d macros found, %d expected" % (len(macros), MACRO_COUNT))

    rows = []
    for macro in macros:
        row = {"macro": macro, "type": netlist.instances[macro]}
        row.update(trace(netlist, macro, registers))
        words = re.search(r"_(\d+)x\d+$", row["type"])
        if not words:
            fail("%s: no word count in %s" % (macro, row["type"]))
        row["words"] = int(words.group(1))
        rows.append(row)

    bits = sorted(row["bit"] for row in rows if row["register"] == "BIST_FAIL")
    if bits != list(range(MACRO_COUNT)):
        fail("the macros' BIST_FAIL bits are not 0 to %d once each: %s" % (MACRO_COUNT - 1, bits))
    simulate(netlist, rows, arguments.folder)

    # march c- is ten operations a word
    for row in rows:
        if row["operations"] != 10 * row["words"]:
            fail("%s: %d operations for %d words" % (row["macro"], row["operations"], row["words"]))
    check_bench(design, rows)

    rtl_commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"],
                                capture_output=True, text=True).stdout.strip() or "unknown"
    rows.sort(key=lambda row: row["bit"])
    with open(arguments.out, "w") as file:
        file.write("# generated by scripts/bist_map.py (make bist-map) from the RTL of commit %s\n" % rtl_commit)
        file.write("macro,type,words,collar,partition_pin,controller,controller_bit,register,offset,bit,"
                   "operations,controller_cycles\n")
        for row in rows:
            file.write(",".join(str(value) for value in [
                row["macro"], row["type"], row["words"], row["collar"], row["partition_pin"], row["controller"],
                row["controller_bit"], row["register"], "0x%03X" % row["offset"], row["bit"],
                row["operations"], row["cycles"]]) + "\n")
    print("bist map: %d macros, %d controllers, written to %s" % (
        len(rows), len({row["controller"] for row in rows}), arguments.out))


main()
