#!/usr/bin/env python3
# Scan shift bench and cell models
import argparse
import re
import sys
from pathlib import Path

# Shift this many clocks past the longest chain in each half of the pattern
MARGIN = 64

# Write the sequential cells by hand. The Liberty reader leaves out the
# clock gate and turns the test_cell group of a scan flop into a second register.
FLOP_MODEL = """module {name} (
  input  CLK,
  input  D,
  input  RESET_B,{scan_ports}
  output reg Q{inverted_port}
);

  // Clear on RESET_B, else load the selected input
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= {next_state};
{inverted_output}
endmodule
"""

LATCH_MODEL = """module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output reg Q
);

  // Pass D while GATE_N is low
  always @(D or GATE_N or RESET_B)
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;

endmodule
"""


def flop_model(name, scan, inverted):
    return FLOP_MODEL.format(
        name=name,
        scan_ports="\n  input  SCD,\n  input  SCE," if scan else "",
        inverted_port=",\n  output Q_N" if inverted else "",
        next_state="SCE ? SCD : D" if scan else "D",
        inverted_output="\n  assign Q_N = ~Q;\n" if inverted else "")


def write_cells(args):
    modules = re.finditer(r"^module\s+([^\s(]+).*?^endmodule\s*$",
                          Path(args.liberty_models).read_text(), re.S | re.M)

    # Keep the combinational cells of the Liberty
    kept = []
    dropped = []
    for module in modules:
        if re.search(r"\balways\b|\breg\b", module.group(0)):
            dropped.append(module.group(1))
        else:
            kept.append(module.group(0))
    if not kept:
        sys.exit(f"scan shift: no cell in {args.liberty_models}")

    # Add the flops and the lockup latch
    hand = []
    for size in (1, 2):
        hand.append(flop_model(f"sg13g2_sdfrbpq_{size}", True, False))
        hand.append(flop_model(f"sg13g2_sdfrbp_{size}", True, True))
        hand.append(flop_model(f"sg13g2_dfrbpq_{size}", False, False))
        hand.append(flop_model(f"sg13g2_dfrbp_{size}", False, True))
    hand.append(LATCH_MODEL)

    with open(args.out, "w") as out:
        out.write("// Cell models for the scan shift bench\n")
        out.write("\n".join(kept + hand))
    print(f"scan shift: {len(kept)} combinational cells from the Liberty, "
          f"{len(hand)} sequential cells by hand, {len(dropped)} Liberty sequential cells left out")


def read_ports(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not module:
        sys.exit(f"scan shift: no module in {netlist}")
    header_end = text.find(");", module.end())
    body = text[header_end:]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    return module.group(1), ports, text


def read_chains(report):
    # Add up the parts of each chain, one for each clock
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+) (\S+) (\d+)$", line)
        if match:
            bit = int(match.group(1))
            lengths[bit] = lengths.get(bit, 0) + int(match.group(3))
    if not lengths:
        sys.exit(f"scan shift: no chains in {report}")
    return lengths


def report_flops(report):
    return {line.strip().replace("\\", "") for line in Path(report).read_text().splitlines()
            if line.startswith("  ")}


def netlist_flops(text):
    return {name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_sdf\w*\s+(\S+)\s*\(", text, re.M)}


def compare_flops(netlist, text, report):
    in_netlist = netlist_flops(text)
    in_report = report_flops(report)
    if in_netlist != in_report:
        sys.exit(f"scan shift: {netlist} and {report} disagree, {len(in_report - in_netlist)} flops "
                 f"only in the report, {len(in_netlist - in_report)} only in the netlist")
    print(f"scan shift: {len(in_netlist)} scan flops in {netlist}, each on a chain of the report")


def cell_types(text):
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?\S+\s*\(\.", text, re.M))


def write_bench(args):
    module, ports, text = read_ports(args.netlist)
    widths = {name: width for direction, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        sys.exit(f"scan shift: {module} has no scan_in or scan_out port")
    chains = widths["scan_in"]

    # Take the expected lengths from the stitching reports, which must list
    # the same flops as the netlists
    expected = read_chains(args.report)
    compare_flops(args.netlist, text, args.report)

    # Give partition c the top's bits 4c to 4c+3, or as many as it has chains
    if args.partition:
        partition, _, partition_text = read_ports(args.partition)
        inner = read_chains(args.partition_report)
        compare_flops(args.partition, partition_text, args.partition_report)
        instances = len(re.findall(rf"^\s*{partition}\s+\S+\s*\(", text, re.M))
        print(f"scan shift: {instances} instances of {partition}, {len(inner)} chains each")
        for index in range(instances):
            for bit, length in inner.items():
                top_bit = index * len(inner) + bit
                if top_bit in expected:
                    sys.exit(f"scan shift: chain {top_bit} is both the top's and {partition}'s")
                expected[top_bit] = length
    if sorted(expected) != list(range(chains)):
        sys.exit(f"scan shift: the reports give chains {sorted(expected)}, the netlist has scan_in[{chains - 1}:0]")

    # Check that every cell has a model
    known = set()
    for models in args.models:
        known |= set(re.findall(r"^\s*module\s+([^\s(#]+)", Path(models).read_text(), re.M))
    used = cell_types(text)
    if args.partition:
        known.add(partition)
        used |= cell_types(partition_text)
    missing = sorted(used - known)
    if missing:
        sys.exit(f"scan shift: no model for {' '.join(missing)}")

    # Connect the ports: clocks, resets and test pins by name, all other inputs low
    clocks = [name for name in ("clk", "axil_clk") if name in widths]
    held_high = [name for name in ("rst_n", "rst_clear_n", "axil_rst_n", "test_mode", "scan_en") if name in widths]
    connections = []
    for direction, name, width in ports:
        if name in clocks or name in held_high or name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")

    longest = max(expected.values())
    half = longest + MARGIN
    lengths = ", ".join(str(expected[bit]) for bit in range(chains))
    port_list = ",\n".join(connections)
    declarations = "\n".join(f"  logic {name} = 1'b1;" for name in clocks + held_high)
    clock_lines = "\n".join(f"  always #25 {name} = ~{name};" for name in clocks)

    bench = f"""// Scan shift bench of {module}
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int MARGIN = {MARGIN};
  localparam int HALF = {half};
  localparam int CYCLES = 2 * HALF;
  localparam int EXPECTED [CHAINS] = '{{{lengths}}};

{declarations}
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  {module} dut (
{port_list}
  );

  // Run the clocks in phase at 50 ns, starting high
{clock_lines}

  // Count the bits of a chain that differ from the pattern delayed by a length
  function automatic int wrong_bits(int chain, int length, int limit);
    int count = 0;
    for (int cycle = length; cycle < CYCLES && count < limit; cycle++) begin
      if (observed[cycle][chain] != driven[cycle - length][chain]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    logic [31:0] state;
    int seed;
    int measured;
    int wrong;
    int passed;
    int failed;

    // Fill each chain's pattern from its own LFSR, then its complement
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (seed + 1) ^ 32'h85ebca6b * (chain + 1);
      if (state == 0) begin
        state = 32'h1;
      end
      for (int cycle = 0; cycle < HALF; cycle++) begin
        driven[cycle][chain] = state[0];
        driven[cycle + HALF][chain] = !state[0];
        state = (state >> 1) ^ (state[0] ? 32'h80200003 : 32'h0);
      end
    end
    $display("scan shift: {module}, %0d chains, %0d clocks, seed %0d", CHAINS, CYCLES, seed);

    // Shift: sample scan_out and drive scan_in on each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = driven[cycle];
      if (cycle % 256 == 0) begin
        $display("scan shift: clock %0d of %0d", cycle, CYCLES);
      end
    end

    // Measure each chain as the shortest delay with no wrong bit
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int length = 0; length <= CYCLES - MARGIN; length++) begin
        if (wrong_bits(chain, length, 1) == 0) begin
          measured = length;
          break;
        end
      end
      if (measured == EXPECTED[chain]) begin
        passed++;
        $display("scan shift: chain %0d length %0d expected %0d pass", chain, measured, EXPECTED[chain]);
      end else begin
        failed++;
        wrong = wrong_bits(chain, EXPECTED[chain], CYCLES);
        if (measured < 0) begin
          $display("scan shift: chain %0d length none expected %0d FAIL, %0d of %0d bits wrong at %0d",
                   chain, EXPECTED[chain], wrong, CYCLES - EXPECTED[chain], EXPECTED[chain]);
        end else begin
          $display("scan shift: chain %0d length %0d expected %0d FAIL, %0d of %0d bits wrong at %0d",
                   chain, measured, EXPECTED[chain], wrong, CYCLES - EXPECTED[chain], EXPECTED[chain]);
        end
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
"""
    Path(args.out).write_text(bench)
    print(f"scan shift: bench for {module} with {chains} chains of {min(expected.values())} "
          f"to {longest} flops, {2 * half} clocks")


def main():
    parser = argparse.ArgumentParser(description="Scan shift bench and cell models")
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="cell models from the Liberty reader's output")
    cells.add_argument("--liberty-models", required=True)
    cells.add_argument("--out", required=True)

    bench = commands.add_parser("bench", help="testbench for one netlist")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--report", required=True, help="stitching report of the netlist's level")
    bench.add_argument("--partition", help="netlist of the partition that the top instantiates")
    bench.add_argument("--partition-report", help="stitching report of the partition")
    bench.add_argument("--models", nargs="+", required=True, help="Verilog files of the cells and macros")
    bench.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "cells":
        write_cells(args)
    else:
        write_bench(args)


if __name__ == "__main__":
    main()
