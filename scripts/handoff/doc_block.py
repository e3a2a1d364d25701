# Generated blocks of a document, between a begin and an end line

from pathlib import Path


def find_block(doc: Path, begin: str, end: str):
    """Lines of the document and the indices of its one begin and end line, or an error text"""
    if not doc.is_file():
        return None, f"{doc} is missing"
    lines = doc.read_text().split("\n")
    begins = [index for index, line in enumerate(lines) if line.strip() == begin]
    ends = [index for index, line in enumerate(lines) if line.strip() == end]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        return None, f"{doc} needs exactly one '{begin}' line followed by one '{end}' line"
    return (lines, begins[0], ends[0]), None


def write_block(doc: Path, found, generated):
    """Replace the block found by find_block with the generated lines; returns its first line number"""
    lines, first, last = found
    doc.write_text("\n".join(lines[:first] + generated + lines[last + 1 :]))
    return first + 1
