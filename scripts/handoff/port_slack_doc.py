# Port slack block of the integration guide, from the flat timing reports

import argparse
import sys
import textwrap
from pathlib import Path

from doc_block import find_block, write_block

BEGIN = ".. port-slack begin"
END = ".. port-slack end"
SECTION = "== partition ports"
SLICES = [("u_slice0", "R0"), ("u_slice1", "R0"), ("u_slice2", "MX"), ("u_slice3", "MX")]

# Slice port groups in the order of the interface, with the top wiring
# that the budgets leave to each crossing (design plan, Budgets)
SLICE_GROUPS = [
    ("in_* in", "``in_valid``, ``in_data`` in, from ``u_dist``", 941),
    ("in_ready out", "``in_ready`` out, to ``u_dist``", 941),
    ("ctx_* out", "``ctx_valid``, ``ctx_slot``, ``ctx_data`` out", 470),
    ("ctx_ready in", "``ctx_ready`` in", 470),
    ("post_* out", "``post_valid``, ``post_data`` out", 470),
    ("post_ready in", "``post_ready`` in", 470),
    ("rr_* out", "``rr_valid``, ``rr_data`` out", 470),
    ("rr_ready in", "``rr_ready`` in", 470),
    ("fwd_* in", "``fwd_valid``, ``fwd_data`` in", 470),
    ("ring_in in", "``ring_in`` in", 3000),
    ("ring_out out", "``ring_out`` out", 3000),
    ("scan_in in", "``scan_in`` in", 353),
    ("scan_out out", "``scan_out`` out", 353),
]

# The block's own ports with their budgets outside (constraints/cqe_top.func.sdc)
BLOCK_GROUPS = [
    ("desc_* in", "``desc_valid``, ``desc_data`` in", "530 ps"),
    ("desc_ready out", "``desc_ready`` out", "530 ps"),
    ("wack_* in", "``wack_valid``, ``wack_data`` in", "640 ps"),
    ("wack_ready out", "``wack_ready`` out", "640 ps"),
    ("cqe_ready in", "``cqe_ready`` in", "590 ps"),
    ("cqe_* out", "``cqe_valid``, ``cqe_data`` out", "590 ps"),
    ("ring_in in", "``ring_in`` in", "2,000 ps"),
    ("ring_out out", "``ring_out`` out", "2,000 ps"),
    ("scan_in in", "``scan_in`` in", "588 ps (``clk``), 2,500 ps (``ring_clk``)"),
    ("scan_out out", "``scan_out`` out", "588 ps (``clk``), 2,500 ps (``ring_clk``)"),
]


# Crossings of the budgets (design plan, Budgets) and the slice port groups on them
CROSSINGS = [
    ("Slice to sequencer (context, post request, re-read)", ["ctx_* out", "post_* out", "rr_* out"], 470),
    ("Sequencer to slice (forwarded acknowledgment, readies)",
     ["fwd_* in", "ctx_ready in", "post_ready in", "rr_ready in"], 470),
    ("Distributor to slice (``in_*``)", ["in_* in"], 941),
    ("Slice to distributor (``in_ready``)", ["in_ready out"], 941),
    ("Ring node to ring node", ["ring_in in", "ring_out out"], 3000),
    ("Slice scan ports and the top's scan ports", ["scan_in in", "scan_out out"], 353),
]


def fail(message):
    print(f"port-slack-doc: error: {message}")
    sys.exit(1)


def read_section(path, check):
    """Rows of the partition ports section: {(instance, group): (slack, wire, endpoint)}"""
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().split("\n")
    if SECTION not in lines:
        fail(f"{path} has no section '{SECTION}'")
    rows = {}
    index = lines.index(SECTION) + 1
    if index >= len(lines) or lines[index].split() != ["check", check]:
        fail(f"{path}: the section does not give {check}")
    index += 1
    if index >= len(lines) or not lines[index].startswith("instance"):
        fail(f"{path}: the section has no header line")
    for line in lines[index + 1 :]:
        if line.startswith("== "):
            break
        if not line.strip():
            continue
        words = line.split()
        if line.endswith("no constrained path"):
            instance, group = words[0], " ".join(words[1:-6])
            rows[(instance, group)] = (None, None, None)
            continue
        if len(words) < 6:
            fail(f"{path}: unparsed line: {line}")
        instance, group = words[0], " ".join(words[1:-4])
        pins, slack, wire, endpoint = words[-4:]
        try:
            int(pins)
            slack = float(slack)
            wire = None if wire == "-" else float(wire)
        except ValueError:
            fail(f"{path}: unparsed line: {line}")
        rows[(instance, group)] = (slack, wire, endpoint)
    if not rows:
        fail(f"{path}: the section lists no port group")
    return rows


def figure(value):
    return "none" if value is None else f"{value:,.1f}"


def lookup(rows, key, path):
    if key not in rows:
        fail(f"{path}: no row for {key[0]} {key[1]}")
    return rows[key]


def table(header, body, widths=None):
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    text.append("")
    for row in [header] + body:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text


def block(setup, hold, setup_path, hold_path, runs):
    def wrap(sentence):
        return textwrap.wrap(sentence, width=74, break_on_hyphens=False)

    text = [BEGIN, ""]
    text += wrap(f"The tables below were written by ``scripts/handoff/port_slack_doc.py`` from the section "
                 f"``partition ports`` of the flat timing reports of {runs} (``{setup_path.name}`` for setup at "
                 f"SS and ``{hold_path.name}`` for hold at FF, functional mode). They rest on the SRAMs' "
                 f"typical-only view and are estimates.")
    text += [""]
    text += wrap("Worst slack through each slice's ports, setup at SS / hold at FF, in ps. Slices 0 and 1 "
                 "sit in the north row (R0), slices 2 and 3 in the south row (MX):")
    text += [""]
    header = ["Ports"] + [f"``{name}`` ({orient})" for name, orient in SLICES]
    body = []
    for group, label, _ in SLICE_GROUPS:
        cells = [label]
        for name, _ in SLICES:
            slack_setup = lookup(setup, (name, group), setup_path)[0]
            slack_hold = lookup(hold, (name, group), hold_path)[0]
            cells.append(f"{figure(slack_setup)} / {figure(slack_hold)}")
        body.append(cells)
    text += table(header, body)
    text += [""]
    text += wrap("Delay of the top's wiring on each of those worst setup paths at SS, in ps, from the last "
                 "pin inside the sending partition (or a top register) to the first pin inside the "
                 "receiving one (or a top register), the top's repeaters included, against the top "
                 "wiring that the budgets leave to the crossing. A figure over its share is marked:")
    text += [""]
    header = ["Ports", "Share"] + [f"``{name}``" for name, _ in SLICES]
    body = []
    over = []
    for group, label, share in SLICE_GROUPS:
        cells = [label, f"{share:,}"]
        for name, _ in SLICES:
            wire = lookup(setup, (name, group), setup_path)[1]
            if wire is None:
                cells.append("not measured")
                continue
            mark = " (over)" if wire > share else ""
            if mark:
                over.append(f"{name} {group}")
            cells.append(f"{figure(wire)}{mark}")
        body.append(cells)
    text += table(header, body)
    text += [""]
    text += wrap("The longest top wiring of each crossing over the four placements, on the worst setup "
                 "path of each port group at SS, with the worst slacks of the crossing:")
    text += [""]
    header = ["Crossing", "Share", "Longest top wiring", "Worst setup at SS", "Worst hold at FF"]
    body = []
    for title, groups, share in CROSSINGS:
        longest = None
        worst_setup = None
        worst_hold = None
        for group in groups:
            for name, _ in SLICES:
                slack_setup, wire, _ = lookup(setup, (name, group), setup_path)
                slack_hold = lookup(hold, (name, group), hold_path)[0]
                if wire is not None and (longest is None or wire > longest[0]):
                    longest = (wire, name)
                if slack_setup is not None and (worst_setup is None or slack_setup < worst_setup):
                    worst_setup = slack_setup
                if slack_hold is not None and (worst_hold is None or slack_hold < worst_hold):
                    worst_hold = slack_hold
        if longest is None:
            wiring = "not measured"
        else:
            wiring = f"{figure(longest[0])} (``{longest[1]}``){' over its share' if longest[0] > share else ''}"
        body.append([title, f"{share:,}", wiring, figure(worst_setup), figure(worst_hold)])
    text += table(header, body)
    text += [""]
    text += wrap("Worst slack through the block's own ports against their budgets outside, setup at SS and "
                 "hold at FF, in ps:")
    text += [""]
    header = ["Ports", "Outside", "Setup at SS", "Hold at FF"]
    body = []
    for group, label, budget in BLOCK_GROUPS:
        slack_setup = lookup(setup, ("cqe_top", group), setup_path)[0]
        slack_hold = lookup(hold, ("cqe_top", group), hold_path)[0]
        body.append([label, budget, figure(slack_setup), figure(slack_hold)])
    text += table(header, body)
    text += ["", END]
    return text, over


def main():
    parser = argparse.ArgumentParser(description="Replace the port slack block of a document")
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--setup", type=Path, required=True, help="flat report of the functional mode at SS")
    parser.add_argument("--hold", type=Path, required=True, help="flat report of the functional mode at FF")
    arguments = parser.parse_args()

    found, error = find_block(arguments.doc, BEGIN, END)
    if error:
        fail(error)

    setup = read_section(arguments.setup, "setup")
    hold = read_section(arguments.hold, "hold")
    generated, over = block(setup, hold, arguments.setup, arguments.hold, arguments.runs.strip())
    first = write_block(arguments.doc, found, generated)
    print(f"port-slack-doc: wrote the port slack tables into {arguments.doc}, "
          f"lines {first} to {first + len(generated) - 1}")
    for entry in over:
        print(f"port-slack-doc: top wiring over its share: {entry}")


if __name__ == "__main__":
    main()
