# Pin order block of the integration guide

import argparse
import re
import sys
import textwrap
from pathlib import Path

from doc_block import find_block, write_block

BEGIN = ".. pin-order begin"
END = ".. pin-order end"
TITLES = {"cqe_top": "Top", "cqe_slice": "Slice", "cqe_seq": "Sequencer"}


def fail(message):
    print(f"pin-order-doc: error: {message}")
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().rstrip("\n").split("\n")
    match = re.match(r"Pin order of (\S+), written by (\S+) from (\S+)$", lines[0])
    if not match:
        fail(f"{path} does not start with a pin order header")
    return match.group(1), match.group(2), lines


def block(summaries, runs):
    generators = sorted({generator for _, generator, _ in summaries})
    sentence = (f"The listings below were written by ``{'``, ``'.join(generators)}`` from the routed "
                f"databases of {runs}.")
    text = [BEGIN, ""] + textwrap.wrap(sentence, width=74, break_on_hyphens=False)
    for level, _, lines in summaries:
        text += ["", f"{TITLES.get(level, level)} (``{level}``)::", ""]
        text += [f"   {line}".rstrip() for line in lines]
    text += ["", END]
    return text


def main():
    parser = argparse.ArgumentParser(description="Replace the pin order block of a document")
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("summaries", type=Path, nargs="+")
    arguments = parser.parse_args()

    # Find the one generated block
    found, error = find_block(arguments.doc, BEGIN, END)
    if error:
        fail(error)

    # Replace it
    summaries = [read_summary(path) for path in arguments.summaries]
    generated = block(summaries, arguments.runs.strip())
    first = write_block(arguments.doc, found, generated)
    levels = ", ".join(level for level, _, _ in summaries)
    print(f"pin-order-doc: wrote the pin order of {levels} into {arguments.doc}, "
          f"lines {first} to {first + len(generated) - 1}")


if __name__ == "__main__":
    main()
