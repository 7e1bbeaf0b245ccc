#!/usr/bin/env python3
# ==========================================================================
# reset_x.py
# Four-state reset simulation of the top's control outputs
# ==========================================================================

import argparse
import glob
import json
import os
import shlex
import subprocess
import sys
import time

CONTROL = ["wgt_tready", "tok_tready", "res_tvalid", "res_tlast", "reg_ack"]
WATCHED = ["res_tid", "res_tdata", "reg_rdata", "scan_out"]
CLOCKS = {"clk": 0.740, "reg_clk": 10.0}
CHECK_CYCLES = 400


def fail(text):
    print(f"reset_x: FAIL {text}")
    sys.exit(1)


def testbench(path):
    """Both resets are low from time 0 with every register and memory
    unknown. The core reset ends first and the register port's later, so
    each domain leaves reset while the other is steady."""
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", "",
             "  logic clk = 0, reg_clk = 0, rst_n = 0, reg_rst_n = 0;",
             "  logic wgt_tvalid = 0, wgt_tlast = 0, tok_tvalid = 0, tok_tlast = 0;",
             "  logic res_tready = 1, reg_req = 0, reg_write = 0, test_mode = 0, scan_en = 0;",
             "  logic scan_clk_top = 0, scan_clk_p0 = 0, scan_clk_p1 = 0, scan_clk_p2 = 0;",
             "  logic [127:0] wgt_tdata = 0, tok_tdata = 0;",
             "  logic [2:0] tok_tdest = 0;",
             "  logic [15:0] reg_addr = 0;",
             "  logic [31:0] reg_wdata = 0;",
             "  logic [vte_top_pkg::SCAN_CHAINS-1:0] scan_in = 0;",
             "  logic wgt_tready, tok_tready, res_tvalid, res_tlast, reg_ack;",
             "  logic [127:0] res_tdata;",
             "  logic [2:0] res_tid;",
             "  logic [31:0] reg_rdata;",
             "  logic [vte_top_pkg::SCAN_CHAINS-1:0] scan_out;",
             "", "  vte_top dut (.*);", ""]
    for clock, period in CLOCKS.items():
        lines.append(f"  always #{period / 2:.4f} {clock} = ~{clock};")
    lines += ["", "  int unknown = 0;", "  bit checking = 0;", "  bit seen [string];", ""]

    # Control outputs: from four register-port cycles into reset onwards
    lines.append("  always @(negedge clk) if (checking) begin")
    for name in CONTROL:
        lines += [f"    if ($isunknown({name})) begin",
                  f"      if (!seen.exists(\"{name}\"))",
                  f"        $display(\"reset_x: {name} is %b at %0t ps\", {name}, $time);",
                  f"      seen[\"{name}\"] = 1;",
                  f"      unknown++;",
                  f"    end"]
    lines += ["  end", ""]

    lines += ["  initial begin",
              "    #40 checking = 1;",
              "    #160 rst_n = 1;",
              "    #100 reg_rst_n = 1;",
              f"    repeat ({CHECK_CYCLES}) @(posedge clk);",
              "    checking = 0;"]
    for name in WATCHED:
        lines.append(f"    $display(\"reset_x: information: {name} %sknown\", $isunknown({name}) ? \"not \" : \"\");")
    lines += ["    if (unknown == 0)",
              "      $display(\"RESET X PASS\");",
              "    else",
              "      $error(\"RESET X FAIL: %0d unknown samples of control outputs\", unknown);",
              "    $finish;",
              "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/vte_top.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=COPY: simulate COPY in place of the RTL file FILE")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    command = os.environ.get("RESET_SIM")
    if not command:
        fail("RESET_SIM, the simulator's command, is not set")
    os.makedirs(arguments.out, exist_ok=True)

    # The design's own file list, with the models of its kit cells and SRAMs
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        files = sorted(glob.glob("rtl/common/*_model.sv")) + design["files"]
        replaced = dict(item.split("=", 1) for item in arguments.replace)
        files = [replaced.pop(name, name) for name in files]
        if replaced:
            fail(f"not in the design: {', '.join(replaced)}")
        for name in files:
            if not os.path.isfile(name):
                fail(f"missing file {name}")
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the design: {error}")

    bench = os.path.join(arguments.out, "reset_x_tb.sv")
    testbench(bench)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files + [bench]) + "\n")

    log_path = os.path.join(arguments.out, "sim.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command.format(files=file_list, top="reset_x_tb")),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    log_text = open(log_path).read()
    for line in log_text.splitlines():
        if "reset_x" in line or "RESET X" in line:
            print(line)
    print(f"reset_x: simulation {time.time() - start:.0f} s, log in {log_path}")
    if result.returncode != 0 or "RESET X PASS" not in log_text:
        fail(f"vte_top (simulator exit {result.returncode})")
    print("reset_x: PASS vte_top")


if __name__ == "__main__":
    main()
