#!/usr/bin/env python3
"""Write one of the sign-off's surviving mutants, or a named one-line fault,
into a copy of the RTL.

usage: tb/mutants/apply_mutant.py NUMBER|NAME   (run from the root of the copy)

Each numbered mutant is the sign-off draw's change of that number
(doc/mutants.rst), written as a source edit so that the mutated chip can be
synthesized and compared with the unchanged RTL. Mutant 6 is one that the
locked bench catches; it is the bad input of the comparison. The named
faults are one-line faults outside the draw, which the window bench's
queued_register and image_room tests catch (doc/mutants.rst, Faults outside
the draw). An edit that does not match the source exactly once stops the
script.
"""
import re
import sys


def replace(path, old, new, count=1):
    with open(path) as f:
        text = f.read()
    found = text.count(old)
    if found != count:
        sys.exit(f"{path}: '{old}' found {found} times, expected {count}")
    with open(path, "w") as f:
        f.write(text.replace(old, new))


def mutant_0():
    # u_core.u_pipeline.u_match_gate.enable stuck at 1 at the gate cell
    replace("rtl/pixel_pipeline.sv", ".enable     (match_enable),", ".enable     (1'b1),")


def mutant_6():
    # take_word inverted in the load counter's condition (caught by the bench)
    replace("rtl/command_parser.sv", "end else if (take_word && state == PARSE_LOAD_DATA) begin",
            "end else if (!take_word && state == PARSE_LOAD_DATA) begin")


def mutant_14():
    # bit 0 of u_core.u_host_idle.drain_count stuck at 0 in its decrement;
    # the host instance gets a copy of the module with the change
    with open("rtl/idle_control.sv") as f:
        text = f.read()
    copy = text.replace("module idle_control", "module idle_control_mutant", 1)
    old = "drain_count <= drain_count - 1'b1;"
    if copy.count(old) != 1:
        sys.exit("rtl/idle_control.sv: decrement not found once")
    copy = copy.replace(old, "drain_count <= {drain_count[COUNT_BITS-1:1], 1'b0} - 1'b1;")
    with open("rtl/idle_control.sv", "w") as f:
        f.write(text + "\n" + copy)
    with open("rtl/tcon_core.sv") as f:
        core = f.read()
    match = list(re.finditer(r"idle_control(\s+#\(\s*\.DRAIN_CYCLES\(\d+\)\s*\)\s*u_host_idle\b)", core))
    if len(match) != 1:
        sys.exit("rtl/tcon_core.sv: u_host_idle not found once")
    m = match[0]
    core = core[:m.start()] + "idle_control_mutant" + m.group(1) + core[m.end():]
    with open("rtl/tcon_core.sv", "w") as f:
        f.write(core)


def mutant_15():
    # staged_packing stuck at 0 in the match gate's enable
    replace("rtl/pixel_pipeline.sv",
            "match_clock_enable || stage_valid || drop_staged_images || staged_packing || !rst_n;",
            "match_clock_enable || stage_valid || drop_staged_images || 1'b0 || !rst_n;")


def mutant_20():
    # the core's work terms stuck at 1 in core_active: the core idle gate never closes
    replace("rtl/tcon_core.sv",
            "assign core_active = !ring_rst_n_core || parser_busy || pipeline_busy || row_busy || mbist_busy",
            "assign core_active = 1'b1")


def mutant_24():
    # the register u_core.u_pipeline.u_scheduler.match_clock_enable stuck at 1
    path = "rtl/frame_scheduler.sv"
    replace(path, "            match_clock_enable <= 1'b0;", "            match_clock_enable_q <= 1'b0;")
    replace(path, "            match_clock_enable <= match_clock;", "            match_clock_enable_q <= match_clock;")
    replace(path, "    logic match_clock;\n",
            "    logic match_clock;\n    logic match_clock_enable_q;\n    assign match_clock_enable = 1'b1;\n")


def mutant_107():
    # odd_phase inverted in the close-up's move condition
    replace("rtl/window_table.sv", "&& (slot % 2 == 1) == odd_phase", "&& (slot % 2 == 1) == !odd_phase")


def register_select_inverted():
    # the register address loads in every cycle except at a register write's header
    replace("rtl/command_parser.sv",
            "if (take_word && state == PARSE_HEADER && header_type == 4'd1) begin",
            "if (!(take_word && state == PARSE_HEADER && header_type == 4'd1)) begin")


def image_kept_at_retire():
    # the active set's image flag is not cleared when the set retires
    path = "rtl/window_table.sv"
    with open(path) as f:
        text = f.read()
    old = ("            end else if (retire) begin\n"
           "                active_has_image <= 1'b0;\n")
    new = ("            end else if (retire) begin\n"
           "                ;\n")
    if text.count(old) != 1:
        sys.exit(f"{path}: the active image flag's clear at retire found {text.count(old)} times, expected 1")
    with open(path, "w") as f:
        f.write(text.replace(old, new))


MUTANTS = {"0": mutant_0, "6": mutant_6, "14": mutant_14, "15": mutant_15, "20": mutant_20,
           "24": mutant_24, "107": mutant_107, "register_select": register_select_inverted,
           "image_retire": image_kept_at_retire}

if __name__ == "__main__":
    if len(sys.argv) != 2 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: {sys.argv[0]} NUMBER|NAME, one of {', '.join(MUTANTS)}")
    MUTANTS[sys.argv[1]]()
