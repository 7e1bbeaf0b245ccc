#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ==========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

EXTRA_BITS = 64
PERIOD_NS = 4.0
PHASES = {"scan_clk_top": 0.0, "scan_clk_p0": 1.0, "scan_clk_p1": 2.0, "scan_clk_p2": 3.0}
KIT_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SRAM_MODELS = ["rtl/common/fakeram_256x128_model.sv", "rtl/common/fakeram7_128x64_model.sv"]


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


# ------------------------------------------------------------ cell models --
# The kit has Verilog for its RVT cells only. The LVT and SLVT cells work
# alike, so run-time copies under their names are made outside the project.
def cell_models(out_dir):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for group in KIT_MODELS:
        found = [name for name in os.listdir(folder) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if len(found) != 1:
            raise FileNotFoundError(f"no single kit model for {group} in {folder}")
        source = os.path.join(folder, found[0])
        files.append(source)
        text = open(source).read()
        cells = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for flavour in ("L", "SL"):
            copy = os.path.join(out_dir, found[0].replace("_RVT_", f"_{flavour}VT_"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))
            files.append(copy)
    return files


# -------------------------------------------------------------- chain map --
def read_chain_file(path, sources=None):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            raise ValueError(f"{path} has no chain table")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise ValueError(f"{path}: unparsed line {line!r}")
            chains.setdefault(int(fields[0]), []).append(netlist.plain(fields[2]))
            if sources is not None and len(fields) > 3:
                source = fields[3].split()
                key = (int(fields[0]), source[1] if len(source) > 1 else fields[3])
                sources[key] = sources.get(key, 0) + 1
    return chains


def traced_chains(module, block_chains, recorded, level):
    """Every chain of the module, checked against the stitcher's record."""
    chains = {}
    for port, (direction, width) in module.ports.items():
        if port != "scan_in":
            continue
        for index in range(width):
            elements, length, inversions, end = netlist.trace_chain(module, index, block_chains)
            if end != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends at {end}")
            own = [item for item in elements if isinstance(item, str)]
            if index in recorded and own != recorded[index]:
                raise ValueError(f"{level} chain {index} differs from the stitcher's record "
                                 f"({len(own)} flops traced, {len(recorded[index])} recorded)")
            if own and index not in recorded:
                raise ValueError(f"{level} chain {index} is not in the stitcher's record")
            chains[index] = (elements, length, inversions)
    if not chains:
        raise ValueError(f"{level} has no scan_in port")
    for index in recorded:
        if index not in chains:
            raise ValueError(f"recorded chain {index} has no scan_in[{index}]")
    return chains


# A scan input stage shifts on the branch of the clock controller that
# clocks it, found through the clock buffers. The stages of pair k have a
# multiplexer of their own (s k) on that pair's scan clock.
def stage_clock(module, name):
    driver = netlist.clock_driver(module, name)
    branch = re.search(r"u_clk_mux_(top|[ps][0-2])\b", driver or "")
    if not branch:
        raise ValueError(f"the scan input stage {name} is clocked from {driver}, not a clock branch")
    return "scan_clk_" + branch.group(1).replace("s", "p")


def chain_clock(level, module, elements):
    if level == "vte_tile":
        return "clk"
    clocks = set()
    for item in elements:
        if isinstance(item, tuple) and item[0] == "stage":
            clocks.add(stage_clock(module, item[1]))
        elif isinstance(item, tuple):
            tile = int(re.search(r"(\d+)$", item[0]).group(1))
            clocks.add(f"scan_clk_p{tile % 3}")
        else:
            clocks.add("scan_clk_top")
    if len(clocks) != 1:
        raise ValueError(f"a chain shifts on {sorted(clocks)}")
    return clocks.pop()


# -------------------------------------------------------------- testbench --
# Load: every chain shifts EDGES times and its output is compared with its
# input a chain length later. Capture: scan_en falls, scan_in is held low
# and the capture clock pulses once, which every register takes in test
# mode. Unload: a second pattern shifts in, so the last bit unloaded before
# it is the chain's first flop. Where that flop is a scan input stage, it
# holds the scan_in value of the capture edge, which must come out.
def testbench(level, module, chains, clocks, srams, path):
    capture_clock = "clk" if level == "vte_tile" else "scan_clk_top"
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    # Tester: inputs low, test mode and scan enable high, clocks staggered.
    # Inputs take their values in the declaration, so that no clock sees
    # an edge at time 0.
    for port in module.port_order:
        direction, width = module.ports[port]
        span = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = 1 if port in ("scan_en", "test_mode") else 0
            lines.append(f"  reg {span}{port} = {value};")
        else:
            lines.append(f"  wire {span}{port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines += [f"  {level} dut (", connections, "  );", ""]

    longest = max(length for _, length, _ in chains.values())
    edges = longest + EXTRA_BITS
    capture_at = (edges + 3) * PERIOD_NS
    unload_at = capture_at + 4 * PERIOD_NS
    lines += [f"  localparam int EDGES = {edges};",
              "  int errors = 0;",
              "  int sram_edges = 0;",
              "  int phase = 0;", ""]

    # Phases: 1 load, 2 capture, 3 unload
    lines += ["  initial begin",
              "    phase = 1;",
              f"    #{capture_at};",
              "    phase = 2;",
              "    scan_en = 0;",
              "    scan_in = '0;",
              f"    #{PERIOD_NS};",
              f"    {capture_clock} = 1;",
              f"    #{PERIOD_NS / 2};",
              f"    {capture_clock} = 0;",
              f"    #{PERIOD_NS * 1.5};",
              "    scan_en = 1;",
              "  end", ""]
    for clock in sorted(set(clocks.values())):
        for first in (PERIOD_NS, unload_at):
            offset = PHASES.get(clock, 0.0) + first
            lines += [f"  initial begin",
                      f"    #{offset};",
                      f"    repeat (EDGES + 1) begin",
                      f"      {clock} = 1;",
                      f"      #{PERIOD_NS / 2};",
                      f"      {clock} = 0;",
                      f"      #{PERIOD_NS / 2};",
                      f"    end",
                      f"  end", ""]

    # Each chain: drive at the falling edge, compare what left the chain
    for index in sorted(chains):
        elements, length, inversions = chains[index]
        clock = clocks[index]
        parity = inversions % 2
        staged = isinstance(elements[0], tuple) and elements[0][0] == "stage"
        lines += [f"  bit pattern_{index} [EDGES + 1];",
                  f"  bit unload_{index} [EDGES + 1];",
                  f"  int edge_{index} = 0;",
                  f"  int checked_{index} = 0;",
                  f"  int unloaded_{index} = 0;",
                  f"  int masked_{index} = 0;",
                  f"  initial begin",
                  f"    int unsigned lfsr = 32'h{(0x9E3779B9 * (index + 1)) & 0xFFFFFFFF:08x};",
                  f"    for (int n = 0; n <= EDGES; n++) begin",
                  f"      lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};",
                  f"      pattern_{index}[n] = lfsr[0];",
                  f"    end",
                  f"    for (int n = 0; n <= EDGES; n++) begin",
                  f"      lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};",
                  f"      unload_{index}[n] = lfsr[0];",
                  f"    end",
                  f"    scan_in[{index}] = pattern_{index}[0];",
                  f"    wait (phase == 2);",
                  f"    #{PERIOD_NS * 3};",
                  f"    edge_{index} = 0;",
                  f"    scan_in[{index}] = unload_{index}[0];",
                  f"  end",
                  f"  always @(negedge {clock}) begin",
                  f"    if (phase == 1) begin",
                  f"      edge_{index}++;",
                  f"      if (edge_{index} >= {length}) begin",
                  f"        checked_{index}++;",
                  f"        if (scan_out[{index}] !== (pattern_{index}[edge_{index} - {length}] ^ 1'b{parity})) begin",
                  f"          if (errors < 20)",
                  f"            $display(\"scan_shift: chain {index} edge %0d: scan_out %b, expected %b\", "
                  f"edge_{index}, scan_out[{index}], pattern_{index}[edge_{index} - {length}] ^ 1'b{parity});",
                  f"          errors++;",
                  f"        end",
                  f"      end",
                  f"      scan_in[{index}] = pattern_{index}[edge_{index}];",
                  f"    end",
                  f"    else if (phase == 2 && scan_en) begin",
                  f"      edge_{index}++;",
                  f"      if (edge_{index} >= {length}) begin",
                  f"        unloaded_{index}++;",
                  f"        if (scan_out[{index}] !== (unload_{index}[edge_{index} - {length}] ^ 1'b{parity})) begin",
                  f"          if (errors < 20)",
                  f"            $display(\"scan_shift: chain {index} unload edge %0d: scan_out %b, expected %b\", "
                  f"edge_{index}, scan_out[{index}], unload_{index}[edge_{index} - {length}] ^ 1'b{parity});",
                  f"          errors++;",
                  f"        end",
                  f"      end"]
        if staged:
            lines += [f"      else if (edge_{index} == {length - 1}) begin",
                      f"        masked_{index}++;",
                      f"        if (scan_out[{index}] !== 1'b{parity}) begin",
                      f"          $display(\"scan_shift: chain {index} last unload bit %b, expected the stage's capture of scan_in low (%b)\", "
                      f"scan_out[{index}], 1'b{parity});",
                      f"          errors++;",
                      f"        end",
                      f"      end"]
        lines += [f"      scan_in[{index}] = unload_{index}[edge_{index}];",
                  f"    end",
                  f"  end", ""]

    # No SRAM may be clocked while scan_en is high
    for sram in srams:
        path_name = ".".join(f"\\{part} " if re.search(r"[^\w]", part) else part for part in sram)
        lines += [f"  always @(posedge dut.{path_name}.clk)",
                  f"    if (phase != 0 && scan_en) begin",
                  f"      if (sram_edges < 5)",
                  f"        $display(\"scan_shift: SRAM {'.'.join(sram)} clocked in shift at %0t\", $time);",
                  f"      sram_edges++;",
                  f"    end", ""]

    lines.append("  initial begin")
    lines.append(f"    #{unload_at + (edges + 3) * PERIOD_NS};")
    for index in sorted(chains):
        elements, length, inversions = chains[index]
        staged = isinstance(elements[0], tuple) and elements[0][0] == "stage"
        stage_text = f", stage {elements[0][1]} masked on unload" if staged else ""
        lines.append(f"    $display(\"scan_shift: chain %0d  %0d flops  %0d bits compared  %0d after capture  on {clocks[index]}{stage_text}\", "
                     f"{index}, {length}, checked_{index}, unloaded_{index});")
        lines.append(f"    if (checked_{index} < {EXTRA_BITS} || unloaded_{index} < {EXTRA_BITS}) errors++;")
        if staged:
            lines.append(f"    if (masked_{index} != 1) errors++;")
    lines += ["    $display(\"scan_shift: %0d SRAM clock edges in shift\", sram_edges);",
              "    if (errors == 0 && sram_edges == 0)",
              "      $display(\"SCAN SHIFT PASS\");",
              "    else",
              "      $error(\"SCAN SHIFT FAIL: %0d mismatches, %0d SRAM clock edges\", errors, sram_edges);",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------- main --
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitcher's chain table of the level")
    parser.add_argument("--tile-netlist", help="the tile's netlist, at the top")
    parser.add_argument("--tile-chains", help="the tile's chain table, at the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # The simulator's command line comes from the tool settings.
    command = os.environ.get("SHIFT_SIM")
    if not command:
        fail("SHIFT_SIM, the simulator's command, is not set")
    os.makedirs(arguments.out, exist_ok=True)

    try:
        files = cell_models(os.path.join(arguments.out, "models")) + SRAM_MODELS
        block_chains = {}
        widths = {}
        srams = []
        if arguments.level == "vte_top":
            tile = netlist.read(arguments.tile_netlist)["vte_tile"]
            tile_chains = traced_chains(tile, {}, read_chain_file(arguments.tile_chains), "vte_tile")
            block_chains["vte_tile"] = {index: (length, inversions)
                                        for index, (_, length, inversions) in tile_chains.items()}
            widths["vte_tile"] = netlist.bus_widths(tile)
            tile_srams = [name for name, (master, _) in tile.cells.items() if master.startswith("fakeram")]
            files.append(arguments.tile_netlist)
        module = netlist.read(arguments.netlist, widths)[arguments.level]
        sources = {}
        chains = traced_chains(module, block_chains, read_chain_file(arguments.chains, sources),
                               arguments.level)
        clocks = {index: chain_clock(arguments.level, module, elements)
                  for index, (elements, _, _) in chains.items()}
        for name, (master, _) in module.cells.items():
            if master.startswith("fakeram"):
                srams.append([name])
            elif master == "vte_tile":
                srams += [[name, sram] for sram in tile_srams]
        files.append(arguments.netlist)
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot build the simulation: {error}")
    if not srams:
        fail("the netlist has no SRAM to watch")

    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    testbench(arguments.level, module, chains, clocks, srams, bench)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files + [bench]) + "\n")
    # The register port's flops shift on the top's clock in test mode, so
    # they are counted here to show that they are on a chain.
    for (index, source), count in sorted(sources.items()):
        print(f"scan_shift: chain {index} holds {count} flops clocked from {source}")
    print(f"scan_shift: {len(chains)} chains of {min(c[1] for c in chains.values())} to "
          f"{max(c[1] for c in chains.values())} flops, {len(srams)} SRAMs watched")

    log_path = os.path.join(arguments.out, "sim.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command.format(files=file_list, top="scan_shift_tb")),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    log_text = open(log_path).read()
    for line in log_text.splitlines():
        if line.startswith("scan_shift:") or "SCAN SHIFT" in line:
            print(line)
    print(f"scan_shift: simulation {time.time() - start:.0f} s, log in {log_path}")
    if result.returncode != 0 or "SCAN SHIFT PASS" not in log_text:
        fail(f"{arguments.level} (simulator exit {result.returncode})")
    print(f"scan_shift: PASS {arguments.level}")


if __name__ == "__main__":
    main()
