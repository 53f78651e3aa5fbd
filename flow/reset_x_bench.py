"""Writes a reset bench for a netlist: both resets from all-X, then the control outputs every cycle."""

import argparse
import re
from pathlib import Path

from scan_shift_bench import kit_files, macro_files

CORE_PERIOD = 11.765
HOST_PERIOD = 20.0
RESET_CYCLES = 8

# host_ready rises only once the clearing pass after reset has ended, some
# 15,250 core cycles on, so the check runs past that.
CHECK_CYCLES = 16000

CONTROLS = ["host_ready", "src_clk", "src_latch", "src_enable", "gate_start", "gate_step", "gate_enable",
            "bist_done", "bist_fail"]


def drop_reset(netlist_text, name):
    # The name may stop short of the suffix that synthesis gives a register.
    pattern = re.compile(r"(^\s*\w+\s+\\?" + re.escape(name) + r"\S*\s*\((?:[^;]*?))\.RESET_B\(([^()]*)\)",
                         re.DOTALL | re.MULTILINE)
    text, count = pattern.subn(r"\1.RESET_B(1'b1)", netlist_text, count=1)
    if count != 1:
        raise SystemExit(f"no reset pin of {name} in the netlist")
    return text


def bench():
    names = ", ".join(f'"{name}"' for name in CONTROLS)
    signals = ", ".join(CONTROLS)
    ports = "\n".join(f"        .{name:<11}({name})," for name in CONTROLS)
    return f"""`timescale 1ns/1ps
// Reset of the netlist from all-X, with the control outputs checked every cycle
module reset_x_tb;

    localparam int CONTROLS = {len(CONTROLS)};
    localparam int RESET_CYCLES = {RESET_CYCLES};
    localparam int CHECK_CYCLES = {CHECK_CYCLES};
    localparam string NAMES [CONTROLS] = '{{{names}}};

    logic core_clk = 1'b0;
    logic host_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic host_rst_n = 1'b0;
    wire {signals};
    wire [CONTROLS-1:0] controls = {{{signals}}};

    onitsha_tcon dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .host_rst_n (host_rst_n),
        .host_clk   (host_clk),
        .host_data  (8'h00),
        .host_valid (1'b0),
        .src_data   (),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (4'h0),
        .scan_out   (),
        .bist_start (1'b0),
{ports.rstrip(",")}
    );

    initial begin
        #1.0;
        forever #({CORE_PERIOD} / 2) core_clk = ~core_clk;
    end

    initial begin
        #4.3;
        forever #({HOST_PERIOD} / 2) host_clk = ~host_clk;
    end

    int unknown [CONTROLS];
    int high [CONTROLS];

    // Samples 2 ns after each edge of core_clk, which also covers src_clk on
    // the falling edge and host_ready with its longer period.
    task automatic sample();
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(controls[CONTROLS-1-index])) begin
                unknown[index]++;
                if (unknown[index] <= 3) begin
                    $display("%0.1f ns: %s is %b", $realtime, NAMES[index], controls[CONTROLS-1-index]);
                end
            end else if (controls[CONTROLS-1-index]) begin
                high[index]++;
            end
        end
    endtask

    initial begin
        int total;
        for (int index = 0; index < CONTROLS; index++) begin
            unknown[index] = 0;
            high[index] = 0;
        end
        repeat (RESET_CYCLES) @(posedge host_clk);
        #3.1;
        host_rst_n = 1'b1;
        core_rst_n = 1'b1;
        $display("resets released at %0.1f ns", $realtime);
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(posedge core_clk);
            #2.0 sample();
            @(negedge core_clk);
            #2.0 sample();
        end
        total = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            $display("%s: %0d samples unknown, %0d high", NAMES[index], unknown[index], high[index]);
            total += unknown[index];
        end
        $display("summary: %0d control outputs, %0d of %0d samples unknown over %0d core cycles after reset",
                 CONTROLS, total, 2 * CONTROLS * CHECK_CYCLES, CHECK_CYCLES);
        if (total != 0) begin
            $error("control outputs unknown after reset");
        end else begin
            $display("reset check passed");
        end
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    parser.add_argument("--drop-reset", metavar="INSTANCE",
                        help="tie the reset pin of that register high in a copy of the netlist")
    args = parser.parse_args()
    if not Path(args.netlist).is_file():
        raise SystemExit(f"reset bench: {args.netlist} is missing")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    netlist_text = netlist.read_text()
    if args.drop_reset:
        netlist = out / "unreset_netlist.v"
        netlist.write_text(drop_reset(netlist_text, args.drop_reset))

    bench_file = out / "reset_x_tb.sv"
    bench_file.write_text(bench())
    files = kit_files() + macro_files(netlist_text) + [netlist, bench_file]
    (out / "reset_x.f").write_text("".join(f"{path}\n" for path in files))
    print(f"reset bench: {len(CONTROLS)} control outputs over {CHECK_CYCLES} core cycles, in {out}")


if __name__ == "__main__":
    main()
