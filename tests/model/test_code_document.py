# ============================================================================
# test_code_document.py
# Code tables of the Design Specification against the package
# ============================================================================

import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(REPOSITORY, "model", "document_code.py")
DOCUMENT = os.path.join(REPOSITORY, "doc", "specification.rst")


def check(document):
    return subprocess.run([sys.executable, SCRIPT, "--check", "--document", str(document)],
                          capture_output=True, text=True)


def test_document_matches_package():
    result = check(DOCUMENT)
    assert result.returncode == 0, result.stdout + result.stderr


def test_changed_cell_fails(tmp_path):
    text = open(DOCUMENT).read()
    row = next(line for line in text.split("\n") if line.startswith("0     "))
    cells = row.split()
    column, shift = cells[1].split("/")
    wrong = row.replace(cells[1], f"{column}/{(int(shift) + 1) % 64}".ljust(len(cells[1])), 1)
    bad = tmp_path / "specification.rst"
    bad.write_text(text.replace(row, wrong, 1))
    result = check(bad)
    assert result.returncode != 0
    assert "differs from the package" in result.stderr


def test_missing_markers_fail(tmp_path):
    bad = tmp_path / "specification.rst"
    bad.write_text(open(DOCUMENT).read().replace(".. End of generated table", ""))
    result = check(bad)
    assert result.returncode != 0
    assert "table markers" in result.stderr
