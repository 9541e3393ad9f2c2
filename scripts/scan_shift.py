#!/usr/bin/env python3
"""Scan shift testbench for a layout netlist with stitched chains."""

import argparse
import csv
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40
ORDER_CHECKS = 8


def read_chains(path):
    chains = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            chains.setdefault(int(row["chain"]), []).append(name)
    return [chains[index] for index in sorted(chains)]


def flow_lengths(log):
    if not log or not Path(log).exists():
        return None
    for line in open(log):
        match = re.match(r"scan: \d+ chains, lengths ([\d ]+)", line)
        if match:
            return [int(word) for word in match.group(1).split()]
    return None


def read_ports(text):
    header_end = text.index(";")
    body = text[header_end:]
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return ports


def instance_names(text):
    return set(re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s+\\?(\S+)", text, re.M))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def bench(args):
    chains = read_chains(args.chains)
    lengths = [len(chain) for chain in chains]
    recorded = flow_lengths(args.flow_log)
    if recorded is None:
        sys.exit("no chain lengths in the layout log to compare with: the check cannot run")
    if recorded != lengths:
        sys.exit(f"chain lengths {lengths} differ from the layout log's {recorded}")

    text = open(args.netlist).read()
    flops = instance_names(text)
    missing = [name for chain in chains for name in chain if name not in flops]
    if missing:
        sys.exit(f"{len(missing)} chain flops are not scan flops of the netlist, such as {missing[0]}")
    ports = read_ports(text)
    names = {name for _, _, name in ports}
    for needed in ("clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
        if needed not in names:
            sys.exit(f"netlist has no port {needed}")

    count = len(chains)
    longest = max(lengths)
    cycles = 2 * longest + ORDER_CHECKS
    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        emit(f"  {kind} {width + ' ' if width else ''}{name};")
    emit("")
    emit(f"  localparam int CHAINS = {count};")
    emit(f"  localparam int CYCLES = {cycles};")
    emit(f"  localparam int LONGEST = {longest};")
    emit(f"  localparam int ORDER_CHECKS = {ORDER_CHECKS};")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    emit("")
    emit("  bit stream [CHAINS][CYCLES];")
    emit("  int errors [CHAINS];")
    emit("  int checked [CHAINS];")
    emit("  int order_errors;")
    emit("  logic shift_clock;")
    emit("")
    emit("  road_finder dut (")
    emit(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    emit("  );")
    emit("")
    emit("  assign clk = shift_clock;")
    emit("  assign axi_clk = shift_clock;")
    emit("")
    special = {"clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "test_mode", "scan_in"}
    quiet = "\n".join(f"    {name} = '0;" for direction, _, name in ports
                       if direction == "input" and name not in special)
    emit(BENCH_BODY.replace("@QUIET_INPUTS@", quiet))
    emit("  task automatic check_order(input int cycle);")
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain):
            emit(f"    check_flop({index}, {position}, cycle, dut.{escaped(name)}.Q);")
    emit("  endtask")
    emit("")
    emit("endmodule")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"scan bench: {count} chains, lengths {' '.join(map(str, lengths))}, {cycles} shift cycles")


BENCH_BODY = """\
  // Streams
  // Each chain gets its own pseudo-random stream. A periodic pattern such as
  // 0011 would miss a length error of a multiple of its period, and two
  // swapped flops that far apart.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hace1 ^ (16'h1f3b * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hb400 : 16'h0000);
      end
    end
  end

  function automatic void check_flop(int chain, int position, int cycle, logic value);
    logic expected = stream[chain][cycle - 1 - position];
    if (value !== expected) begin
      if (order_errors < 10)
        $display("chain %0d position %0d after %0d shifts: %b, expected %b",
                 chain, position, cycle, value, expected);
      order_errors++;
    end
  endfunction

  // Shift
  // Cycle n is checked 10 ns into its period, after n rising edges; scan_in
  // changes on the falling edge before the edge that takes it.
  initial begin
    shift_clock = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    order_errors = 0;
@QUIET_INPUTS@
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== stream[chain][cycle - LENGTH[chain]]) begin
            if (errors[chain] < 5)
              $display("scan_out[%0d] after %0d shifts: %b, expected %b",
                       chain, cycle, scan_out[chain], stream[chain][cycle - LENGTH[chain]]);
            errors[chain]++;
          end
        end
      end
      if (cycle >= LONGEST && cycle < LONGEST + ORDER_CHECKS)
        check_order(cycle);
      #10 shift_clock = 1'b1;
      #10 shift_clock = 1'b0;
      if (cycle + 1 < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = stream[chain][cycle + 1];
      #10;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d  length %4d  bits checked %5d  errors %0d",
               chain, LENGTH[chain], checked[chain], errors[chain]);
    $display("flop order: %0d errors in %0d shift cycles", order_errors, ORDER_CHECKS);
    if (errors.sum() == 0 && order_errors == 0 && checked.sum() > 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end
"""


def swap(args):
    chains = read_chains(args.chains)
    chain = chains[args.chain]
    first, second = sorted(args.positions)
    if second - first < 2 or second + 1 >= len(chain):
        sys.exit("positions must be apart by two or more, and not the chain's last")
    text = open(args.netlist).read()

    def scd_of(name):
        pattern = re.compile(r"(\\%s\s+\((?:[^;])*?\.SCD\()([^)]*\s?)(\))" % re.escape(name))
        match = pattern.search(text)
        if not match:
            sys.exit(f"no SCD pin of {name}")
        return match

    # Flop p takes the link into q and the other way round, and so do the flops after them
    names = [chain[first], chain[first + 1], chain[second], chain[second + 1]]
    nets = [scd_of(name).group(2) for name in names]
    wanted = [nets[2], nets[3], nets[0], nets[1]]
    for name, net in zip(names, wanted):
        match = scd_of(name)
        text = text[:match.start(2)] + net + text[match.end(2):]
    Path(args.out).write_text(text)
    print(f"chain {args.chain}: flops {first} and {second} swapped in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench", help="write the testbench")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True, help="chain table of scan_chains.tcl")
    make.add_argument("--flow-log", help="placement log with the chain lengths")
    make.add_argument("--out", required=True)
    fault = commands.add_parser("swap", help="copy the netlist with two flops of a chain swapped")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--chains", required=True)
    fault.add_argument("--chain", type=int, default=0)
    fault.add_argument("--positions", type=int, nargs=2, required=True)
    fault.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
    else:
        swap(args)


if __name__ == "__main__":
    main()
