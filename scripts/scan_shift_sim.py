#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py   Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
parser.add_argument("--work", required=True)
parser.add_argument("--break-chain", action="store_true",
                    help="tie one scan data pin low in a copy of the netlist")
parser.add_argument("--close-gate", action="store_true",
                    help="tie the test enable of one clock gate low in a copy of the netlist")
args = parser.parse_args()

FLOW_HOME = os.environ["FLOW_HOME"]
PDK_ROOT = os.environ["PDK_ROOT"]
CELL_LIB = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
GATE_CELL = "sg13g2_slgcp_1"
GATE_MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "models", f"{GATE_CELL}.v")
EXTRA_BITS = 96
PERIOD = 40


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


os.makedirs(args.work, exist_ok=True)

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

lengths = {}
with open(args.chains) as report:
    for line in report:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
if sorted(lengths) != list(range(8)):
    fail(f"{args.chains} lists chains {sorted(lengths)}, not 0 to 7")

# ----------------------------------------------------------------------------
# Netlist, its ports and clock gates
# ----------------------------------------------------------------------------

with open(args.netlist) as source:
    netlist = source.read()
scan_pins = len(re.findall(r"\.SCD\(", netlist))
if scan_pins != sum(lengths.values()):
    fail(f"netlist has {scan_pins} scan data pins, the chains {sum(lengths.values())} flops")

if args.break_chain:
    pins = list(re.finditer(r"\.SCD\([^()]*\)", netlist))
    broken = pins[len(pins) // 2]
    print(f"scan: bad input, {broken.group(0)} tied low")
    netlist = netlist[:broken.start()] + ".SCD(1'b0)" + netlist[broken.end():]

ports = []
for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", netlist, re.M):
    ports.append((direction, (width or "").strip(), name))
if not any(name == "scan_out" for _, _, name in ports):
    fail("netlist has no scan_out port")

# Escaped names keep the space that ends them
gates = [match.group(1) for match in re.finditer(rf"\b{GATE_CELL}\s+(\\\S+\s|[\w$]+)\s*\(", netlist)]


# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------

# The kit's Verilog models are zero-delay primitives, which race behind a
# clock tree in Icarus; models from Liberty use non-blocking flops. Liberty
# gives no function for the clock gate, whose model stands in tests/models
cells = f"{args.work}/cells.v"
srams = f"{args.work}/srams.v"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIB}; "
     f"write_verilog -noattr {cells}"], f"{args.work}/cells.log")
with open(cells) as models:
    if re.search(rf"^module\s+{GATE_CELL}\b", models.read(), re.M):
        fail(f"the Liberty models already hold {GATE_CELL}")
sram_libs = " ".join(f"{SRAM_LIB}/{name}" for name in sorted(os.listdir(SRAM_LIB))
                     if name.endswith("_slow_1p08V_125C.lib")
                     and re.search(r"RM_IHPSG13_\w+", name).group(0).replace("_slow_1p08V_125C", "") in netlist)
if sram_libs:
    run(["yosys", "-q", "-p", f"read_liberty -lib {sram_libs}; write_verilog -noattr -blackboxes {srams}"],
        f"{args.work}/srams.log")
else:
    open(srams, "w").close()

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

cycles = max(lengths.values()) + EXTRA_BITS
draw = random.Random(123)
patterns = {chain: [draw.randint(0, 1) for _ in range(cycles)] for chain in range(8)}

held = {"rst_n": "1'b1", "reg_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for direction, width, name in ports:
    if direction == "input":
        lines.append(f"    reg {width} {name} = 0;")
    else:
        lines.append(f"    wire {width} {name};")
for chain in range(8):
    bits = "".join(str(bit) for bit in reversed(patterns[chain]))
    lines.append(f"    reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits};")
lines.append("    integer cycle, out, gate_out;")
lines.append("    hsd_top dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
lines += [
    "    initial begin",
    "        clk = 0; reg_clk = 0;",
    f"        #{PERIOD};",
    f"        forever begin clk = 1; reg_clk = 1; #{PERIOD // 2}; clk = 0; reg_clk = 0; #{PERIOD // 2}; end",
    "    end",
    "    initial begin",
]
for name, value in held.items():
    lines.append(f"        {name} = {value};")

# Each gate's enable and test enable are sampled with scan_out, while the
# gate's latch is still open ahead of the rising edge
lines += [
    f'        out = $fopen("{args.work}/scan_out.txt", "w");',
    f'        gate_out = $fopen("{args.work}/gates.txt", "w");',
    f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    "            #10;",
    "            scan_in = {" + ", ".join(f"pattern_{chain}[cycle]" for chain in reversed(range(8))) + "};",
    f"            #{PERIOD - 11};",
    '            $fwrite(out, "%b\\n", scan_out);',
]
if gates:
    lines.append('            $fwrite(gate_out, "%b %b\\n", {' + ", ".join(f"dut.{gate}.GATE" for gate in gates)
                 + "}, {" + ", ".join(f"dut.{gate}.SCE" for gate in gates) + "});")
lines += [
    "            #1;",
    "        end",
    "        $fclose(out);",
    "        $fclose(gate_out);",
    "        $finish;",
    "    end",
    "endmodule",
]
bench = f"{args.work}/scan_shift_tb.v"
with open(bench, "w") as out:
    out.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def simulate(text, name):
    netlist_copy = f"{args.work}/{name}.v"
    with open(netlist_copy, "w") as copy:
        copy.write(text)
    binary = f"{args.work}/{name}.vvp"
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", cells, srams, GATE_MODEL, netlist_copy, bench],
        f"{args.work}/{name}_compile.log")
    run(["vvp", "-n", binary], f"{args.work}/{name}_run.log")

    with open(f"{args.work}/scan_out.txt") as samples:
        outputs = [line.strip() for line in samples if line.strip()]
    if len(outputs) != cycles:
        fail(f"{len(outputs)} samples of scan_out, expected {cycles}")

    # Each word lists the gates in their netlist order
    enables = {gate: [] for gate in gates}
    tests = {gate: [] for gate in gates}
    if gates:
        with open(f"{args.work}/gates.txt") as samples:
            for line in samples:
                if not line.strip():
                    continue
                enable_word, test_word = line.split()
                for index, gate in enumerate(gates):
                    enables[gate].append(enable_word[index])
                    tests[gate].append(test_word[index])
        if any(len(values) != cycles for values in enables.values()):
            fail(f"the gate samples do not cover {cycles} cycles")
    return outputs, enables, tests


# The gate whose enable alone would close it most often in shift is the
# one whose test enable is tied low, so that a chain must lose bits
if args.close_gate:
    if not gates:
        fail(f"netlist holds no {GATE_CELL}")
    _, enables, _ = simulate(netlist, "netlist_open")
    closed = {gate: values.count("0") for gate, values in enables.items()}
    chosen = max(gates, key=lambda gate: closed[gate])
    if closed[chosen] == 0:
        fail("no clock gate has its enable low in any shift cycle, so none can be closed")
    start = re.search(rf"\b{GATE_CELL}\s+{re.escape(chosen)}\s*\(", netlist).start()
    end = netlist.index(");", start)
    instance, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", netlist[start:end])
    if count != 1:
        fail(f"{chosen.strip().lstrip(chr(92))} has {count} SCE pins")
    netlist = netlist[:start] + instance + netlist[end:]
    print(f"scan: bad input, SCE of {chosen.strip().lstrip(chr(92))} tied low, whose enable is low in {closed[chosen]} "
          f"of {cycles} shift cycles")

rows, enables, tests = simulate(netlist, "netlist")

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

shut = [gate for gate in gates if "1" not in enables[gate]]
unopened = [gate.strip().lstrip("\\") for gate in gates if any(value != "1" for value in tests[gate])]
needed = sum(1 for gate in gates if "0" in enables[gate])
print(f"scan: {len(gates)} clock gates, {needed} of them with the enable low in some shift cycle, "
      f"{len(shut)} with it low in all")
for gate in unopened[:8]:
    print(f"scan: clock gate {gate} has its test enable low or unknown in shift")

# ----------------------------------------------------------------------------
# Chain lengths as seen at the outputs
# ----------------------------------------------------------------------------

failed = 0
for chain in range(8):
    seen = [row[7 - chain] for row in rows]
    pattern = patterns[chain]
    length = lengths[chain]
    found = []
    for delay in range(1, cycles - EXTRA_BITS // 2):
        window = range(delay, cycles)
        if all(seen[n] == str(pattern[n - delay]) for n in window):
            found.append(f"{delay}")
        elif all(seen[n] == str(1 - pattern[n - delay]) for n in window):
            found.append(f"{delay} inverted")
    state = "passes" if found == [str(length)] else "FAILS"
    if state == "FAILS":
        failed += 1
    print(f"scan: chain {chain} of {length} flops {state}, pattern out after "
          f"{', '.join(found) if found else 'no delay'}")

if failed or unopened:
    fail(f"{failed} of 8 chains, {len(unopened)} of {len(gates)} clock gates not opened by scan_en")
print(f"scan: 8 chains shift {cycles} bits each")
