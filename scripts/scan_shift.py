import argparse
import random
import re
import sys
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(2)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"^module\s+carrier_recovery\s*\((.*?)^endmodule", text, re.S | re.M)
    if not top:
        fail(f"no module carrier_recovery in {path}")
    body = top.group(1)
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[plain(name)] = (master, connections)
    aliases = {}
    for lhs, rhs in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        aliases[plain(lhs)] = plain(rhs)
    return cells, aliases


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path} line {number} is not '<chain> <position> <instance>': {line}")
        chains.setdefault(int(fields[0]), {})[int(fields[1])] = plain(fields[2])
    return chains


def cell_library(platform, masters, out):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = Path(platform) / "verilog" / "stdcell" / name
        if not path.exists():
            fail(f"{path} not found")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for master in sorted(masters):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base not in modules:
            fail(f"no cell model for {master} in {platform}/verilog/stdcell")
        text = modules[base].replace(f"module {base}", f"module {master}", 1)
        # timing checks and their helper gates are left out, which halves the events per cycle
        text = re.sub(r"\n\s*// Timing.*?(?=\nendmodule)", "\n", text, flags=re.S)
        text = re.sub(r"^\s*wire delayed_\w+(, delayed_\w+)*;\n", "", text, flags=re.M)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        # the flip-flops get a clock-to-output delay, so that a zero-delay clock tree cannot race the chain
        if "altos_dff" in text:
            text = re.sub(r"^(\s*)(buf|not)\s*\((QN?),", r"\1\2 #0.05 (\3,", text, flags=re.M)
        lines.append(text)
    Path(out).write_text("\n".join(lines) + "\n")


def trace(net, cells_by_output, aliases, stop):
    inversions = 0
    seen = set()
    while net not in stop and net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
        elif net in cells_by_output:
            master, source = cells_by_output[net]
            if INVERTER.match(master):
                inversions += 1
            net = source
        else:
            break
    return net, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells, aliases = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if not cells:
        fail(f"no cells in {args.netlist}")
    if sorted(chains) != list(range(8)):
        fail(f"chains {sorted(chains)} in {args.chains}, expected 0 to 7")

    # map against netlist
    mapped = set()
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"chain {chain} positions are not 0 to {len(positions) - 1}")
        for name in positions.values():
            if name not in cells:
                fail(f"chain {chain}: {name} is not in the netlist")
            if not SCAN_FLOP.match(cells[name][0]):
                fail(f"chain {chain}: {name} is a {cells[name][0]}, not a scan flip-flop")
            if name in mapped:
                fail(f"{name} is listed twice")
            mapped.add(name)
    unmapped = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and name not in mapped]
    if unmapped:
        fail(f"{len(unmapped)} scan flip-flops are on no chain, for example {unmapped[0]}")

    # polarity of every link, through the buffers and inverters that repair may have added
    cells_by_output = {}
    for name, (master, pins) in cells.items():
        if (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins and "A" in pins:
            cells_by_output[pins["Y"]] = (master, pins["A"])
    flop_outputs = {pins.get("QN"): name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    stop = set(flop_outputs) | {f"scan_in[{chain}]" for chain in range(8)}
    polarity = {}
    out_polarity = {}
    notes = 0
    for chain, positions in chains.items():
        inverted = 0
        for position in range(len(positions)):
            name = positions[position]
            expected = f"scan_in[{chain}]" if position == 0 else cells[positions[position - 1]][1].get("QN")
            source, inversions = trace(cells[name][1].get("SI", ""), cells_by_output, aliases, stop)
            if source != expected:
                notes += 1
                if notes <= 10:
                    print(f"note: chain {chain} position {position} {name}: SI traces to "
                          f"{flop_outputs.get(source, source)}, not to the previous stage")
                inversions = 0
            inverted += 1 + inversions
            polarity[name] = inverted % 2
        last = cells[positions[len(positions) - 1]][1].get("QN")
        port = f"scan_out[{chain}]"
        source, inversions = trace(port, cells_by_output, aliases, stop)
        if source != last:
            notes += 1
            print(f"note: chain {chain}: scan_out traces to {flop_outputs.get(source, source)}, not to the last stage")
            inversions = 0
        out_polarity[chain] = (inverted + inversions) % 2

    # pattern and expected values
    lengths = {chain: len(positions) for chain, positions in chains.items()}
    longest = max(lengths.values())
    cycles = 2 * longest + 1
    generator = random.Random(args.seed)
    # each bit flips with a chance of one in four, which keeps the logic behind the chains quieter
    pattern = []
    for chain in range(8):
        bits = [generator.randint(0, 1)]
        for _ in range(cycles - 1):
            bits.append(bits[-1] ^ (generator.random() < 0.25))
        pattern.append(bits)
    with open(out / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            handle.write(f"{sum(pattern[chain][cycle] << chain for chain in range(8)):02x}\n")
    with open(out / "expect.hex", "w") as handle:
        for cycle in range(cycles):
            value = 0
            mask = 0
            for chain in range(8):
                if cycle >= lengths[chain]:
                    mask |= 1 << chain
                    value |= (pattern[chain][cycle - lengths[chain]] ^ out_polarity[chain]) << chain
            handle.write(f"{mask:02x}{value:02x}\n")

    # testbench
    checks = []
    for chain, positions in chains.items():
        for position, name in positions.items():
            bit = pattern[chain][longest - 1 - position] ^ polarity[name]
            label = name.replace("\\", "\\\\").replace('"', '\\"')
            checks.append(f"    check_flop(dut.{escaped(name)}.QN, 1'b{bit}, {chain}, {position}, \"{label}\");")
    lengths_text = ", ".join(f"{lengths[chain]}" for chain in range(8))
    bench = TEMPLATE.format(
        cycles=cycles,
        longest=longest,
        lengths="\n".join(f"    lengths[{chain}] = {lengths[chain]};" for chain in range(8)),
        pattern=(out / "pattern.hex").resolve(),
        expect=(out / "expect.hex").resolve(),
        checks="\n".join(checks),
    )
    (out / "scan_shift_tb.v").write_text(bench)
    cell_library(args.platform, {master for master, _ in cells.values() if master != "fakeram_256x128"}, out / "cells.v")
    print(f"scan: {len(mapped)} flip-flops in 8 chains of {lengths_text}, {cycles} shift cycles, {notes} links not traced")


TEMPLATE = """`timescale 1ns/1ps

module scan_shift_tb;

  reg clk_core = 1'b0;
  reg scan_en = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire m_axis_tvalid;
  wire [19:0] m_axis_tdata;
  wire [10:0] m_axis_tuser;

  carrier_recovery dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(20'd0),
    .s_axis_tuser(9'd0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift at 100 MHz
  always #5 clk_core = ~clk_core;

  reg [7:0] pattern [0:{cycles} - 1];
  reg [15:0] expected_out [0:{cycles} - 1];
  integer lengths [0:7];
  integer state_errors [0:7];
  integer out_errors [0:7];
  integer out_checked [0:7];
  integer cycle;
  integer chain;
  integer failed;

  task check_flop(input value, input expected, input integer chain, input integer position, input [8*200-1:0] name);
    if (value !== expected) begin
      state_errors[chain] = state_errors[chain] + 1;
      if (state_errors[chain] <= 3)
        $display("chain %0d position %0d %0s: QN %b, expected %b", chain, position, name, value, expected);
    end
  endtask

  initial begin
    $readmemh("{pattern}", pattern);
    $readmemh("{expect}", expected_out);
{lengths}
    for (chain = 0; chain < 8; chain = chain + 1) begin
      state_errors[chain] = 0;
      out_errors[chain] = 0;
      out_checked[chain] = 0;
    end

    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk_core);

      // every flip-flop once the longest chain is full
      if (cycle == {longest})
        check_state;

      for (chain = 0; chain < 8; chain = chain + 1)
        if (expected_out[cycle][8 + chain]) begin
          out_checked[chain] = out_checked[chain] + 1;
          if (scan_out[chain] !== expected_out[cycle][chain]) begin
            out_errors[chain] = out_errors[chain] + 1;
            if (out_errors[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected_out[cycle][chain]);
          end
        end
      scan_in = pattern[cycle];
    end

    failed = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("chain %0d: %0d flip-flops, %0d state errors, %0d of %0d scan_out bits wrong",
               chain, lengths[chain], state_errors[chain], out_errors[chain], out_checked[chain]);
      if (state_errors[chain] || out_errors[chain] || out_checked[chain] == 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  task check_state;
  begin
{checks}
  end
  endtask

endmodule
"""

if __name__ == "__main__":
    main()
