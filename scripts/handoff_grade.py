#!/usr/bin/env python3
"""Grade line of the hand-off files"""

import argparse
import shutil
import sys
from pathlib import Path

MANIFEST = "MANIFEST.tsv"
RELEASES = "RELEASES.tsv"

# Comment syntax of each text format, as the opening and closing of a line
COMMENTS = {
    ".lef": ("LEF", "# ", ""),
    ".lib": ("Liberty", "/* ", " */"),
    ".sdc": ("SDC", "# ", ""),
    ".spef": ("SPEF", "// ", ""),
    ".v": ("Verilog", "// ", ""),
    ".rpt": ("report", "# ", ""),
}

# The stamp goes first, except in SPEF, whose first line must stay the
# *SPEF header. The check reads only the head of each file.
HEAD_LINES = 20


def grade_line(path, grade):
    _, opening, closing = COMMENTS[path.suffix]
    return f"{opening}{grade}{closing}".encode()


def head(path):
    lines = []
    with open(path, "rb") as stream:
        for _ in range(HEAD_LINES):
            line = stream.readline()
            if not line:
                break
            lines.append(line.rstrip(b"\r\n"))
    return lines


def stamp(source, target, grade):
    if source.suffix == ".gds":
        shutil.copyfile(source, target)
        print(f"handoff_grade: {target} copied unchanged, its manifest line names the grade")
        return 0
    if source.suffix not in COMMENTS:
        print(f"handoff_grade: FAIL, no comment syntax known for {source}")
        return 1
    if source.stat().st_size == 0:
        print(f"handoff_grade: FAIL, {source} is empty")
        return 1
    line = grade_line(source, grade)
    if line in head(source):
        shutil.copyfile(source, target)
        print(f"handoff_grade: {target} copied, {source} already names the grade")
        return 0

    with open(source, "rb") as reader, open(target, "wb") as writer:
        if source.suffix == ".spef":
            writer.write(reader.readline())
        writer.write(line + b"\n")
        shutil.copyfileobj(reader, writer, 1 << 20)
    print(f"handoff_grade: {target} stamped ({COMMENTS[source.suffix][0]})")
    return 0


def read_rows(path):
    return [line.split("\t") for line in path.read_text().splitlines()[1:] if line]


def check_file(folder, name, grade, release):
    path = folder / name
    suffix = path.suffix

    if suffix in COMMENTS:
        line = grade_line(path, grade)
        if line in head(path):
            return None
        return f"no line '{line.decode()}' in its first {HEAD_LINES} lines"

    # The GDS is left as it is, so its manifest line carries the grade
    if suffix == ".gds":
        if not (folder / MANIFEST).is_file():
            return f"{MANIFEST} is missing, which must name the grade for it"
        rows = [row for row in read_rows(folder / MANIFEST) if row[0] == name]
        if not rows:
            return f"no line in {MANIFEST}"
        if not any(grade in "\t".join(row) for row in rows):
            return f"its line in {MANIFEST} does not name the grade"
        return None

    if name == MANIFEST:
        if any(grade in "\t".join(row) for row in read_rows(path)):
            return None
        return "no line names the grade"

    # Every row of the release table must give the grade's release
    if name == RELEASES:
        rows = read_rows(path)
        if not rows:
            return "no rows"
        others = [row[0] for row in rows if row[1:] != [release]]
        if others:
            return f"{len(others)} of {len(rows)} rows give another release than {release}, first {others[0]}"
        return None

    return "format not known, so the grade cannot be checked"


def check(folder, grade, release):
    if not folder.is_dir():
        print(f"handoff_grade: FAIL, {folder} is missing")
        return 1
    names = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*") if path.is_file())
    if not names:
        print(f"handoff_grade: FAIL, {folder} holds no files")
        return 1

    faults = 0
    for name in names:
        fault = check_file(folder, name, grade, release)
        if fault:
            faults += 1
            print(f"handoff_grade: {name} FAIL, {fault}")
        else:
            print(f"handoff_grade: {name} ok")
    if faults:
        print(f"handoff_grade: FAIL, {faults} of {len(names)} files do not name the grade")
        return 1
    print(f"handoff_grade: PASS, {len(names)} files name '{grade}'")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", type=Path, metavar="PATH",
                        help="the file to stamp and its copy, or with --check the hand-off folder")
    parser.add_argument("--grade", required=True, help="the text that names the grade")
    parser.add_argument("--check", action="store_true",
                        help="check that every file of the folder names the grade instead of stamping")
    parser.add_argument("--release", help="the grade's release, which every row of the release table must give")
    arguments = parser.parse_args()
    if "\n" in arguments.grade or not arguments.grade.strip():
        parser.error("--grade must be one line of text")
    if arguments.check:
        if len(arguments.paths) != 1 or not arguments.release:
            parser.error("--check takes the folder alone and needs --release")
        return check(arguments.paths[0], arguments.grade, arguments.release)
    if len(arguments.paths) != 2:
        parser.error("name the file to stamp and its copy")
    return stamp(*arguments.paths, arguments.grade)


if __name__ == "__main__":
    sys.exit(main())
