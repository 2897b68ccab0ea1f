#!/usr/bin/env python3
# ------------------------------------------------------------------------
# floor_files.py
# The source files that a patched copy takes, in byte order
# ------------------------------------------------------------------------

# A patched copy and its content stamp take the files under the given
# folders and the given files, and leave out what a run of Python, pytest
# or a simulator leaves beside the sources, so that such a run neither
# changes the stamp nor has a copy remade under a run that reads it.

import os
import sys

SKIP_FOLDERS = {"__pycache__", ".pytest_cache", ".mypy_cache", "obj_dir"}
SKIP_ENDINGS = (".pyc", ".pyo")


def listing(roots):
    files = []
    for root in roots:
        if os.path.isfile(root) and not os.path.islink(root):
            files.append(root)
            continue
        if not os.path.isdir(root):
            sys.exit(f"floor_files: there is no file or folder {root}")
        for folder, folders, names in os.walk(root):
            folders[:] = [name for name in folders if name not in SKIP_FOLDERS]
            for name in names:
                path = os.path.join(folder, name)
                if name.endswith(SKIP_ENDINGS) or os.path.islink(path):
                    continue
                files.append(path)
    return sorted(files, key=lambda path: path.encode())


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: floor_files.py FOLDER_OR_FILE...")
    files = listing(sys.argv[1:])
    if not files:
        sys.exit("floor_files: no source file found")
    print("\n".join(files))


if __name__ == "__main__":
    main()
