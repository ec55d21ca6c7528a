#!/usr/bin/env python3
"""Document path check

Every repository path that a document or README names in double backquotes
or single backquotes (runs/..., tests/..., flow/..., rtl/..., model/...,
doc/..., sim/...) must exist in the checkout. A path ending in a slash names
a folder. A glob such as tests/unit/* matches at least one file, and a run record may
be named by its number alone (runs/gen-ooc/10 for runs/gen-ooc/10-*.md).
"""

import glob
import re
import sys
from pathlib import Path

ROOTS = ("runs/", "tests/", "flow/", "rtl/", "model/", "doc/", "sim/")
PATTERN = re.compile(r"`{1,2}([A-Za-z0-9_./*-]+)`{1,2}")


def named_paths(text):
    for match in PATTERN.finditer(text):
        path = match.group(1)
        if path.startswith(ROOTS):
            yield path


def missing(root, documents):
    found = []
    for document in documents:
        text = (root / document).read_text()
        for path in named_paths(text):
            target = root / path.rstrip("/")
            if "*" in path:
                if not glob.glob(str(root / path)):
                    found.append((document, path))
            elif not target.exists() and not glob.glob(str(target) + "-*"):
                found.append((document, path))
    return found


def main():
    root = Path(__file__).resolve().parent.parent
    documents = sorted(str(p.relative_to(root)) for p in root.glob("doc/*.rst")) + ["README.md"]
    documents += sorted(str(p.relative_to(root)) for p in root.glob("rtl/*/README.*"))
    absent = missing(root, documents)
    print(f"doc_paths: {len(documents)} documents read")
    for document, path in absent:
        print(f"doc_paths: {document} names {path}, which does not exist")
    if absent:
        return 1
    print("doc_paths: every named path exists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
