#!/usr/bin/env python3
"""Write the one-step relational check of the ghost unit's window-position survivor (92).

The two copies of the unit (as written, "gold", and changed, "gate") are read with every
flip-flop turned into an input for its present value (NAME.q) and an output for its next
value (NAME.d). The check is an induction over one clock cycle on a relation R between the
states of the two copies:

- every flip-flop outside the window position (px, py, restart_step, slot_select) holds the
  same value in both copies, so both copies read one shared input for it;
- the window position is the same in both, or the written copy is running a coarse tile
  (state RUN, level 0), waiting for a tile (WAIT, which a reset enters from RUN) or starting
  one (START), and the changed copy holds the position of the step after the current word:
  the word's pop loads that position into both copies, and START replaces it in both;
- the flush flag is set only in FLUSH.

The module that this script writes assumes R on the present state, and asserts that the
outputs of both copies are equal and that R holds on the next state. rst_n and scan_en are
free inputs, except that neither is asserted while the window positions differ: there every
slot's clock gate is open and the slots load from the differing position, a case that the
check leaves out. The step after the current word is formed here from the word counters
(ax, ay, bx, by) as the RTL forms it, and R uses that one formula on both states, so a
formula that differed from the RTL would fail the check rather than pass it. A start in
which both copies hold the same state and the flush flag is clear (a start of zeros, or the
cycle after a reset) satisfies R, so the check shows for every input sequence from such a
start, with no reset or scan enable while the positions differ, that no output of the
changed copy differs in any cycle.

Only the unit's own outputs (read from UNIT.il, the written copy before its flip-flops were
turned into ports) and the flip-flops' next values are compared: the other outputs of the
turned copies are the clocks of their flip-flops.

Usage: ghost_relation.py UNIT.il GOLD.il GATE.il OUT.v
"""
import re
import sys

WINDOW = ["px", "py", "restart_step", "slot_select"]
COUNTERS = ["ax", "ay", "bx", "by"]
STATE_WAIT = 0
STATE_START = 1
STATE_RUN = 3
STATE_FLUSH = 4

port_line = re.compile(r"^  wire (?:width (\d+) )?(input|output) (\d+) \\(\S+)$")


def fail(message):
    print(f"ghost_relation: {message}", file=sys.stderr)
    sys.exit(1)


def ports(path, module):
    found = []
    inside = False
    seen = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1] == "\\" + module
            seen = seen or inside
            continue
        if line.startswith("end"):
            inside = False
            continue
        match = port_line.match(line.rstrip("\n"))
        if inside and match:
            width, direction, _, name = match.groups()
            found.append((direction, name, int(width or 1)))
    if not seen:
        fail(f"{path}: no module {module}")
    if not found:
        fail(f"{path}: no port read")
    return found


def ident(name):
    return "\\" + name + " "


def main():
    if len(sys.argv) != 5:
        fail("usage: ghost_relation.py UNIT.il GOLD.il GATE.il OUT.v")
    unit_outputs = {name for direction, name, _ in ports(sys.argv[1], "ghost_unit") if direction == "output"}
    gold = ports(sys.argv[2], "gold")
    gate = ports(sys.argv[3], "gate")
    if sorted(gold) != sorted(gate):
        fail("the two copies have different ports or flip-flops")
    width_of = {name: width for _, name, width in gold}
    inputs = [(name, width) for direction, name, width in gold if direction == "input"]
    outputs = [(name, width) for direction, name, width in gold if direction == "output"]
    flops = sorted(name[:-2] for name, _ in inputs if name.endswith(".q"))
    for needed in WINDOW + COUNTERS + ["state", "level", "flushing"]:
        if needed not in flops:
            fail(f"no flip-flop {needed}")
    for needed in ["rst_n", "scan_en"]:
        if needed not in width_of:
            fail(f"no input {needed}")
    missing = unit_outputs - {name for name, _ in outputs}
    if missing:
        fail(f"outputs of the unit missing from the turned copies: {sorted(missing)[:5]}")
    if not outputs or not flops:
        fail("nothing to compare")

    # Inputs of the check: the unit's inputs and the present value of every flip-flop, shared,
    # and the window position of each copy.
    shared = [(name, width) for name, width in inputs if name[:-2] not in WINDOW or not name.endswith(".q")]
    own = [(side + "_" + flop + ".q", width_of[flop + ".q"]) for side in ("gold", "gate") for flop in WINDOW]
    lines = ["// Written by scripts/ghost_relation.py from the two copies' ports; do not edit.",
             "module ghost_relation ("]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {ident(name)}" for name, width in shared + own))
    lines.append(");")
    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append(f"  wire [{width - 1}:0] {ident(side + '_' + name)};")
    for side in ("gold", "gate"):
        lines.append(f"  {side} u_{side} (")
        connections = []
        for name, _ in inputs:
            source = side + "_" + name if name[:-2] in WINDOW and name.endswith(".q") else name
            connections.append(f"    .{ident(name)}({ident(source)})")
        connections += [f"    .{ident(name)}({ident(side + '_' + name)})" for name, _ in outputs]
        lines.append(",\n".join(connections))
        lines.append("  );")

    slots = width_of["slot_select.q"]

    def relation(tag, gold_of, gate_of):
        """Lines that define related_TAG over one state; gold_of and gate_of name its values."""
        out = [f"  // R on the {tag} state"]
        for counter in COUNTERS:
            out.append(f"  wire [1:0] {tag}_{counter} = {gold_of(counter)};")
        out += [
            f"  wire [1:0] {tag}_next_bx = {tag}_bx == 2'd2 ? 2'd0 : {tag}_bx + 2'd1;",
            f"  wire [1:0] {tag}_next_by = {tag}_bx != 2'd2 ? {tag}_by : {tag}_by == 2'd2 ? 2'd0 : {tag}_by + 2'd1;",
            f"  wire {tag}_wrap = {tag}_bx == 2'd2 && {tag}_by == 2'd2;",
            f"  wire [1:0] {tag}_next_ax = {tag}_wrap ? {tag}_ax + 2'd1 : {tag}_ax;",
            f"  wire [1:0] {tag}_next_ay = {tag}_wrap && {tag}_ax == 2'd3 ? {tag}_ay + 2'd1 : {tag}_ay;",
            f"  wire [3:0] {tag}_next_lx = {{{tag}_next_ax, 1'b0}} + {{2'd0, {tag}_next_ax}} + {{2'd0, {tag}_next_bx}};",
            f"  wire [3:0] {tag}_next_ly = {{{tag}_next_ay, 1'b0}} + {{2'd0, {tag}_next_ay}} + {{2'd0, {tag}_next_by}};",
            f"  wire [3:0] {tag}_ahead_lx = {tag}_next_lx + 4'd1;",
            f"  wire [3:0] {tag}_ahead_ly = {tag}_next_ly + 4'd1;",
            f"  wire [2:0] {tag}_expected_px = {tag}_ahead_lx[3:1];",
            f"  wire [2:0] {tag}_expected_py = {tag}_ahead_ly[3:1];",
            f"  wire {tag}_expected_restart = ({tag}_next_lx[0] || {tag}_next_lx == 4'd0)"
            f" && ({tag}_next_ly[0] || {tag}_next_ly == 4'd0);",
            f"  wire [{slots - 1}:0] {tag}_expected_slot;",
            f"  for (genvar slot_index = 0; slot_index < {slots}; slot_index = slot_index + 1) begin : g_{tag}_slot",
            f"    assign {tag}_expected_slot[slot_index] = {{{tag}_expected_py[0], {tag}_expected_px}}"
            " == 8 * (slot_index / 7) + slot_index % 7;",
            "  end",
            f"  wire {tag}_window_equal = "
            + " && ".join(f"{gold_of(n)} == {gate_of(n)}" for n in WINDOW) + ";",
            f"  wire {tag}_window_ahead = ({gold_of('state')} == 3'd{STATE_RUN} && !{gold_of('level')}",
            f"      || {gold_of('state')} == 3'd{STATE_WAIT} || {gold_of('state')} == 3'd{STATE_START})",
            f"      && {gate_of('px')} == {tag}_expected_px && {gate_of('py')} == {tag}_expected_py",
            f"      && {gate_of('restart_step')} == {tag}_expected_restart"
            f" && {gate_of('slot_select')} == {tag}_expected_slot;",
            f"  wire {tag}_flush_flag = !{gold_of('flushing')} || {gold_of('state')} == 3'd{STATE_FLUSH};",
            f"  wire related_{tag} = ({tag}_window_equal || {tag}_window_ahead) && {tag}_flush_flag;",
        ]
        return out

    def present_gold(flop):
        return ident(("gold_" if flop in WINDOW else "") + flop + ".q")

    def present_gate(flop):
        return ident(("gate_" if flop in WINDOW else "") + flop + ".q")

    lines += relation("present", present_gold, present_gate)
    lines += relation("next", lambda flop: ident("gold_" + flop + ".d"), lambda flop: ident("gate_" + flop + ".d"))

    compared = 0
    lines += ["  always @* begin",
              "    assume (related_present);",
              "    if (!" + ident("rst_n") + "|| " + ident("scan_en") + ") assume (present_window_equal);",
              "    assert (related_next);"]
    for name, _ in outputs:
        if name.endswith(".d"):
            if name[:-2] in WINDOW:
                continue
        elif name not in unit_outputs:
            continue
        lines.append(f"    assert ({ident('gold_' + name)} == {ident('gate_' + name)});")
        compared += 1
    lines += ["  end", "endmodule", ""]
    open(sys.argv[4], "w").write("\n".join(lines))
    print(f"ghost_relation: {len(flops)} flip-flops, {len(outputs)} outputs, {compared} compared in one step; "
          f"window of {len(WINDOW)} flip-flops related")


if __name__ == "__main__":
    main()
