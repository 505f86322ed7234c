#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutant copies of the patched RTL for the saturation run
# ============================================================================
"""Usage: mutate.py --design JSON --bench FILE... --table TXT --out DIR

Writes DIR/clean/files.f with the design's and the bench's files, and for
every mutant of the table DIR/NAME/ with the changed file and a files.f that
lists it in place of the original. Prints the mutant names, one a line.
Exits 1 when a text does not occur exactly once in its file.
"""

import argparse
import json
import os
import sys


class MutantError(Exception):
    pass


def read_table(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or not all(fields):
            raise MutantError(f"{path}:{number}: expected name | file | text | replacement")
        name, file, text, replacement = fields
        mutants.append((name, file, text.replace("\\n", "\n"), replacement.replace("\\n", "\n")))
    names = [mutant[0] for mutant in mutants]
    if not mutants or len(set(names)) != len(names):
        raise MutantError(f"{path}: no mutants, or a name used twice")
    return mutants


def write_list(path, files):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(files) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        design = json.load(open(options.design))
        files = design["files"] + design["bench"]["files"] + options.bench
        write_list(os.path.join(options.out, "clean", "files.f"), files)
        for name, file, text, replacement in read_table(options.table):
            matches = [path for path in design["files"] if os.path.basename(path) == file]
            if len(matches) != 1:
                raise MutantError(f"{name}: {file} is not exactly one file of the design")
            source = open(matches[0]).read()
            if source.count(text) != 1:
                raise MutantError(f"{name}: the text occurs {source.count(text)} times in {matches[0]}")
            folder = os.path.join(options.out, name)
            os.makedirs(folder, exist_ok=True)
            mutated = os.path.join(folder, file)
            open(mutated, "w").write(source.replace(text, replacement))
            write_list(os.path.join(folder, "files.f"), [mutated if path == matches[0] else path for path in files])
            print(name)
    except (OSError, KeyError, ValueError, MutantError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
