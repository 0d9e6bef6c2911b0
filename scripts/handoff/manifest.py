#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import subprocess
import sys

# Text that the head of each kind of view must hold; a committed SDC such as the flat
# additions may hold no clock
SIGNATURES = {
    ".spef": b"*SPEF",
    ".lib": b"library",
    ".lef": b"MACRO",
    ".v": b"module",
    ".sdc": b"create_clock",
}
GDS_HEADER = bytes.fromhex("00060002")
GDS_END = bytes.fromhex("00040400")


checksums = {}


def sha256(path):
    if path in checksums:
        return checksums[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    checksums[path] = digest.hexdigest()
    return checksums[path]


def format_problem(path, copied):
    suffix = os.path.splitext(path)[1]
    with open(path, "rb") as handle:
        head = handle.read(1 << 16)
        if suffix == ".gds":
            handle.seek(max(0, os.path.getsize(path) - 4096))
            tail = handle.read()
            end = tail.rfind(GDS_END)
            if not head.startswith(GDS_HEADER):
                return "has no GDSII header record"
            if end < 0 or tail[end + len(GDS_END):].strip(b"\0"):
                return "does not end with a GDSII ENDLIB record (truncated?)"
            return None
    signature = SIGNATURES.get(suffix)
    if suffix == ".sdc" and copied:
        signature = None
    if signature and signature not in head:
        return f"has no '{signature.decode()}' in its first 64 KB"
    return None


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="manifest file, inside the folder")
    parser.add_argument("--runs", default="", help="runs that made the databases")
    parser.add_argument("--skip", action="append", default=[], help="folder under the root left out, such as logs")
    parser.add_argument("--copy", nargs=3, action="append", default=[], metavar=("FILE", "TARGET", "SOURCE"),
                        help="a file copied from SOURCE, whose content TARGET wrote")
    parser.add_argument("--made", nargs=3, action="append", default=[], metavar=("FILE", "TARGET", "SCRIPT"),
                        help="a file that TARGET wrote with SCRIPT")
    parser.add_argument("--signoff", action="append", default=[], help="a sign-off run's report.json")
    parser.add_argument("--judged", action="append", default=[],
                        help="a build file that a sign-off run must have judged as it stands")
    parser.add_argument("--stamps", action="append", default=[],
                        help="a level's stamp folder, whose md5 lists name the scripts that built each stage")
    args = parser.parse_args()

    entries = [(name, target, source, True) for name, target, source in args.copy]
    entries += [(name, target, source, False) for name, target, source in args.made]
    if not entries:
        raise SystemExit("manifest: no file listed")
    out_name = os.path.relpath(args.out, args.root)
    if os.path.exists(args.out):
        os.remove(args.out)

    # Check every listed file
    problems = []
    rows = []
    total = 0
    print(f"manifest: checking {len(entries)} files in {args.root}")
    for name, target, source, copied in sorted(entries):
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing (target {target})")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{name} is empty (target {target})")
            continue
        problem = format_problem(path, copied)
        if problem:
            problems.append(f"{name} {problem}")
            continue
        checksum = sha256(path)
        if copied:
            if not os.path.isfile(source):
                problems.append(f"{name}: its source {source} is missing")
                continue
            if sha256(source) != checksum:
                problems.append(f"{name} differs from its source {source}, which changed after the copy")
                continue
        rows.append((name, size, checksum, target, source))
        total += size

    # Sources that a sign-off run read must be unchanged since, and the named ones must have been read
    judged = {}
    for report in args.signoff:
        try:
            with open(report) as handle:
                inputs = json.load(handle)["inputs"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"cannot read the inputs of {report}: {error}")
            continue
        for path, checksum in inputs.items():
            judged.setdefault(os.path.normpath(path), []).append((report, checksum))
    required = {os.path.normpath(path) for path in args.judged}
    sources = {os.path.normpath(source) for _, _, source, copied in entries if copied} | required
    agreed = []
    for source in sorted(sources):
        if source not in judged:
            if source in required:
                problems.append(f"{source} was judged by none of the sign-off runs {' '.join(args.signoff)}")
            continue
        if not os.path.isfile(source):
            problems.append(f"{source} is missing")
            continue
        checksum = sha256(source)
        changed = [report for report, recorded in judged[source] if recorded != checksum]
        for report in changed:
            problems.append(f"{source} differs from the file that {report} judged")
        if not changed:
            agreed.append(source)
    if args.signoff:
        print(f"manifest: {len(agreed)} sources are the files that sign-off judged")

    # Note the copied scripts that differ from those that built the stages
    built = {}
    for folder in args.stamps:
        if not os.path.isdir(folder):
            problems.append(f"stamp folder {folder} is missing")
            continue
        for stamp in sorted(os.listdir(folder)):
            if not stamp.endswith(".md5"):
                continue
            with open(os.path.join(folder, stamp)) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) != 2:
                        problems.append(f"{folder}/{stamp}: unparsed line '{line.strip()}'")
                        continue
                    built.setdefault(os.path.normpath(fields[1]), []).append(
                        (fields[0], f"{os.path.basename(os.path.dirname(os.path.abspath(folder)))}/{stamp[:-4]}"))
    newer = []
    for source in sorted({os.path.normpath(source) for _, _, source, copied in entries if copied}):
        if source not in built or not os.path.isfile(source):
            continue
        digest = hashlib.md5(open(source, "rb").read()).hexdigest()
        stages = sorted({stage for recorded, stage in built[source] if recorded != digest})
        if stages:
            newer.append(f"{source} ({' '.join(stages)})")
            print(f"manifest: note: {source} differs from the version that built {' '.join(stages)}")

    # Every file in the folder must be listed
    listed = {name for name, _, _, _ in entries} | {out_name}
    for folder, subfolders, files in os.walk(args.root):
        relative = os.path.relpath(folder, args.root)
        subfolders[:] = sorted(d for d in subfolders if os.path.normpath(os.path.join(relative, d)) not in args.skip)
        for file in files:
            name = os.path.normpath(os.path.join(relative, file))
            if name not in listed:
                problems.append(f"{name} is in the folder but not in the list; remove it or list it")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"manifest: {len(problems)} problems, no manifest written")
        return 1

    # Note the commit and the sources that differ from it
    commit = git("rev-parse", "--short", "HEAD").strip()
    sources = sorted({source for _, _, source, _ in entries if not os.path.isabs(source) and
                      not os.path.realpath(source).startswith(os.path.realpath("build") + os.sep)})
    changed = [line[3:] for line in git("status", "--porcelain", "--", *sources).splitlines()]

    width = max(len(row[0]) for row in rows)
    target_width = max(len(row[3]) for row in rows)
    lines = [f"# Kingussie-LIR hand-off, runs {args.runs or 'not named'}, commit {commit}"]
    if agreed:
        lines.append(f"# judged by sign-off as they stand: {' '.join(agreed)}")
    if changed:
        lines.append(f"# sources that differ from commit {commit}: {' '.join(changed)}")
    if newer:
        lines.append(f"# scripts that differ from those that built the stages: {', '.join(newer)}")
    lines.append(f"# {'file':<{width - 2}}  {'bytes':>10}  {'sha256':<64}  {'target':<{target_width}}  from")
    for name, size, checksum, target, source in rows:
        lines.append(f"{name:<{width}}  {size:>10}  {checksum}  {target:<{target_width}}  {source}")
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"manifest: {len(rows)} files, {total / 1e6:.1f} MB, written to {args.out}")
    if changed:
        print(f"manifest: note: {len(changed)} sources differ from commit {commit}: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
