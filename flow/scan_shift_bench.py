"""Writes a scan shift bench for a netlist from the chain order of the layout."""

import argparse
import os
import random
import re
from pathlib import Path

PERIOD = 50.0
RISE = 12.5
STROBE = 10.0
EXTRA_BITS = 128

# core_clk reaches its registers 1.0 to 1.5 ns after host_clk reaches its
# own in the routed chip, so the bench lets core_clk rise later. A chain that
# passes between the domains without its lockup latch then loses a bit.
CORE_LAG = 2.0


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), name))
    for chain, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(flops))):
            raise SystemExit(f"chain {chain} in {path} has gaps in its positions")
    return [[name for _, name in sorted(chains[index])] for index in sorted(chains)]


def kit_files():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_io/verilog/sg13g2_io.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


def macro_files(netlist_text):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    names = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.MULTILINE)))
    return [kit / f"{name}.v" for name in names]


def cut_link(netlist_text, name):
    # Layout names escape brackets with a backslash, the netlist escapes the
    # whole name and ends it with a space.
    plain = name.replace("\\", "")
    pattern = re.compile(r"(^\s*\w+\s+\\?" + re.escape(plain) + r"\s*\((?:[^;]*?))\.SCD\(([^()]*)\)",
                         re.DOTALL | re.MULTILINE)
    text, count = pattern.subn(r"\1.SCD(1'b0)", netlist_text, count=1)
    if count != 1:
        raise SystemExit(f"no scan input of {plain} in the netlist")
    return text


def bypass_latch(netlist_text, name):
    instance = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", netlist_text,
                         re.DOTALL | re.MULTILINE)
    if not instance:
        raise SystemExit(f"no latch {name} in the netlist")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", instance[1])}
    pattern = re.compile(r"\.(?!Q\()(\w+)\(\s*" + re.escape(pins["Q"]) + r"\s*\)")
    # An escaped name ends at a space, which the pin's closing bracket needs.
    source = pins["D"] + " " if pins["D"].startswith("\\") else pins["D"]
    text, count = pattern.subn(lambda match: f".{match[1]}({source})", netlist_text)
    if count == 0:
        raise SystemExit(f"latch {name} drives nothing in the netlist")
    return text


def bench(lengths, patterns, bits):
    chains = len(lengths)
    cycles = max(lengths) + bits
    pattern_words = ",\n        ".join(f"{bits}'h{value:0{(bits + 3) // 4}x}" for value in patterns)
    chain_lengths = ", ".join(str(length) for length in lengths)
    return f"""`timescale 1ns/1ps
// Scan shift of the netlist, written from the chain order of the layout
module scan_shift_tb;

    localparam int CHAINS = {chains};
    localparam int BITS = {bits};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = '{{{chain_lengths}}};
    localparam logic [BITS-1:0] PATTERN [CHAINS] = '{{
        {pattern_words}
    }};

    logic host_clock = 1'b0;
    logic core_clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    onitsha_tcon dut (
        .core_clk  (core_clock),
        .core_rst_n(1'b1),
        .host_rst_n(1'b1),
        .host_clk  (host_clock),
        .host_data (8'h00),
        .host_valid(1'b0),
        .host_ready(),
        .src_data  (),
        .src_clk   (),
        .src_latch (),
        .src_enable(),
        .gate_start(),
        .gate_step (),
        .gate_enable(),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .bist_start(1'b0),
        .bist_done (),
        .bist_fail ()
    );

    // Each cycle applies a bit at its start, strobes scan_out before the
    // rising edge and ends low, so a falling-edge flop at a chain's head takes
    // its bit in the same cycle as a rising one would.
    int errors [CHAINS];
    int compared [CHAINS];
    initial begin
        int total;
        int right;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            compared[chain] = 0;
        end
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = cycle < BITS ? PATTERN[chain][cycle] : 1'b0;
            end
            #{STROBE};
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                position = cycle - LENGTH[chain];
                if (position >= 0 && position < BITS) begin
                    compared[chain]++;
                    if (scan_out[chain] !== PATTERN[chain][position]) begin
                        errors[chain]++;
                        if (errors[chain] <= 5) begin
                            $display("chain %0d bit %0d: scan_out %b, shifted in %b", chain, position,
                                     scan_out[chain], PATTERN[chain][position]);
                        end
                    end
                end
            end
            #{RISE - STROBE} host_clock = 1'b1;
            #{CORE_LAG} core_clock = 1'b1;
            #{PERIOD / 2 - CORE_LAG} host_clock = 1'b0;
            #{CORE_LAG} core_clock = 1'b0;
            #{PERIOD - RISE - PERIOD / 2 - CORE_LAG};
        end
        total = 0;
        right = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain],
                     compared[chain], errors[chain]);
            total += errors[chain] + (compared[chain] != BITS);
            right += compared[chain] - errors[chain];
        end
        $display("summary: %0d chains of {chain_lengths} flops, %0d of %0d bits right at scan_out",
                 CHAINS, right, CHAINS * BITS);
        if (total != 0) begin
            $error("scan shift failed");
        end else begin
            $display("scan shift passed");
        end
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order of the layout")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="tie the scan input of that flop low in a copy of the netlist")
    parser.add_argument("--length-offset", metavar="CHAIN:DELTA",
                        help="expect that chain longer by DELTA")
    parser.add_argument("--bypass", metavar="LATCH",
                        help="take that lockup latch out of its chain in a copy of the netlist")
    args = parser.parse_args()
    for path in (args.chains, args.netlist):
        if not Path(path).is_file():
            raise SystemExit(f"scan shift bench: {path} is missing")

    chains = read_chains(args.chains)
    lengths = [len(chain) for chain in chains]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.netlist).resolve()
    netlist_text = netlist.read_text()
    text = netlist_text
    if args.cut:
        chain, position = (int(field) for field in args.cut.split(":"))
        text = cut_link(text, chains[chain][position])
    if args.bypass:
        text = bypass_latch(text, args.bypass)
    if text != netlist_text:
        netlist = out / "changed_netlist.v"
        netlist.write_text(text)
    if args.length_offset:
        chain, delta = (int(field) for field in args.length_offset.split(":"))
        lengths[chain] += delta

    generator = random.Random(args.seed)
    bits = max(lengths) + EXTRA_BITS
    patterns = [generator.getrandbits(bits) for _ in lengths]
    bench_file = out / "scan_shift_tb.sv"
    bench_file.write_text(bench(lengths, patterns, bits))

    files = kit_files() + macro_files(netlist_text) + [netlist, bench_file]
    (out / "scan_shift.f").write_text("".join(f"{path}\n" for path in files))
    print(f"scan shift bench: chains of {', '.join(map(str, lengths))} flops, {bits} bits each, in {out}")


if __name__ == "__main__":
    main()
