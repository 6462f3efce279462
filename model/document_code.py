#!/usr/bin/env python3
# ============================================================================
# document_code.py
# Writes the code tables into the Design Specification
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gldpc_code as code_rules

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_PACKAGE = os.path.join(REPOSITORY, "rtl", "gldpc_code_pkg.sv")
DEFAULT_DOCUMENT = os.path.join(REPOSITORY, "doc", "specification.rst")

BEGIN = ".. Generated table, do not edit. Made from rtl/gldpc_code_pkg.sv by"
END = ".. End of generated table"


class DocumentError(Exception):
    pass


def table_lines(code):
    width = 7
    rule = "  ".join(["=" * 4] + ["=" * width] * code_rules.LAYERS)
    header = "  ".join(["Slot"] + [f"Layer {layer}" for layer in range(code_rules.LAYERS)])
    lines = [BEGIN, "..   python3 model/document_code.py", "", rule, header, rule]
    for slot in range(code_rules.SLOTS):
        cells = [f"{code.column[layer][slot]}/{code.shift[layer][slot]}".ljust(width)
                 for layer in range(code_rules.LAYERS)]
        lines.append("  ".join([str(slot).ljust(4)] + cells).rstrip())
    lines += [rule, "", END]
    return lines


def replace_table(text, code):
    lines = text.split("\n")
    begins = [n for n, line in enumerate(lines) if line == BEGIN]
    ends = [n for n, line in enumerate(lines) if line == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise DocumentError(f"expected one pair of table markers, found {len(begins)} "
                            f"begin and {len(ends)} end lines")
    return "\n".join(lines[:begins[0]] + table_lines(code) + lines[ends[0] + 1:])


def main():
    parser = argparse.ArgumentParser(description="Write the code tables of the package into the specification.")
    parser.add_argument("--package", default=DEFAULT_PACKAGE)
    parser.add_argument("--document", default=DEFAULT_DOCUMENT)
    parser.add_argument("--check", action="store_true",
                        help="fail when the document's table differs from the package, and write nothing")
    args = parser.parse_args()

    code = code_rules.read_package(args.package)
    if sum(code.stalls) != 0:
        sys.exit(f"the package has {sum(code.stalls)} boundary stalls; the text around the table says none")
    with open(args.document) as handle:
        text = handle.read()
    try:
        updated = replace_table(text, code)
    except DocumentError as error:
        sys.exit(f"{args.document}: {error}")

    name = os.path.relpath(args.document, REPOSITORY)
    if args.check:
        if updated != text:
            sys.exit(f"{name}: the code table differs from the package")
        print(f"{name}: the code table matches the package (seed {code.seed})")
        return
    with open(args.document, "w") as handle:
        handle.write(updated)
    print(f"wrote the code table of seed {code.seed} into {name}")


if __name__ == "__main__":
    main()
