#!/usr/bin/env python3
"""Write a flush testbench for the stitched scan chains of one level.

The testbench holds scan_en high, shifts a pseudo-random stream into every
scan_in port and checks each scan_out port against the stream delayed by the
chain length. An SDFH scan flop stores the inverse of SI, so a chain of odd
length also inverts the stream. The chain reports must come from the layout
runs that wrote the netlists, and their flops are matched against the netlists
before the testbench is written.
"""

import argparse
import pathlib
import re
import sys

CLOCKS = {
    "hes_lane": ["clk"],
    "hes_policy": ["clk"],
    "guayas_hes": ["clk", "hclk"],
}


def read_text(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"scan_flush: no file {path}")
    return pathlib.Path(path).read_text()


def read_chains(path):
    """Chain lengths and clocks by scan port index, the partition chains and the flops."""
    chains = {}
    blocks = {}
    flops = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains[int(words[1])] = (words[2], int(words[3]))
        elif words[0] == "block":
            blocks[int(words[1])] = (words[2], words[3], int(words[4]))
        else:
            flops.add(words[2].replace("\\", ""))
    return chains, blocks, flops


def read_netlists(paths):
    """Scan flops by module, and the masters that have no signal pins."""
    scan_flops = {}
    physical = set()
    for path in paths:
        text = read_text(path)
        physical.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(\s*\)\s*;", text, re.M))
        for module, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
            flops = scan_flops.setdefault(module, set())
            for statement in body.split(";"):
                if ".SI(" in statement:
                    flops.add(statement.split()[1].lstrip("\\"))
    return scan_flops, physical


def match_flops(report, module, listed, scan_flops):
    """Stop when a chain report and the netlist of its module hold different scan flops."""
    if module not in scan_flops:
        sys.exit(f"scan_flush: no netlist of {module} given for {report}")
    present = scan_flops[module]
    if listed != present:
        unlisted = sorted(present - listed)
        absent = sorted(listed - present)
        example = (unlisted or absent)[0]
        sys.exit(f"scan_flush: {report} lists {len(listed)} scan flops and {module} has {len(present)} "
                 f"({len(unlisted)} not in the report, {len(absent)} not in the netlist, such as {example}); "
                 "the report must come from the layout run that wrote the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE",
                        help="scan_chains.txt of a partition, for chains that pass through the top")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of the level or of a partition, stitched or routed")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--output", required=True, help="testbench file to write")
    args = parser.parse_args()

    scan_flops, physical = read_netlists(args.netlist)
    chains, blocks, flops = read_chains(args.chains)
    match_flops(args.chains, args.level, flops, scan_flops)
    block_chains = {}
    for entry in args.block_chains:
        master, path = entry.split("=", 1)
        block_chains[master], _, block_flops = read_chains(path)
        match_flops(path, master, block_flops, scan_flops)
    for index, (instance, master, inner) in blocks.items():
        if master not in block_chains:
            sys.exit(f"scan_flush: chain {index} passes through {instance}; give --block-chains {master}=FILE")
        chains[index] = block_chains[master][inner]

    count = max(chains) + 1
    missing = sorted(set(range(count)) - set(chains))
    if missing:
        sys.exit(f"scan_flush: no chain on scan ports {missing}")

    clocks = CLOCKS[args.level]
    lengths = [chains[index][1] for index in range(count)]
    cycles = max(lengths) + args.extra
    length_list = ", ".join(str(length) for length in lengths)
    clock_ports = "".join(f"    .{clock}({clock}),\n" for clock in clocks)
    clock_decls = "".join(f"  logic {clock} = 1'b0;\n" for clock in clocks)
    clock_edges = "".join(f"    {clock} = ~{clock};\n" for clock in clocks)
    for index in range(count):
        if chains[index][0] not in clocks:
            sys.exit(f"scan_flush: chain {index} shifts on {chains[index][0]}, which {args.level} lacks")

    # Taps, end caps and fillers have no signal pins and no simulation model.
    stubs = "".join(f"module {name};\nendmodule\n\n" for name in sorted(physical))

    text = f"""// Scan flush of {args.level}, written by flow/scan/scan_flush.py from its chain report
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};

{clock_decls}  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic driven [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int errors = 0;
  int chain_errors [CHAINS] = '{{default: 0}};
  int known_from [CHAINS] = '{{default: 0}};

  {args.level} dut (
{clock_ports}    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift together at 100 MHz, and no chain mixes them.
  always begin
    #5;
{clock_edges}  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + 32'h9e3779b9 * chain;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge {clocks[0]});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known_from[chain] == 0 && !$isunknown(scan_out[chain])) begin
          known_from[chain] = cycle + 1;
        end
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (driven[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0])) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= 10) begin
              $error("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain],
                     driven[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0]);
            end
          end
        end
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        driven[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains of %s, %0d cycles", CHAINS, "{args.level}", CYCLES);
    end else begin
      // All flops start unknown and scan_in is 0 before the first edge, so a
      // good chain of L flops drives a known scan_out from clock L on.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_errors[chain] > 0 && known_from[chain] > 0) begin
          $display("SCAN FLUSH chain %0d: %0d mismatches, %0d flops in the report, scan_out known from clock %0d",
                   chain, chain_errors[chain], LENGTH[chain], known_from[chain]);
        end else if (chain_errors[chain] > 0) begin
          $display("SCAN FLUSH chain %0d: %0d mismatches, %0d flops in the report, scan_out never known",
                   chain, chain_errors[chain], LENGTH[chain]);
        end
      end
      $error("SCAN FLUSH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule

{stubs}"""
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
