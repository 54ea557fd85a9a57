#!/usr/bin/env python3
"""Write a flush testbench for the stitched scan chains of one level.

The testbench holds scan_en high, shifts a pseudo-random stream into every
scan_in port and checks each scan_out port against the stream delayed by the
chain length. An SDFH scan flop stores the inverse of SI, so a chain of odd
length also inverts the stream.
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


def read_chains(path):
    """Chain lengths and clocks by scan port index, and the partition chains."""
    chains = {}
    blocks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains[int(words[1])] = (words[2], int(words[3]))
        elif words[0] == "block":
            blocks[int(words[1])] = (words[2], words[3], int(words[4]))
    return chains, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CLOCKS))
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=FILE",
                        help="scan_chains.txt of a partition, for chains that pass through the top")
    parser.add_argument("--netlist", action="append", default=[],
                        help="stitched netlist, read for cells that have no signal pins")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--output", required=True, help="testbench file to write")
    args = parser.parse_args()

    chains, blocks = read_chains(args.chains)
    block_chains = {}
    for entry in args.block_chains:
        master, path = entry.split("=", 1)
        block_chains[master] = read_chains(path)[0]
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
    physical = set()
    for path in args.netlist:
        physical.update(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(\s*\)\s*;", pathlib.Path(path).read_text(), re.M))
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
        if (cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (driven[chain][cycle - LENGTH[chain]] ^ LENGTH[chain][0])) begin
            errors++;
            if (errors <= 20) begin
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
      $error("SCAN FLUSH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule

{stubs}"""
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
