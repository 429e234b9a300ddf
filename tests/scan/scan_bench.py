#!/usr/bin/env python3
"""Scan shift testbench of one level, written from its netlist and chain lists."""

import argparse
import re
import sys

FLUSH_MARGIN = 8
PATTERN_EXTRA = 64
ID_BITS = 16


def read_ports(netlist, module):
    """Directions and widths of a module's ports in a flat netlist."""
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"scan_bench: module {module} not found in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def read_chains(path, offset):
    """Chains of a scan_chains.txt list: port bit, clock, edge and length."""
    chains = []
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            scan_in = re.fullmatch(r"scan_in\[(\d+)\]", fields["in"])
            scan_out = re.fullmatch(r"scan_out\[(\d+)\]", fields["out"])
            if not scan_in or not scan_out or scan_in.group(1) != scan_out.group(1):
                sys.exit(f"scan_bench: {path}: chain {words[1]} does not run from scan_in[i] to scan_out[i]")
            current = {"bit": int(scan_in.group(1)) + offset, "clock": fields["clock"], "edge": fields["edge"],
                       "length": int(fields["length"]), "members": 0, "source": path}
        elif words[0] == "end":
            if current["members"] != current["length"]:
                sys.exit(f"scan_bench: {path}: chain at bit {current['bit']} lists {current['members']} "
                         f"registers under a length of {current['length']}")
            chains.append(current)
            current = None
        elif current is not None:
            current["members"] += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench.")
    parser.add_argument("--netlist", required=True, help="netlist holding the level's module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="scan_chains.txt, optionally FILE:OFFSET to shift its port bits (partition chains seen from the top)")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    chains = []
    for spec in args.chains:
        path, _, offset = spec.partition(":")
        chains += read_chains(path, int(offset or 0))
    chains.sort(key=lambda chain: chain["bit"])
    bits = [chain["bit"] for chain in chains]
    if len(set(bits)) != len(bits):
        sys.exit("scan_bench: two chains share a scan port bit")
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            sys.exit(f"scan_bench: {args.module} has no port {name}")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width or max(bits) >= width:
        sys.exit(f"scan_bench: scan ports are {width} bits wide, chains reach bit {max(bits)}")
    longest = max(chain["length"] for chain in chains)

    # Port hook-up: every clock shifts, resets stay released, other inputs low
    connections = []
    clocks = []
    for name, (direction, port_width) in sorted(ports.items()):
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name.startswith("clk_"):
            value = "shift_clock"
            clocks.append(name)
        elif name.startswith("rst_") and name.endswith("_n"):
            value = "1'b1"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{name}({value})")

    lines = []
    lines.append("// Scan shift testbench, written by tests/scan/scan_bench.py")
    lines.append("")
    lines.append("`timescale 1ns / 1ps")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int WIDTH = {width};")
    lines.append(f"  localparam int LONGEST = {longest};")
    lines.append(f"  localparam int FLUSH = LONGEST + {FLUSH_MARGIN};")
    lines.append(f"  localparam int ID_BITS = {ID_BITS};")
    lines.append(f"  localparam int PATTERN = LONGEST + {PATTERN_EXTRA};")
    lines.append(f"  localparam real HALF_PERIOD = {args.period_ns / 2.0};")
    lines.append("")
    lines.append("  // Chains: port bit and listed length")
    lines.append(f"  int chain_bit [CHAINS] = '{{{', '.join(str(c['bit']) for c in chains)}}};")
    lines.append(f"  int chain_length [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    lines.append(f"  string chain_clock [CHAINS] = '{{{', '.join(chr(34) + c['clock'] + ' ' + c['edge'] + chr(34) for c in chains)}}};")
    lines.append("")
    lines.append("  reg shift_clock = 1'b0;")
    lines.append("  reg [WIDTH-1:0] scan_in = '0;")
    lines.append("  wire [WIDTH-1:0] scan_out;")
    lines.append("")
    lines.append(f"  // Clocks tied together: {' '.join(clocks)}")
    lines.append("  always #(HALF_PERIOD) shift_clock = ~shift_clock;")
    lines.append("")
    lines.append(f"  {args.module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append(TEMPLATE)
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"scan_bench: {len(chains)} chains, longest {longest}, clocks {' '.join(clocks)}, written to {args.out}")


# Stimulus and checks, common to every level.
# Steps are falling edges: the output is sampled, then the next input bit is applied,
# so a bit applied at step t appears at scan_out at step t + length.
TEMPLATE = r"""
  // Phases of the stimulus, in steps
  localparam int ONE_AT = FLUSH;
  localparam int ONES_FROM = ONE_AT + FLUSH;
  localparam int ZERO_AT = ONES_FROM + FLUSH;
  localparam int ID_FROM = ZERO_AT + FLUSH;
  localparam int PATTERN_FROM = ID_FROM + ID_BITS;
  localparam int TAIL_FROM = PATTERN_FROM + PATTERN;
  localparam int STEPS = TAIL_FROM + FLUSH;

  // Walking 1 in zeros, walking 0 in ones, the chain's number, then 0011 repeats shifted by the number
  function automatic logic stimulus(int chain, int step);
    if (step < 0) return 1'bx;
    if (step < ONES_FROM) return step == ONE_AT;
    if (step < ID_FROM) return step != ZERO_AT;
    if (step < PATTERN_FROM) return ((16'ha500 | chain) >> (step - ID_FROM)) & 1;
    if (step < TAIL_FROM) return ((step - PATTERN_FROM + chain) % 4) >= 2;
    return 1'b0;
  endfunction

  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int measured [CHAINS];
  int checked [CHAINS];
  int failures;

  initial begin
    logic value;
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      unknowns[c] = 0;
      measured[c] = -1;
      checked[c] = 0;
    end
    $display("scan: %0d chains, longest %0d, %0d shift cycles at %0.1f ns", CHAINS, LONGEST, STEPS, 2.0 * HALF_PERIOD);

    for (int step = 0; step < STEPS; step++) begin
      @(negedge shift_clock);
      if (step == ONE_AT) $display("scan: step %0d, walking 1", step);
      if (step == ZERO_AT) $display("scan: step %0d, walking 0", step);
      if (step == PATTERN_FROM) $display("scan: step %0d, 0011 pattern", step);

      // Sample every chain, then apply its next bit
      for (int c = 0; c < CHAINS; c++) begin
        value = scan_out[chain_bit[c]];
        if (measured[c] < 0 && step > ONE_AT && step < ONES_FROM && value === 1'b1) begin
          measured[c] = step - ONE_AT;
        end
        if (step >= chain_length[c]) begin
          expected = stimulus(c, step - chain_length[c]);
          checked[c]++;
          if (value !== 1'b0 && value !== 1'b1) begin
            unknowns[c]++;
          end
          if (value !== expected) begin
            if (mismatches[c] < 3) begin
              $display("scan: chain at scan_out[%0d], step %0d: read %b, expected %b", chain_bit[c], step, value, expected);
            end
            mismatches[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[chain_bit[c]] = stimulus(c, step);
      end
    end

    // Verdict per chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && measured[c] == chain_length[c]) begin
        $display("scan: PASS chain scan_in[%0d] to scan_out[%0d] on %s: listed %0d, measured %0d, %0d bits checked",
                 chain_bit[c], chain_bit[c], chain_clock[c], chain_length[c], measured[c], checked[c]);
      end else begin
        $display("scan: FAIL chain scan_in[%0d] to scan_out[%0d] on %s: listed %0d, measured %0d, %0d of %0d bits wrong, %0d unknown",
                 chain_bit[c], chain_bit[c], chain_clock[c], chain_length[c], measured[c], mismatches[c], checked[c], unknowns[c]);
        failures++;
      end
    end
    if (failures) begin
      $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end
"""

if __name__ == "__main__":
    main()
