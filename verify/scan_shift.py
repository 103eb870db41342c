#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : scan shift simulation through every chain
# ==========================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

CLOCK_PORTS = ("clk", "pclk")
HELD_PORTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}
MIN_OVERLAP = 64
SEED = 2718


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"{command[0]} stopped with status {result.returncode}, see {log_path}")


# --------------------------------------------------------------------------
# Netlist from a database
# --------------------------------------------------------------------------
# Masters without a signal pin (taps, fillers, decaps) are left out.
NETLIST_TCL = """\
read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] eq "SIGNAL"}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(database, netlist):
    if not os.path.isfile(database):
        fail(f"cannot read {database}")
    folder = os.path.dirname(os.path.abspath(netlist))
    os.makedirs(folder, exist_ok=True)
    stem = os.path.splitext(os.path.basename(netlist))[0]
    script = os.path.join(folder, f"{stem}_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_TCL.format(database=os.path.abspath(database),
                                        netlist=os.path.abspath(netlist) + ".part"))
    run(["openroad", "-no_splash", "-exit", script], os.path.join(folder, f"{stem}_netlist.log"))
    os.replace(netlist + ".part", netlist)
    print(f"{netlist} written from {database}")


# --------------------------------------------------------------------------
# Chain tables
# --------------------------------------------------------------------------
def package_value(package, name):
    with open(package) as handle:
        match = re.search(rf"\b{name}\s*=\s*(\d+)", handle.read())
    if not match:
        fail(f"{name} not found in {package}")
    return int(match.group(1))


def read_table(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if len(lines) < 2:
        fail(f"{path} holds no chain")
    header = lines[0].split("\t")
    for column in ("chain", "length", "scan_in", "scan_out"):
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} does not parse: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


def expected_chains(arguments):
    engine_rows = read_table(arguments.engine_chains)
    if arguments.level == "psp_engine":
        return [{"bit": int(row["chain"]), "level": "psp_engine", "instance": "-",
                 "clock": row.get("clock", "clk"), "length": int(row["length"])}
                for row in engine_rows]

    # Chain k of engine e is top bit ENGINE_CHAINS * e + k, as
    # rtl/llanes_psp.sv wires the engines' scan ports.
    engines = package_value(arguments.package, "ENGINES")
    engine_chains = package_value(arguments.package, "ENGINE_CHAINS")
    if len(engine_rows) != engine_chains:
        fail(f"{arguments.engine_chains} holds {len(engine_rows)} chains, ENGINE_CHAINS is {engine_chains}")
    chains = []
    for engine in range(engines):
        for row in engine_rows:
            chains.append({"bit": engine * engine_chains + int(row["chain"]), "level": "psp_engine",
                           "instance": f"u_engine{engine}", "clock": row.get("clock", "clk"),
                           "length": int(row["length"])})
    for row in read_table(arguments.top_chains):
        chains.append({"bit": int(row["chain"]), "level": "llanes_psp", "instance": "-",
                       "clock": row["clock"], "length": int(row["length"])})
    bits = [chain["bit"] for chain in chains]
    if len(set(bits)) != len(bits):
        fail("the chain tables give one scan bit twice")
    return sorted(chains, key=lambda chain: chain["bit"])


# --------------------------------------------------------------------------
# Netlist ports and bus wrapper
# --------------------------------------------------------------------------
# OpenROAD writes a block's ports bit by bit (\scan_in[0] ) where the
# database's port names are escaped, and as buses (input [25:0] scan_in)
# where they are plain. An instance of the block is connected by buses,
# so each netlist module is renamed NAME_cells and wrapped in a module
# NAME with bus ports.
def netlist_ports(text, module):
    header = re.search(rf"^module {module} \((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"module {module} not found in its netlist")
    ports = {}
    order = []
    declarations = re.findall(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;",
                              text, re.M)
    for direction, high, low, name in declarations:
        match = re.fullmatch(r"\\?(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name.lstrip("\\"), None)
        if base not in ports:
            ports[base] = {"direction": direction, "bits": [], "bus": bool(high)}
            order.append(base)
        if high:
            ports[base]["bits"].extend(range(min(int(low), int(high)), max(int(low), int(high)) + 1))
        elif index is not None:
            ports[base]["bits"].append(index)
    for base, port in ports.items():
        bits = sorted(port["bits"])
        if bits and bits != list(range(len(bits))):
            fail(f"port {base} of {module} has bits {bits[0]} to {bits[-1]} with gaps")
        port["width"] = len(bits)
    return [(base, ports[base]) for base in order]


def wrap_netlist(source, module, target):
    with open(source) as handle:
        text = handle.read()
    ports = netlist_ports(text, module)
    text, count = re.subn(rf"^module {module} \(", f"module {module}_cells (", text, count=1, flags=re.M)
    if count != 1:
        fail(f"cannot rename module {module} in {source}")

    lines = [f"module {module} ({', '.join(base for base, _ in ports)});"]
    connections = []
    for base, port in ports:
        width = f"[{port['width'] - 1}:0] " if port["width"] else ""
        lines.append(f"  {port['direction']} {width}{base};")
        if port["width"] and not port["bus"]:
            connections += [f".\\{base}[{bit}] ({base}[{bit}])" for bit in range(port["width"])]
        else:
            connections.append(f".{base}({base})")
    lines.append(f"  {module}_cells cells (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("endmodule")

    with open(target, "w") as handle:
        handle.write(text)
        handle.write("\n// Bus wrapper, written by verify/scan_shift.py\n")
        handle.write("\n".join(lines) + "\n")
    return ports, set(re.findall(r"^ (\w+) (?:\\\S+|\w+)\s+\(", text, re.M))


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# Yosys turns each Liberty function into a model. It leaves out the clock
# gate, whose statetable it cannot read, so the gate's latch is written
# here. The SRAMs' outputs are held low, because the collar's bypass mux
# selects the bypass flops while test_mode is 1 and shift never reads a
# macro.
ICG_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(platform, masters, folder):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    cell_libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
            if len(found) != 1:
                fail(f"expected one {group} {vt} SS library in {lib_dir}, found {len(found)}")
            cell_libs += found
    ram_libs = sorted(glob.glob(os.path.join(lib_dir, "fakeram_*.lib")))

    script = os.path.join(folder, "models.ys")
    with open(script, "w") as handle:
        for lib in cell_libs:
            handle.write(f"read_liberty -ignore_miss_func {lib}\n")
        handle.write(f"write_verilog -noattr {folder}/cells.v\n")
        handle.write("design -reset\n")
        for lib in ram_libs:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write(f"write_verilog -noattr -blackboxes {folder}/rams_ports.v\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "models.log"))

    with open(os.path.join(folder, "rams_ports.v")) as handle:
        ram_text = handle.read()
    stubs = []
    for name, body in re.findall(r"^module (\w+)\(.*?\);\n(.*?)^endmodule", ram_text, re.S | re.M):
        if name not in masters:
            continue
        outputs = re.findall(r"^\s*output (?:\[\d+:\d+\] )?(\w+);", body, re.M)
        ports = re.findall(r"^\s*(?:input|output) (?:\[\d+:\d+\] )?(\w+);", body, re.M)
        declarations = "".join(line + "\n" for line in body.splitlines() if re.match(r"\s*(input|output)", line))
        assigns = "".join(f"  assign {output} = '0;\n" for output in outputs)
        stubs.append(f"module {name} ({', '.join(ports)});\n{declarations}{assigns}endmodule\n")

    with open(os.path.join(folder, "cells.v")) as handle:
        modelled = set(re.findall(r"^module (\w+)\(", handle.read(), re.M))
    gates = sorted(master for master in masters if master.startswith("ICG"))
    with open(os.path.join(folder, "cells_extra.sv"), "w") as handle:
        handle.write("// Clock gates and SRAM stubs, written by verify/scan_shift.py\n")
        for gate in gates:
            handle.write(ICG_MODEL.format(name=gate))
        handle.write("".join(stubs))

    stubbed = {re.match(r"module (\w+)", stub).group(1) for stub in stubs}
    missing = sorted(master for master in masters
                     if master not in modelled and master not in stubbed and master not in gates)
    return missing


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------
# scan_in changes at the falling edge and scan_out is sampled 1 ns later,
# so a chain of L flops shows the pattern exactly L cycles late.
def write_testbench(module, ports, chain_count, cycles, folder):
    connections = []
    declarations = []
    for base, port in ports:
        width = port["width"]
        if base in CLOCK_PORTS:
            connections.append(f".{base}(clk)")
        elif base == "scan_in":
            if width != chain_count:
                fail(f"{module} has {width} scan_in bits, the tables give {chain_count} chains")
            connections.append(".scan_in(scan_in)")
        elif base == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port["direction"] == "input":
            value = HELD_PORTS.get(base, 0)
            literal = f"{max(width, 1)}'d0" if value == 0 else "1'b1"
            connections.append(f".{base}({literal})")
        else:
            name = f"open_{base}"
            declarations.append(f"  wire {f'[{width - 1}:0] ' if width else ''}{name};")
            connections.append(f".{base}({name})")

    text = f"""// scan_tb.sv, written by verify/scan_shift.py
`timescale 1ns / 1ps
module scan_tb;
  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  integer            file;
{chr(10).join(declarations)}

  {module} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #5 clk = ~clk;

  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #1;
      $fwrite(file, "%b\\n", scan_out);
    end
    $fclose(file);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "scan_tb.sv"), "w") as handle:
        handle.write(text)


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------
# Each chain's output is searched for a delayed copy of its input, true or
# inverted, that holds over at least MIN_OVERLAP cycles. The delay found
# is the measured length.
def measure(sent, seen):
    cycles = len(sent)
    copies = ("".join(map(str, sent)), "".join(str(1 - bit) for bit in sent))
    seen = "".join(map(str, seen))
    matches = []
    for delay in range(cycles - MIN_OVERLAP + 1):
        for inverted in (0, 1):
            if seen[delay:] == copies[inverted][:cycles - delay]:
                matches.append((delay, inverted))
    return matches


def compare(chains, patterns, observed):
    results = []
    for chain in chains:
        bit = chain["bit"]
        sent = [row[bit] for row in patterns]
        seen = [row[bit] for row in observed]
        matches = measure(sent, seen)
        expected = (chain["length"], chain["length"] % 2)
        if len(matches) == 1:
            length, inverted = matches[0]
            measured = str(length)
            polarity = "inverted" if inverted else "true"
        else:
            measured = "none" if not matches else "ambiguous"
            polarity = "-"
        passed = matches == [expected]
        results.append(dict(chain, measured=measured, polarity=polarity,
                            result="PASS" if passed else "FAIL"))
    return results


def report(results, missing_bits, extra_bits, path, summary):
    columns = ("chain", "level", "instance", "clock", "table", "measured", "output", "result")
    lines = [f"{columns[0]:<7}{columns[1]:<12}{columns[2]:<11}{columns[3]:<7}"
             f"{columns[4]:>7}{columns[5]:>10}  {columns[6]:<10}{columns[7]}"]
    for row in results:
        lines.append(f"{row['bit']:<7}{row['level']:<12}{row['instance']:<11}{row['clock']:<7}"
                     f"{row['length']:>7}{row['measured']:>10}  {row['polarity']:<10}{row['result']}")
    for bit in missing_bits:
        lines.append(f"scan bit {bit} is in the chain table but not in the netlist: not checked")
    for bit in extra_bits:
        lines.append(f"scan bit {bit} is in the netlist but in no chain table: not checked")
    failed = sum(row["result"] == "FAIL" for row in results)
    unchecked = len(missing_bits) + len(extra_bits)
    if failed or unchecked:
        lines.append(f"scan shift: FAIL, {failed} of {len(results)} chains failed, {unchecked} not checked")
    else:
        lines.append(f"scan shift: PASS, {len(results)} of {len(results)} chains")
    lines += summary
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed == 0 and unchecked == 0


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
def simulate(arguments):
    started = time.time()
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    chains = expected_chains(arguments)

    engine_ports, masters = wrap_netlist(arguments.engine_netlist, "psp_engine",
                                         os.path.join(folder, "psp_engine.v"))
    sources = [os.path.join(folder, "psp_engine.v")]
    ports = engine_ports
    if arguments.level == "llanes_psp":
        ports, top_masters = wrap_netlist(arguments.top_netlist, "llanes_psp",
                                          os.path.join(folder, "llanes_psp.v"))
        sources.append(os.path.join(folder, "llanes_psp.v"))
        masters |= top_masters
        masters.discard("psp_engine")
    missing = write_models(arguments.platform, masters, folder)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    port_widths = {base: port["width"] for base, port in ports}
    chain_count = port_widths.get("scan_in", 0)
    if port_widths.get("scan_out", 0) != chain_count:
        fail(f"{arguments.level} has {chain_count} scan_in and {port_widths.get('scan_out', 0)} scan_out bits")
    table_bits = {chain["bit"] for chain in chains}
    missing_bits = sorted(table_bits - set(range(chain_count)))
    extra_bits = sorted(set(range(chain_count)) - table_bits)
    chains = [chain for chain in chains if chain["bit"] < chain_count]
    if not chains:
        fail(f"{arguments.level} has no scan_in bit that a chain table names")

    cycles = 2 * max(chain["length"] for chain in chains) + MIN_OVERLAP
    generator = random.Random(SEED)
    patterns = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
    columns = {tuple(row[bit] for row in patterns) for bit in range(chain_count)}
    if len(columns) != chain_count:
        fail("two chains were given the same pattern")
    with open(os.path.join(folder, "pattern.mem"), "w") as handle:
        for row in patterns:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    write_testbench(arguments.level, ports, chain_count, cycles, folder)
    prepared = time.time()

    # Verilator's DFG optimizer is switched off, as it took 752 of 947 s of
    # the top's conversion, and the C++ is built at -O0, as the simulation
    # itself runs for about a second.
    command = ["verilator", "--binary", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "scan_tb",
               "-fno-dfg", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", os.path.join(folder, "obj"), "-o", "scan_sim",
               os.path.join(folder, "cells.v"), os.path.join(folder, "cells_extra.sv"),
               *sources, os.path.join(folder, "scan_tb.sv")]
    run(command, os.path.join(folder, "verilator.log"))
    built = time.time()

    output = os.path.join(folder, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    run([os.path.join(folder, "obj", "scan_sim")], os.path.join(folder, "simulation.log"), cwd=folder)
    simulated = time.time()

    if not os.path.isfile(output):
        fail(f"the simulation wrote no {output}")
    with open(output) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        fail(f"{output} holds {len(lines)} cycles, expected {cycles}")
    observed = []
    for number, line in enumerate(lines, start=1):
        if not re.fullmatch(f"[01]{{{chain_count}}}", line):
            fail(f"{output} line {number} does not parse: {line[:40]}")
        observed.append([int(bit) for bit in reversed(line)])

    results = compare(chains, patterns, observed)
    summary = [f"{cycles} shift cycles at 10 ns, test_mode 1, scan_en 1",
               f"time: {prepared - started:.0f} s netlists and models, {built - prepared:.0f} s Verilator build, "
               f"{simulated - built:.0f} s simulation"]
    if not report(results, missing_bits, extra_bits, os.path.join(folder, "scan_report.txt"), summary):
        sys.exit(1)


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("database")
    netlist.add_argument("netlist")

    sim = commands.add_parser("simulate")
    sim.add_argument("--level", choices=("psp_engine", "llanes_psp"), required=True)
    sim.add_argument("--engine-netlist", required=True)
    sim.add_argument("--engine-chains", required=True)
    sim.add_argument("--top-netlist")
    sim.add_argument("--top-chains")
    sim.add_argument("--package", default="rtl/psp_pkg.sv")
    sim.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    sim.add_argument("--out", required=True)
    sim.add_argument("--jobs", type=int, default=4)

    arguments = parser.parse_args()
    if arguments.command == "netlist":
        write_netlist(arguments.database, arguments.netlist)
    else:
        if arguments.level == "llanes_psp" and not (arguments.top_netlist and arguments.top_chains):
            fail("the top needs --top-netlist and --top-chains")
        for path in [arguments.engine_netlist, arguments.top_netlist]:
            if path and not os.path.isfile(path):
                fail(f"cannot read {path}")
        simulate(arguments)


if __name__ == "__main__":
    main()
