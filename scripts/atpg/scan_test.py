#!/usr/bin/env python3
"""usage: scan_test.py CHAINS_JSON ATPG_DIR OUT_DIR [--count N] [--flip K]"""

import argparse
import json
import os
import sys


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("atpg")
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--flip", type=int)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        design = json.load(handle)
    inputs = read_lines(os.path.join(arguments.atpg, "pattern_inputs.txt"))
    outputs = read_lines(os.path.join(arguments.atpg, "pattern_outputs.txt"))
    stimuli = read_lines(os.path.join(arguments.atpg, "patterns.txt"))
    responses = read_lines(os.path.join(arguments.atpg, "responses.txt"))
    if len(stimuli) != len(responses):
        fail("patterns and responses differ in count")
    count = min(arguments.count, len(stimuli))
    if count == 0:
        fail("no patterns")

    primary_inputs = design["inputs"]
    primary_outputs = design["outputs"]
    if inputs[:len(primary_inputs)] != primary_inputs or outputs[:len(primary_outputs)] != primary_outputs:
        fail("pattern files do not match the test model")
    state_index = {name: k for k, name in enumerate(inputs)}
    capture_index = {name: k for k, name in enumerate(outputs)}

    chains = design["chains"]
    length = max(len(chain["flops"]) for chain in chains)
    cycles = (count + 1) * length
    shift_in = [[0] * len(chains) for _ in range(cycles)]
    shift_expect = [[0] * len(chains) for _ in range(cycles)]
    shift_mask = [[0] * len(chains) for _ in range(cycles)]

    for k, chain in enumerate(chains):
        flops = chain["flops"]
        size = len(flops)
        hop = [f["path_parity"] ^ f["shift_parity"] for f in flops]
        invert = [f["output_inverts"] for f in flops]

        # inversion from scan_in to the state of each flip-flop
        load_parity = []
        running = 0
        for i in range(size):
            running ^= hop[i]
            load_parity.append(running)
            running ^= invert[i]

        # inversion from the state of each flip-flop to scan_out
        unload_parity = [0] * size
        running = chain["out_parity"]
        for i in reversed(range(size)):
            running ^= invert[i]
            unload_parity[i] = running
            running ^= hop[i]

        for p in range(count + 1):
            base = p * length
            if p < count:
                for i, flop in enumerate(flops):
                    if flop.get("virtual"):
                        continue
                    state = int(stimuli[p][state_index[flop["name"]]])
                    shift_in[base + length - 1 - i][k] = state ^ load_parity[i]
            if p > 0:
                for u in range(size):
                    m = size - 1 - u
                    if flops[m].get("virtual"):
                        continue
                    value = responses[p - 1][capture_index[flops[m]["name"]]]
                    if value in "01":
                        shift_expect[base + u][k] = int(value) ^ unload_parity[m]
                        shift_mask[base + u][k] = 1

    compared = 0
    flipped = None
    if arguments.flip is not None:
        for t in range(cycles):
            for k in range(len(chains)):
                if shift_mask[t][k]:
                    if compared == arguments.flip:
                        shift_expect[t][k] ^= 1
                        flipped = (t, k)
                    compared += 1
        if flipped is None:
            fail(f"fewer than {arguments.flip + 1} compared bits")
        print(f"flipped expected bit: cycle {flipped[0]}, chain {flipped[1]}")

    os.makedirs(arguments.out, exist_ok=True)

    def write_memory(name, rows):
        with open(os.path.join(arguments.out, name), "w") as handle:
            for row in rows:
                handle.write("".join(str(b) for b in reversed(row)) + "\n")

    write_memory("shift_in.mem", shift_in)
    write_memory("shift_expect.mem", shift_expect)
    write_memory("shift_mask.mem", shift_mask)
    pi_rows = [[int(stimuli[p][j]) for j in range(len(primary_inputs))] for p in range(count)]
    po_rows = [[int(responses[p][j] == "1") for j in range(len(primary_outputs))] for p in range(count)]
    po_mask = [[int(responses[p][j] in "01") for j in range(len(primary_outputs))] for p in range(count)]
    write_memory("pi.mem", pi_rows)
    write_memory("po_expect.mem", po_rows)
    write_memory("po_mask.mem", po_mask)

    # testbench
    pi_position = {name: j for j, name in enumerate(primary_inputs)}
    po_position = {name: j for j, name in enumerate(primary_outputs)}
    declarations = []
    assignments = []
    connections = []
    for port in design["ports"]:
        name = port["name"]
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
            continue
        if port["range"]:
            high, low = port["range"]
            bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            declarations.append(f"  wire [{high}:{low}] {name};")
        else:
            bits = [name]
            declarations.append(f"  wire {name};")
        for bit in bits:
            target = bit if port["range"] else name
            if port["direction"] == "input":
                source = f"stimulus[{pi_position[bit]}]" if bit in pi_position else "1'b0"
                assignments.append(f"  assign {target} = {source};")
            elif bit in po_position:
                assignments.append(f"  assign response[{po_position[bit]}] = {target};")
        connections.append(f"    .{name}({name})")

    testbench = f"""`timescale 1ns/1ps

module atpg_tb;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH = {length};
  localparam int PATTERNS = {count};
  localparam int INPUTS = {len(primary_inputs)};
  localparam int OUTPUTS = {len(primary_outputs)};

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] stimulus;
  wire [OUTPUTS-1:0] response;

  logic [CHAINS-1:0] shift_in [(PATTERNS+1)*LENGTH];
  logic [CHAINS-1:0] shift_expect [(PATTERNS+1)*LENGTH];
  logic [CHAINS-1:0] shift_mask [(PATTERNS+1)*LENGTH];
  logic [INPUTS-1:0] pi_value [PATTERNS];
  logic [OUTPUTS-1:0] po_expect [PATTERNS];
  logic [OUTPUTS-1:0] po_mask [PATTERNS];

  always #5 clk = ~clk;

{chr(10).join(declarations)}
{chr(10).join(assignments)}

  {design["module"]} dut (
{("," + chr(10)).join(connections)}
  );

  int errors = 0;
  bit stop_on_error;
  int scan_bits = 0;
  int output_bits = 0;

  initial begin
    $readmemb("shift_in.mem", shift_in);
    $readmemb("shift_expect.mem", shift_expect);
    $readmemb("shift_mask.mem", shift_mask);
    $readmemb("pi.mem", pi_value);
    $readmemb("po_expect.mem", po_expect);
    $readmemb("po_mask.mem", po_mask);
    stimulus = pi_value[0];
    stop_on_error = $test$plusargs("stop_on_error");

    for (int p = 0; p <= PATTERNS && !(stop_on_error && errors > 0); p++) begin
      for (int t = 0; t < LENGTH; t++) begin
        @(negedge clk);
        scan_en = 1'b1;
        scan_in = shift_in[p*LENGTH+t];
        #4;
        scan_bits += $countones(shift_mask[p*LENGTH+t]);
        if (((scan_out ^ shift_expect[p*LENGTH+t]) & shift_mask[p*LENGTH+t]) !== '0) begin
          errors++;
          if (errors <= 10)
            $display("FAIL pattern %0d unload cycle %0d (cycle %0d): scan_out %b, expected %b under mask %b", p - 1, t,
                     p*LENGTH+t, scan_out, shift_expect[p*LENGTH+t], shift_mask[p*LENGTH+t]);
          if (stop_on_error) break;
        end
      end
      if (p < PATTERNS && !(stop_on_error && errors > 0)) begin
        @(negedge clk);
        scan_en = 1'b0;
        stimulus = pi_value[p];
        #4;
        output_bits += $countones(po_mask[p]);
        if (((response ^ po_expect[p]) & po_mask[p]) !== '0) begin
          errors++;
          if (errors <= 10) $display("FAIL pattern %0d: primary outputs differ before capture", p);
        end
      end
    end

    if (errors == 0)
      $display("ok   %0d patterns: %0d scan-out bits and %0d output bits as expected", PATTERNS, scan_bits, output_bits);
    else
      $display("FAIL %0d mismatches in %0d patterns", errors, PATTERNS);
    $finish;
  end

endmodule
"""
    with open(os.path.join(arguments.out, "atpg_tb.sv"), "w") as handle:
        handle.write(testbench)
    print(f"testbench: {count} patterns, {len(chains)} chains of up to {length}, {cycles + count} cycles")


if __name__ == "__main__":
    main()
